# ============================================================================
# clock_report.tcl
# Clock insertion and skew per sink class
# ============================================================================

# Run by the place-and-route tool (make clock-report), with CLOCK_DEF (routed DEF),
# CLOCK_WORK (scratch folder) and CLOCK_REPORT (report file) set. The layout
# is extracted with the platform's rules, unless CLOCK_SPEF names parasitics
# to read, or CLOCK_ESTIMATE=1 times a placed DEF on estimated wires.
# CLOCK_SINKS names a file to take every sink's arrival at both corners.

set script_dir [file dirname [info script]]
source $script_dir/../flow/settings.tcl
source $script_dir/../flow/cts_corners.tcl

proc fail {message} {
    puts "clock report: FAIL: $message"
    exit 1
}

foreach name {CLOCK_DEF CLOCK_WORK CLOCK_REPORT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file exists $::env(CLOCK_DEF)]} { fail "no layout $::env(CLOCK_DEF)" }
file mkdir $::env(CLOCK_WORK)
set estimate [expr {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE)}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set insertion_limit 350.0
set skew_limit      80.0
set port_nominal    {slow 300.0 fast 190.0}
set port_window     25.0
set sram_lead_limit 45.0
set sram_lead_fast  {15.0 35.0}

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

load_corner_libraries
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl

if {$estimate} {
    set parasitics "estimated from placement"
    estimate_parasitics -placement
} elseif {[info exists ::env(CLOCK_SPEF)]} {
    set parasitics "read from $::env(CLOCK_SPEF)"
    read_spef $::env(CLOCK_SPEF)
} else {
    set parasitics "extracted with $platform_dir/rcx_patterns.rules"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $::env(CLOCK_WORK)/clock_report.spef
    write_spef $spef
    read_spef $spef
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The rising arrival at a pin, midway between its early and late values. The
# report is captured at the global level, since inside a procedure the capture
# comes back empty.
proc arrival {pin corner {clock clk}} {
    uplevel #0 [list with_output_to_variable ::arrival_text [list report_arrival -scene $corner -digits 3 $pin]]
    set text $::arrival_text
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        fail "no rising arrival of $clock at $pin ($corner): [string range $text 0 200]"
    }
    expr {($early + $late) / 2.0}
}

# The worst slew at a pin, rising or falling, at the late side
proc slew {pin corner} {
    uplevel #0 [list with_output_to_variable ::slew_text [list report_slews -scenes $corner -digits 3 $pin]]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $::slew_text -> - rise - fall]} {
        fail "no slew at $pin ($corner): [string range $::slew_text 0 200]"
    }
    expr {max($rise, $fall)}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set flop_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_master} {
        lappend flop_pins [get_full_name $pin]
    }
}
set sram_pins {}
foreach cell [get_cells -filter "ref_name == $sram_master" *] {
    lappend sram_pins [get_full_name [get_pins [get_full_name $cell]/clk]]
}

set data_ports [get_ports {seed_* fill_* cur_* res_*}]
set port_cells [concat \
    [get_fanout -from [get_ports -filter "direction == input" $data_ports] -flat -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output" $data_ports] -flat -startpoints_only -only_cells]]
set port_pins {}
foreach cell $port_cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin]} { lappend port_pins [get_full_name $pin] }
}
set port_pins [lsort -unique $port_pins]

foreach {kind pins} [list registers $flop_pins "SRAM clock pins" $sram_pins "port registers" $port_pins] {
    if {![llength $pins]} { fail "no $kind on clk" }
}
if {[llength $sram_pins] != 18} { fail "found [llength $sram_pins] SRAM clock pins, expected 18" }

# Spare flops have their clock pin tied low, so they are no sinks. One that a
# fix has joined to clk counts with the registers.
set spare_flops [get_cells -quiet -filter "ref_name =~ SDF*" spare_g*]
set spare_sinks 0
foreach cell $spare_flops {
    if {[lsearch -exact $flop_pins [get_full_name $cell]/CLK] >= 0} { incr spare_sinks }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failures {}
set lines {}
lappend lines "Clock report of clk"
lappend lines ""
lappend lines "Layout      $::env(CLOCK_DEF)"
lappend lines "Parasitics  $parasitics"
lappend lines "Constraints $sdc_file"
lappend lines "Arrivals    midway between early and late, in ps from the clk port"
lappend lines "Slews       the worst late rise or fall at the class's clock pins, in ps"
if {[llength $spare_flops]} {
    lappend lines [format "Spares      %d spare flops (spare_g*), %d of them on clk" [llength $spare_flops] $spare_sinks]
}
lappend lines ""
lappend lines [format "%-6s %-16s %6s %9s %9s %9s %9s %9s" Corner "Sink class" Pins Least Mean Insertion Skew Slew]

foreach corner {slow fast} {
    set values {}
    foreach {kind pins} [list registers $flop_pins "SRAM clock pins" $sram_pins "port registers" $port_pins] {
        set times [lmap pin $pins { arrival $pin $corner }]
        dict set values $kind $times
        dict set arrivals $corner $kind $times
        set least [tcl::mathfunc::min {*}$times]
        set most [tcl::mathfunc::max {*}$times]
        set worst_slew [tcl::mathfunc::max {*}[lmap pin $pins { slew $pin $corner }]]
        lappend lines [format "%-6s %-16s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $corner $kind \
            [llength $times] $least [mean $times] $most [expr {$most - $least}] $worst_slew]
    }

    set sinks [concat [dict get $values registers] [dict get $values "SRAM clock pins"]]
    set insertion [tcl::mathfunc::max {*}$sinks]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$sinks]}]
    set lead [expr {[mean [dict get $values registers]] - [mean [dict get $values "SRAM clock pins"]]}]
    set ports [dict get $values "port registers"]
    set nominal [dict get $port_nominal $corner]
    dict set summary $corner [list $insertion $skew $lead \
        [tcl::mathfunc::min {*}$ports] [mean $ports] [tcl::mathfunc::max {*}$ports]]

    if {$insertion > $insertion_limit} {
        lappend failures [format "%s: insertion %.1f ps over %.0f" $corner $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s: skew %.1f ps over %.0f" $corner $skew $skew_limit]
    }
    foreach value [list [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports]] {
        if {abs($value - $nominal) > $port_window} {
            lappend failures [format "%s: a port register at %.1f ps, beyond %.0f +- %.0f" \
                $corner $value $nominal $port_window]
        }
    }
    if {$corner eq "slow" && ($lead < 0 || $lead > $sram_lead_limit)} {
        lappend failures [format "slow: SRAM clocks lead the registers by %.1f ps, not 0 to %.0f" $lead $sram_lead_limit]
    }
    if {$corner eq "fast" && ($lead < [lindex $sram_lead_fast 0] || $lead > [lindex $sram_lead_fast 1])} {
        lappend failures [format "fast: SRAM clocks lead the registers by %.1f ps, not %.0f to %.0f" \
            $lead {*}$sram_lead_fast]
    }
}

lappend lines ""
lappend lines [format "%-6s %10s %8s %10s %26s" Corner Insertion Skew "SRAM lead" "Port registers (nominal)"]
foreach corner {slow fast} {
    lassign [dict get $summary $corner] insertion skew lead least average most
    lappend lines [format "%-6s %10.1f %8.1f %10.1f %8.1f %6.1f %6.1f (%.0f)" $corner $insertion $skew $lead \
        $least $average $most [dict get $port_nominal $corner]]
}
lappend lines ""
lappend lines [format "Limits: insertion %.0f ps and skew %.0f ps over all sinks at each corner, port registers within %.0f ps of the nominal," \
    $insertion_limit $skew_limit $port_window]
lappend lines [format "SRAM clocks %.0f to %.0f ps ahead at SS and %.0f to %.0f ps at FF, by the mean of each class." \
    0.0 $sram_lead_limit {*}$sram_lead_fast]
lappend lines ""
if {[llength $failures]} {
    foreach failure $failures { lappend lines "FAIL $failure" }
} else {
    lappend lines "PASS"
}

set stream [open $::env(CLOCK_REPORT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]

# ----------------------------------------------------------------------------
# Sink arrivals
# ----------------------------------------------------------------------------

if {[info exists ::env(CLOCK_SINKS)]} {
    set ring_pins [lmap pin [all_registers -clock ring_clk -edge_triggered -clock_pins] { get_full_name $pin }]
    if {![llength $ring_pins]} { fail "no registers on ring_clk" }
    foreach corner {slow fast} {
        dict set arrivals $corner ring_clk [lmap pin $ring_pins { arrival $pin $corner ring_clk }]
    }
    set stream [open $::env(CLOCK_SINKS) w]
    puts $stream "# Clock sink arrivals of $::env(CLOCK_DEF), parasitics $parasitics"
    puts $stream "# clock class pin slow_ps fast_ps"
    foreach {clock kind pins} [list clk registers $flop_pins clk "SRAM clock pins" $sram_pins \
                                   ring_clk ring_clk $ring_pins] {
        foreach pin $pins slow [dict get $arrivals slow $kind] fast [dict get $arrivals fast $kind] {
            set class [expr {$kind eq "SRAM clock pins" ? "sram" : "flop"}]
            puts $stream [format "%s %s %s %.3f %.3f" $clock $class $pin $slow $fast]
        }
    }
    close $stream
    puts "clock report: [expr {[llength $flop_pins] + [llength $sram_pins] + [llength $ring_pins]}] sink arrivals in $::env(CLOCK_SINKS)"
}
exit [expr {[llength $failures] ? 1 : 0}]

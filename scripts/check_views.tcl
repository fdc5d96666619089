# ============================================================================
# check_views.tcl
# Port timing of the routed block at one corner
# ============================================================================

# Run by the place-and-route tool with BACKEND_BUILD (8_final.odb and
# nowra_ime.spef), FLOW_SDC (the mode's constraints), CHECK_CORNER (SS, TT or
# FF), CHECK_SLEW (ps), CHECK_LOAD (fF) and CHECK_TIMING (the file to write)
# set. scripts/check_views.py reads the file against the timing view of that
# mode and corner.

source [file dirname [info script]]/../flow/settings.tcl

proc fail {message} {
    puts "check views: FAIL: $message"
    exit 1
}

foreach name {BACKEND_BUILD CHECK_CORNER CHECK_SLEW CHECK_LOAD CHECK_TIMING} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set backend_dir $::env(BACKEND_BUILD)
set corner      $::env(CHECK_CORNER)
set slew        $::env(CHECK_SLEW)
set load        $::env(CHECK_LOAD)
if {$corner ni {SS TT FF}} { fail "no corner $corner" }
foreach file [list $backend_dir/8_final.odb $backend_dir/nowra_ime.spef] {
    if {![file exists $file]} { fail "no $file" }
}
set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries, layout and constraints
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach vt {L R SL} {
    foreach group [list \
            AO_${vt}VT_${corner}_nldm_211120.lib.gz \
            INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
            OA_${vt}VT_${corner}_nldm_211120.lib.gz \
            SEQ_${vt}VT_${corner}_nldm_220123.lib \
            SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$group
    }
}
read_liberty $lib_dir/$sram_master.lib
read_db $backend_dir/8_final.odb
read_spef $backend_dir/nowra_ime.spef
set ::clock_tree_built 1
set ::handoff_views 1
read_constraints

foreach lib [get_libs *] {
    set name [get_name $lib]
    if {$name ne $sram_master && ![string match *_${corner}_* $name]} {
        fail "library $name is not of corner $corner"
    }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Every input takes the same slew and every output the same load, and each
# budgeted port is timed against the ideal edge at the block's clock pin. The
# budgets' reference registers would otherwise add their latency and a
# reconvergence credit that the views do not carry. The views leave out the
# clock uncertainty too.
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
set_clock_uncertainty 0 [all_clocks]

set output_clock {}
foreach {clock delay ports} $budgets {
    set inputs  [get_ports -filter "direction == input"  $ports]
    set outputs [get_ports -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay -clock $clock 0 $inputs
    }
    foreach port $outputs {
        set_output_delay -clock $clock 0 $port
        dict set output_clock [get_full_name $port] $clock
    }
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set stream [open $::env(CHECK_TIMING).new w]
puts $stream "block $backend_dir/8_final.odb\
    [clock format [file mtime $backend_dir/8_final.odb] -format %Y-%m-%dT%H:%M]"
puts $stream "parasitics $backend_dir/nowra_ime.spef"
puts $stream "constraints $sdc_file"
puts $stream "corner $corner slew $slew load $load"
foreach clock [all_clocks] {
    puts $stream "clock [get_name $clock] [get_property $clock period]"
}

proc write_path {stream kind port side edge args} {
    with_output_to_variable text {
        report_checks -path_delay $side {*}$args -format json -digits 4
    }
    puts $stream "path $kind [get_full_name $port] $side $edge"
    puts $stream [string trim $text]
}

foreach port [all_inputs -no_clocks] {
    foreach side {max min} {
        foreach edge {rise fall} {
            write_path $stream input $port $side $edge -${edge}_from $port
        }
    }
}

# Clock-to-output counts from registers only. The inputs are cut off first,
# so that no path from a reset through the ready logic takes its place.
set_false_path -from [all_inputs -no_clocks]
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![dict exists $output_clock $name]} { fail "output $name has no budget" }
    foreach side {max min} {
        foreach edge {rise fall} {
            write_path $stream output $port $side $edge -${edge}_to $port
        }
    }
}

puts $stream "end"
close $stream
file rename -force $::env(CHECK_TIMING).new $::env(CHECK_TIMING)
puts "check views: $corner port timing of [file tail $sdc_file] in $::env(CHECK_TIMING)"

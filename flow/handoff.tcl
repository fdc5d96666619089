# ============================================================================
# handoff.tcl
# Timing views, abstract and mode constraints for the chip
# ============================================================================

source [file dirname [info script]]/settings.tcl
set backend_dir $::env(BACKEND_BUILD)
set corners     $::env(HANDOFF_CORNER)
set out_dir     $::env(HANDOFF_DIR)
set mode        [file rootname [file tail $sdc_file]]
set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

# A timing view is written with one corner loaded, since a session with
# several corners writes the slow clock-to-output into the fast view. The
# mode constraints are written with SS and FF loaded together, so that each
# budget's reference register is the one nearest the mean arrival at both.
proc corner_libraries {corner} {
    set found {}
    foreach vt {L R SL} {
        foreach group [list \
                AO_${vt}VT_${corner}_nldm_211120.lib.gz \
                INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                OA_${vt}VT_${corner}_nldm_211120.lib.gz \
                SEQ_${vt}VT_${corner}_nldm_220123.lib \
                SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
            lappend found $::lib_dir/asap7sc7p5t_$group
        }
    }
    lappend found $::lib_dir/$::sram_master.lib
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
if {[llength $corners] == 1} {
    foreach lib [corner_libraries $corners] { read_liberty $lib }
} else {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
    }
}
read_db $backend_dir/8_final.odb

# The parasitics come first, because the SDC picks its reference registers
# from the arrivals when it is read.
read_spef $backend_dir/nowra_ime.spef
set ::clock_tree_built 1
set ::handoff_views 1
read_constraints

# ----------------------------------------------------------------------------
# Session checks
# ----------------------------------------------------------------------------

if {[llength [sta::scenes]] != [llength $corners]} {
    flow_error "[llength [sta::scenes]] corners loaded for $corners"
}
if {[llength $corners] == 1} {
    foreach lib [get_libs *] {
        set name [get_name $lib]
        if {$name ne $sram_master && ![string match *_${corners}_* $name]} {
            flow_error "library $name is not of corner $corners"
        }
    }
}

set session_sdc $out_dir/session_[join $corners _]_$mode.sdc
write_sdc $session_sdc
set stream [open $session_sdc]
set session_text [read $stream]
close $stream
foreach command {set_driving_cell set_input_transition} {
    if {[regexp -line "^\\s*$command\\M.*" $session_text line]} {
        flow_error "the $mode constraints still drive the inputs: [string range $line 0 120]"
    }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {[llength $corners] == 1} {
    file delete $session_sdc
    set library [expr {$mode eq "func" ? "nowra_ime_$corners" : "nowra_ime_${mode}_$corners"}]
    set view $out_dir/$library.lib
    write_timing_model -library_name $library $view

    # write_timing_model derates the setup and hold checks and the minimum
    # period, but writes the clock-to-output, combinational and clock tree
    # arcs with their bare delays. Those arcs take the design's early and
    # late derates here, so that they count the variation of the block's own
    # timing. This holds only while the derates cover cells and wires alike
    # and no such arc passes an SRAM, whose own derate is larger. The view
    # keeps the early delays in the groups that carry an sdf_cond.
    set derates {}
    foreach line [regexp -all -inline -line {^set_timing_derate [^\[]*$} $session_text] {
        if {![regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor]} {
            flow_error "the view cannot carry the design derate '$line'"
        }
        dict set derates $side $factor
    }
    if {[dict size $derates] != 2} {
        flow_error "the $mode constraints give no early and late derate for the whole design"
    }

    set stream [open $view]
    set lines [split [read -nonewline $stream] "\n"]
    close $stream
    set derated {}
    set group {}
    set depth 0
    set tables 0
    foreach line $lines {
        if {!$depth && ![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            lappend derated $line
            continue
        }
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth} continue

        set text [join $group "\n"]
        if {![regexp {timing_type : (\w+);} $text -> kind]} { set kind combinational }
        switch $kind {
            rising_edge - combinational {
                set side [expr {[regexp {sdf_cond :} $text] ? "early" : "late"}]
            }
            min_clock_tree_path { set side early }
            max_clock_tree_path { set side late }
            default { set side "" }
        }
        if {$side eq ""} {
            if {[regexp {cell_(rise|fall)\s*\(} $text]} {
                flow_error "$view has a delay arc of type $kind, which has no derate here"
            }
            lappend derated {*}$group
            set group {}
            continue
        }
        set factor [dict get $derates $side]
        set in_table 0
        foreach row $group {
            if {[regexp {^\s*cell_(rise|fall)\s*\(} $row]} {
                set in_table 1
                incr tables
            } elseif {$in_table && [regexp {^\s*\}} $row]} {
                set in_table 0
            } elseif {$in_table && [regexp {^(.*?")([-0-9.e, ]+)(".*)$} $row -> head values tail]} {
                set values [lmap value [split $values ","] { format %.3f [expr {$value * $factor}] }]
                set row $head[join $values ","]$tail
            }
            lappend derated $row
        }
        set group {}
    }
    if {$depth} { flow_error "$view ends inside a timing group" }
    set stream [open $view w]
    puts $stream [join $derated "\n"]
    close $stream
    puts "handoff: $tables delay tables of $view derated by [dict get $derates early] early\
          and [dict get $derates late] late"

    if {$corners eq "TT" && $mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $out_dir/nowra_ime.abstract.lef
    }
} else {
    # The chip's copy leaves out the 5 fF port loads as well, because in the
    # chip the neighbours' own pins and wires load the outputs.
    set stream [open $out_dir/nowra_ime_$mode.sdc w]
    puts -nonewline $stream [regsub -all -line {^set_load .*\n} $session_text ""]
    close $stream
    file delete $session_sdc
}

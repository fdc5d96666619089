# ============================================================================
# eco_route.tcl
# Local repair and routing of the patched layout
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/cts_corners.tcl
source [file dirname [info script]]/eco_settings.tcl

set_thread_count $threads
set ::clock_tree_built 1
load_backend_stage $eco_dir/eco_1_place.odb
set block [ord::get_db_block]

proc timing_summary {label} {
    foreach corner {slow fast} {
        foreach {side name} {max setup min hold} {
            puts [format "eco route: %-16s %-4s %-5s wns %8.1f ps  tns %10.1f ps" $label $corner $name \
                [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
        }
    }
}

# ----------------------------------------------------------------------------
# Start cells held
# ----------------------------------------------------------------------------

# Cells and nets of release 1.0 that the patch did not touch keep their
# size and connections, so that repair works on the new logic alone.
set stream [open $eco_reports/eco_place.txt]
set fresh {}
foreach line [split [read $stream] "\n"] {
    if {[lindex $line 0] eq "added"} { dict set fresh [lindex $line 1] 1 }
}
close $stream
set stream [open $eco_reports/eco_touched.txt]
set touched {}
foreach name [split [string trim [read $stream]] "\n"] { dict set touched $name 1 }
close $stream

set held_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical [$master getName]]} continue
    if {[dict exists $fresh [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr held_cells
}
set held_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    $net setDoNotTouch 1
    incr held_nets
}

# Nets that an earlier stage names are held although the patch touched them
if {[file exists $eco_reports/held_nets.txt]} {
    set stream [open $eco_reports/held_nets.txt]
    foreach name [split [string trim [read $stream]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { flow_error "held net $name is not in the layout" }
        $net setDoNotTouch 1
        incr held_nets
    }
    close $stream
}
puts "eco route: $held_cells start cells and $held_nets start nets held"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

global_route -start_incremental
estimate_parasitics -placement
timing_summary "placed"

set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0.0}]
set hold_margin  [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 12.0}]
repair_electrical
repair_timing -setup -setup_margin $setup_margin
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
timing_summary "repaired"

# Cells that repair added are legalized with every other cell held
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend added $inst }
}
set new_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $fresh [$inst getName]] || ![dict exists $before [$inst getName]]} { lappend new_insts $inst }
}
puts "eco route: repair added [llength $added] cells"

set channels {}
foreach channel [sram_channels] {
    lassign $channel x0 y0 x1 y1
    lappend channels [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}
set lifted [lift_fill]
set held [lock_start $new_insts]
if {[llength $added]} { pad_cells $added }
detailed_placement
unlock_start $held
foreach blockage $channels { odb::dbBlockage_destroy $blockage }
lassign [put_back_fill $lifted $new_insts] restored lost
filler_placement -prefix ECOFILLR_ $eco_plain_fill
connect_supplies
puts "eco route: [llength $lifted] fill and decap cells lifted, $restored put back, [llength $lost] under repair cells"

set record [open $eco_reports/eco_route.txt w]
foreach inst $added {
    set box [$inst getBBox]
    puts $record [format "added   %-60s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [microns [$box xMin]] [microns [$box yMin]]]
}
foreach item $lost {
    puts $record [format "removed %-60s %-24s fill under a repair cell" {*}$item]
}
close $record

# Nets of every new cell are drawn again
set cleared 0
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
}
puts "eco route: $cleared more wires cleared"
set over [clear_wires_over $new_insts {M1 M2 M3 V1 V2 V3} [dbu $eco_clear_margin]]
puts "eco route: [llength $over] nets with wires over new cells cleared"
set record [open $eco_reports/eco_rerouted.txt w]
foreach name $over { puts $record $name }
close $record

global_route -end_incremental
estimate_parasitics -global_routing
timing_summary "global route"
write_db $eco_dir/eco_2_groute.odb

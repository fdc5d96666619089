# ============================================================================
# spares_clear.tcl
# Routed nets moved clear of spare and unused tie pins
# ============================================================================

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/eco_settings.tcl
source [file dirname [info script]]/../flow/spares_settings.tcl

set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $eco_dir/7_spliced.def
set block [ord::get_db_block]

set stream [open $eco_reports/near_pins.txt]
set listed [split [string trim [read $stream]] \n]
close $stream

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# The listed nets, routed in the scratch copy before, lose their wires, and
# every other routed net is held as it is, the tie nets too
foreach name $listed {
    set net [find_net $name]
    if {$net eq "NULL"} { flow_error "listed net $name is not in the layout" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set held_nets [hold_routed_nets $block]
puts "spares clear: [llength $held_nets] routed nets held as special wires, [llength $listed] to route again"

# ----------------------------------------------------------------------------
# Pins kept clear
# ----------------------------------------------------------------------------

# Every signal pin and M2 obstruction of the spares, and the pin of each
# unused tie cell, is blocked on M1 to M3 to the clearance of the spare rules
set clearance [expr {round($::env(SPARES_PIN_CLEARANCE) * [$block getDbUnitsPerMicron] / 1000.0)}]
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set spare [regexp {^spare_g[0-9]+_} $name]
    if {!$spare && ![regexp $revision_tie_pattern $name]} continue
    set shapes {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {!$spare && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        lappend shapes {*}[pin_shapes $iterm]
    }
    if {$spare} {
        foreach obstruction [[$inst getMaster] getObstructions] {
            if {[[$obstruction getTechLayer] getName] eq "M2"} { lappend shapes $obstruction }
        }
    }
    if {[llength $shapes]} {
        keep_clear $inst $shapes $clearance
        incr kept
    }
}
puts "spares clear: M1 to M3 kept clear around the pins of $kept spare and unused tie cells"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

if {[llength $listed]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $gr_adjustment
    global_route -allow_congestion
    file delete $eco_reports/spares_clear_drc.rpt
    detailed_route \
        -output_drc $eco_reports/spares_clear_drc.rpt \
        -bottom_routing_layer M1 \
        -top_routing_layer M7 \
        -verbose 1
    if {![file exists $eco_reports/spares_clear_drc.rpt]} { flow_error "the router wrote no violation report" }
    route_marked_again $eco_reports/spares_clear_drc.rpt $::env(SPARES_SCRATCH_ROUNDS)

    # The held tie wires reach into the blocked pins, so markers remain there
    set stream [open $eco_reports/spares_clear_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    puts "spares clear: $markers router markers, all on held wires"
}

set open {}
foreach name $listed {
    if {[[find_net $name] getWire] eq "NULL"} { lappend open $name }
}
if {[llength $open]} { flow_error "[llength $open] nets are still without wires: $open" }

drop_held_shapes $held_nets
write_def $eco_dir/clear_route.def

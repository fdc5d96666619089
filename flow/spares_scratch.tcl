# ============================================================================
# spares_scratch.tcl
# Open nets routed among the held wires of every other net
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_settings.tcl
source [file dirname [info script]]/spares_settings.tcl

set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $eco_dir/eco_2_groute.def
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

set held_nets [hold_routed_nets $block]
puts "spares scratch: [llength $held_nets] routed nets held as special wires"

# ----------------------------------------------------------------------------
# Unused tie pins kept clear
# ----------------------------------------------------------------------------

# The unused cell of a revision pair takes the read path in a later fix, so
# M1 to M3 stay SPARES_UNUSED_CLEARANCE (nm) clear of its pin while the open
# nets are routed. The obstructions live in this copy only.
if {[info exists ::env(SPARES_UNUSED_CLEARANCE)]} {
    set clearance [expr {round($::env(SPARES_UNUSED_CLEARANCE) * [$block getDbUnitsPerMicron] / 1000.0)}]
    set kept 0
    foreach inst [$block getInsts] {
        if {![regexp $revision_tie_pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
            keep_clear $inst [pin_shapes $iterm] $clearance
            incr kept
        }
    }
    puts "spares scratch: M1 to M3 kept clear around the pins of $kept unused tie cells"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $gr_adjustment
global_route -allow_congestion
detailed_route \
    -output_drc $eco_reports/spares_scratch_drc.rpt \
    -bottom_routing_layer M1 \
    -top_routing_layer M7 \
    -verbose 1

# Marked nets of those routed here are routed again, at most
# SPARES_SCRATCH_ROUNDS times
if {[info exists ::env(SPARES_SCRATCH_ROUNDS)]} {
    route_marked_again $eco_reports/spares_scratch_drc.rpt $::env(SPARES_SCRATCH_ROUNDS)
}

set open 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open
    }
}
if {$open} { flow_error "$open nets are still without wires" }
set stream [open $eco_reports/spares_scratch_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "spares scratch: $violations violations left by the router"

drop_held_shapes $held_nets
write_def $eco_dir/scratch_route.def

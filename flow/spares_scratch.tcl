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

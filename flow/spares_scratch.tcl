# ============================================================================
# spares_scratch.tcl
# Open nets routed among the held wires of every other net
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_settings.tcl

set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $eco_dir/eco_2_groute.def
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# Each routed net becomes special, its segments and vias special shapes of
# the same geometry, so that the router can neither move nor patch it. A via
# is placed at the centre of its box, which holds for the kit's tech vias.
set held 0
set held_nets {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "spares scratch: $held routed nets held as special wires"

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

# Only the new wires are spliced back, so the held shapes are dropped before
# the DEF is written
foreach net $held_nets {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $eco_dir/scratch_route.def

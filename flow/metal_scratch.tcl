# ============================================================================
# metal_scratch.tcl
# Changed nets routed on M1 to M4 among held wires
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_settings.tcl
source [file dirname [info script]]/spares_settings.tcl

set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $eco_dir/metal_1_connect.def
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

set held_nets [hold_routed_nets $block]
puts "metal scratch: [llength $held_nets] routed nets held as special wires"

set stream [open $eco_reports/open_nets.txt]
set listed [split [string trim [read $stream]] \n]
close $stream
set open {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open [$net getName]
    }
}
if {[lsort $open] ne [lsort $listed]} {
    flow_error "nets without wires ([lsort $open]) are not the changed nets ([lsort $listed])"
}
puts "metal scratch: [llength $open] nets to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Every mask from V4 up is kept, so the changed nets take M1 to M4 alone
set metal_layers M2-M4
set_routing_layers -signal $metal_layers -clock $metal_layers
set_global_routing_layer_adjustment $metal_layers $gr_adjustment
file delete $eco_reports/metal_scratch_drc.rpt
global_route
detailed_route \
    -output_drc $eco_reports/metal_scratch_drc.rpt \
    -bottom_routing_layer M1 \
    -top_routing_layer M4 \
    -verbose 1

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set unrouted {}
set upper {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach name $listed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} { lappend unrouted $name; continue }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > 4} { lappend upper $name }
    }
}
if {[llength $unrouted]} { flow_error "[llength $unrouted] nets are still without wires: $unrouted" }
if {[llength $upper]} { flow_error "nets routed above M4: [lsort -unique $upper]" }

# Any marker left by the router fails the stage, not only an open net
if {![file exists $eco_reports/metal_scratch_drc.rpt]} { flow_error "the router wrote no violation report" }
set stream [open $eco_reports/metal_scratch_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "metal scratch: $violations violations left by the router"
if {$violations} { flow_error "$violations router violations on the changed nets" }

drop_held_shapes $held_nets
write_def $eco_dir/scratch_route.def

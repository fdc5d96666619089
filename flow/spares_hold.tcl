# ============================================================================
# spares_hold.tcl
# Nets to route, and the global-routed layout as DEF
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/cts_corners.tcl
source [file dirname [info script]]/eco_settings.tcl

set_thread_count $threads
set ::clock_tree_built 1
# A layout with no patch to place and repair starts from the spare stage
if {[info exists ::env(SPARES_HOLD_START)]} {
    load_backend_stage $::env(SPARES_HOLD_START)
} else {
    load_backend_stage $eco_dir/eco_2_groute.odb
}
set block [ord::get_db_block]

# Every signal net with two or more pins and no wires is routed in a scratch
# copy where all other nets are fixed shapes, and only its wires come back.
set clocks [clock_nets]
puts "spares: [dict size $clocks] clock tree nets"
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[dict exists $clocks [$net getName]]} { flow_error "clock net [$net getName] has lost its wires" }
    lappend open [$net getName]
}
set stream [open $eco_reports/open_nets.txt w]
foreach name $open { puts $stream $name }
close $stream
puts "spares: [llength $open] nets to route"

write_def $eco_dir/eco_2_groute.def

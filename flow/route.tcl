# ============================================================================
# route.tcl
# Global route, repair on global routes, detailed route
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/cts_corners.tcl
set backend_dir $::env(BACKEND_BUILD)
set reports $backend_dir/reports
file mkdir $reports
set_thread_count $threads

set ::clock_tree_built 1
load_backend_stage [expr {[info exists ::env(BACKEND_ROUTE_START)] ? $::env(BACKEND_ROUTE_START) : "$backend_dir/5_cts.odb"}]

# Gcell edges over capacity, as listed in a congestion report. The report is
# written only where some edge overflows.
proc overflow_edges {report} {
    if {![file exists $report]} { return 0 }
    set stream [open $report]
    set count [regexp -all -line {^violation type: } [read $stream]]
    close $stream
    return $count
}

proc timing_summary {label} {
    foreach {side name} {max setup min hold} {
        puts [format "route: %-18s %-5s wns %8.1f ps  tns %10.1f ps" $label $name \
            [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
    }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $gr_adjustment
set congestion $reports/6_groute_congestion.rpt
file delete $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion
puts "route: [overflow_edges $congestion] gcell edges over capacity after global route"

estimate_parasitics -global_routing
timing_summary "global route"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# The sign-off's extraction has read fast-corner hold about 7 ps worse than
# this flow's, so hold keeps 12 ps in hand.
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0.0}]
set hold_margin  [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 12.0}]

# The second slew repair mends what the setup repair's new buffers leave.
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_electrical
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
detailed_placement
connect_supplies
global_route -end_incremental

estimate_parasitics -global_routing
timing_summary "repaired"
write_db $backend_dir/6_groute.odb
write_def $backend_dir/6_groute.def

# Overflow after repair stops the run ahead of the detailed route.
file delete $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion
set overflow [overflow_edges $congestion]
puts "route: $overflow gcell edges over capacity before detailed route"
if {$overflow > 0 && !([info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW))} {
    flow_error "global route overflows on $overflow gcell edges"
}
# A trial that judges a placement stops here, with the repaired global route
# saved.
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
    puts "route: stopped after the global route, as asked"
    exit 0
}

# ----------------------------------------------------------------------------
# Decaps and fill
# ----------------------------------------------------------------------------

# Decaps go in ahead of the detailed route, so that its wires keep their
# spacing to them, and they take up the free sites in far fewer instances than
# plain fillers. Each flavour matches its neighbours' implant.
set fill_cells {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt {L R SL} { lappend fill_cells ${size}_ASAP7_75t_$vt }
}
filler_placement $fill_cells
connect_supplies

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $reports/7_route_drc.rpt \
    -bottom_routing_layer M1 \
    -top_routing_layer M7 \
    -verbose 1

# Where route_mend_markers is set, markers that the router leaves, which
# would stop the extraction below on a short, are mended here as the finish
# stage mends them.
proc mend_markers {report} {
    if {!$::route_mend_markers} return
    set stream [open $report]
    set count [regexp -all -line {^violation type: } [read $stream]]
    close $stream
    if {!$count} return
    puts "route: the router left $count markers"
    set ::fillers {}
    foreach vt {L R SL} { lappend ::fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
    uplevel #0 [list source [file dirname [info script]]/eco_reroute.tcl]
}
mend_markers $reports/7_route_drc.rpt

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Hold read on the global routes moves by up to 5 ps once the wires are drawn.
# Ends left under the margin are padded again: the fill gives way, the
# new cells are legalized and routed, and the rows are filled once more.
# A pad on a cur_ input lands at the port end of a wire of over 80 um to its
# register, and its slew reached 0.45 ns, so slew is repaired once more.
proc extracted_timing {label} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::backend_dir/7_route.spef
    read_spef $::backend_dir/7_route.spef
    timing_summary $label
}

set routed_hold_margin [expr {[info exists ::env(ROUTED_HOLD_SLACK_MARGIN)] ? $::env(ROUTED_HOLD_SLACK_MARGIN) : 12.0}]
extracted_timing "detailed route"
if {[sta::worst_slack -min] < $routed_hold_margin} {
    remove_fillers
    global_route -start_incremental
    unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
    repair_timing -hold -hold_margin $routed_hold_margin
    set_dont_use $dont_use
    repair_electrical
    detailed_placement
    global_route -end_incremental
    detailed_route \
        -output_drc $reports/7_route_drc.rpt \
        -bottom_routing_layer M1 \
        -top_routing_layer M7 \
        -verbose 1
    filler_placement $fill_cells
    connect_supplies
    mend_markers $reports/7_route_drc.rpt
    extracted_timing "repaired routes"
}

save_backend_stage 7_route

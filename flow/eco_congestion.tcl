# ============================================================================
# eco_congestion.tcl
# Global route overflow of the ECO's placement, for the record
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/cts_corners.tcl
source [file dirname [info script]]/eco_settings.tcl

set_thread_count $threads
set ::clock_tree_built 1
load_backend_stage [expr {[info exists ::env(CONGESTION_ODB)] ? $::env(CONGESTION_ODB) : "$eco_dir/eco_2_groute.odb"}]

# The whole design is routed globally again, as the route stage of release
# 1.0 does before detailed routing, and nothing is saved: the ECO's own
# routing is incremental and keeps the guides of release 1.0.
set_global_routing_layer_adjustment $signal_layers $gr_adjustment
set report [expr {[info exists ::env(CONGESTION_REPORT)] ? $::env(CONGESTION_REPORT) : "$eco_reports/eco_congestion.rpt"}]
file delete $report
global_route -allow_congestion -verbose -congestion_report_file $report
set stream [open $report]
set edges [regexp -all -line {^violation type: } [read $stream]]
close $stream
puts "eco congestion: $edges gcell edges over capacity"

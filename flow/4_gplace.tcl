# ============================================================================
# 4_gplace.tcl
# Timing-driven global placement of the scan netlist
# ============================================================================

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

load_stage 3_pdn
read_constraints

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks \
    > $build_dir/reports/4_gplace_check_setup.rpt
set setup_report [read [open $build_dir/reports/4_gplace_check_setup.rpt]]
puts -nonewline $setup_report
if {[string trim $setup_report] ne ""} {
    flow_error "check_setup found unconstrained or unclocked pins"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

check_macros
save_stage 4_gplace

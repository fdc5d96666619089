# ============================================================================
# start_timing.tcl
# Release 1.3 layout timed at the grade's period
# ============================================================================

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/cts_corners.tcl
set_thread_count $threads

set layout_dir $::env(START_LAYOUT)
set report_dir $::env(START_REPORTS)
file mkdir $report_dir

set ::clock_tree_built 1
load_backend_stage $layout_dir/8_final.odb
read_spef $layout_dir/nowra_ime.spef

report_checks -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
    -format end > $report_dir/setup_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 8 -fields {fanout cap slew} \
    -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 \
    -format end > $report_dir/hold_endpoints.rpt

foreach corner {slow fast} {
    foreach {side name} {max setup min hold} {
        puts [format "timing: %-4s %-5s wns %8.1f ps  tns %10.1f ps" $corner $name \
            [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
    }
}

# ============================================================================
# finish_timing.tcl
# Timing of the final layout in one mode
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/cts_corners.tcl
set backend_dir $::env(BACKEND_BUILD)
set mode $::env(BACKEND_MODE)
set_thread_count $threads

set ::clock_tree_built 1
load_backend_stage $backend_dir/8_final.odb
read_spef $backend_dir/nowra_ime.spef

set report $backend_dir/reports/8_final_$mode.rpt
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $report

foreach corner {slow fast} {
    foreach {side name} {max setup min hold} {
        puts [format "timing: %-5s %-4s %-5s wns %8.1f ps  tns %10.1f ps" $mode $corner $name \
            [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
    }
}

# ============================================================================
# metal_finish.tcl
# Final layout, netlist, parasitics and timing of a metal-only fix
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/cts_corners.tcl
set backend_dir $::env(BACKEND_BUILD)
set reports $backend_dir/reports
file mkdir $reports
set_thread_count $threads

set ::clock_tree_built 1
load_backend_stage $backend_dir/7_route.odb

# No filler is placed, no cell moves and no net is routed again here: every
# cell and every mask from V4 up stays as in release 1.2.
check_placement

# ----------------------------------------------------------------------------
# Final layout and netlist
# ----------------------------------------------------------------------------

write_db $backend_dir/8_final.odb
write_def $::env(BACKEND_FINAL_DEF)

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $backend_dir/nowra_ime.final.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $backend_dir/nowra_ime.spef
read_spef $backend_dir/nowra_ime.spef

set timing $reports/8_final_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end > $timing
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing
report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

foreach corner {slow fast} {
    foreach {side name} {max setup min hold} {
        puts [format "finish: %-4s %-5s wns %8.1f ps  tns %10.1f ps" $corner $name \
            [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
    }
}
report_design_area

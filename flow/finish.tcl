# ============================================================================
# finish.tcl
# Fill, final layout, netlist, parasitics and timing
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/cts_corners.tcl
set backend_dir $::env(BACKEND_BUILD)
set reports $backend_dir/reports
file mkdir $reports
set_thread_count $threads

set ::clock_tree_built 1
load_backend_stage $backend_dir/7_route.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decaps and fill went in ahead of the detailed route. Plain fillers close any
# gap left since, of each flavour to match their neighbours' implant; decaps
# placed now could break spacing to the wires over them.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
connect_supplies
check_placement

# ----------------------------------------------------------------------------
# Router check and reroute
# ----------------------------------------------------------------------------

source [file dirname [info script]]/eco_reroute.tcl

# ----------------------------------------------------------------------------
# Final layout and netlist
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $backend_dir/8_final.odb
write_def $::env(BACKEND_FINAL_DEF)

# The netlist leaves out the cells without logic: taps, decaps and fillers.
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

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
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

# ============================================================================
# synth.tcl
# gatesyn script: nowra_ime to ASAP7 cells at SS
# ============================================================================

# gatesyn tools/synth.tcl OUT_DIR THREADS [PARAMETER=VALUE ..]
if {[llength $argv] < 2} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR THREADS \[PARAMETER=VALUE ..\]"
}
set out_dir    [lindex $argv 0]
set threads    [lindex $argv 1]
set parameters [lrange $argv 2 end]

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT first, as it sets the units (ps, fF). The RVT sequential library
# brings the clock gate that the RTL instantiates. The SRAM view is in ns
# and comes last.
foreach group {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120
               AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# SYNTH_FAST_VT adds the SLVT combinational cells, which a grade that must
# close a shorter clock on the same area uses on its late paths
if {[info exists env(SYNTH_FAST_VT)] && $env(SYNTH_FAST_VT) ne ""} {
    foreach group {INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120
                   AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
    }
}
read_liberty $lib_dir/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every flop must have an SDFH twin for the scan swap after the floorplan:
# no DFFHQx4 (Q output), no falling-edge flops and no latches. The scan
# flops themselves and other clock gates come later or not at all. The
# smallest cells are barred as in the platform, to ease routing. RVT is left
# to the layout's leakage recovery, so synthesis maps to LVT alone.
set_dont_use {
    DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Layout estimate
# ----------------------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
               $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
               $lef_dir/fakeram7_64x256.lef]
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# SYNTH_RTL_DIR names another copy of the design, such as a patched one
set rtl_dir rtl
if {[info exists env(SYNTH_RTL_DIR)]} {
    set rtl_dir $env(SYNTH_RTL_DIR)
}
set sources [lsort [glob $rtl_dir/*.v]]
set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl -top nowra_ime {*}$options $sources

# Registers keep their names, polarity and number so that the sign-off's
# register-by-register comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# SYNTH_SDC names another mode file, such as a speed grade's, which may
# source the common file from constraints/
set sdc_file constraints/func.sdc
if {[info exists env(SYNTH_SDC)] && $env(SYNTH_SDC) ne ""} {
    set sdc_file $env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

# Port budgets count from the mean clock arrival at the registers, where the
# sign-off puts them once the tree is built. An ideal clock of no latency
# keeps the estimate from charging the tree's depth to the ports.
set_clock_latency 0 [all_clocks]

# Synthesis builds against 5% more late derate than the sign-off asks, as
# room for what placement and routing lose.
set late_cells  1.10
set late_macros 1.15
# SYNTH_LATE_MARGIN gives another share in place of the 5%, such as for a
# grade whose layout was seen to keep more in hand
if {[info exists env(SYNTH_LATE_MARGIN)] && $env(SYNTH_LATE_MARGIN) ne ""} {
    set late_cells  [expr {1.05 + $env(SYNTH_LATE_MARGIN)}]
    set late_macros [expr {1.10 + $env(SYNTH_LATE_MARGIN)}]
}
set_timing_derate -late -cell_delay $late_cells
set_timing_derate -late -net_delay  $late_cells
set_timing_derate -late -cell_delay $late_macros [get_lib_cells */fakeram7_64x256]

# The instantiated clock gates stay even where their enable is constant.
set clock_gates [get_cells *.u_clock_gate.u_icg]
if {![llength $clock_gates]} {
    error "no instantiated clock gate found"
}
set_dont_touch $clock_gates

# The revision's tie cells stay by name, the unloaded cell of each pair too,
# and each drives the read path alone, so that a later revision can move a
# bit to the other cell of its pair in metal. Releases without the revision
# register have none, and their run is unchanged.
set revision_ties [get_cells -quiet *.u_revision.u_tie_*]
if {[llength $revision_ties]} {
    if {[llength $revision_ties] != 16} {
        error "[llength $revision_ties] revision tie cells found, 16 expected"
    }
    set_dont_touch $revision_ties
    set_dont_touch [get_nets *.u_revision.revision*]
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/nowra_ime.synth.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                            > $out_dir/results.rpt
report_cell_usage -flat                   > $out_dir/cell_usage.rpt
report_estimate -path_count 4             > $out_dir/estimate.rpt
report_checks -group_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_count 1               > $out_dir/worst_path.rpt
report_check_types -violators             > $out_dir/design_rules.rpt
report_self_check                         > $out_dir/self_check.rpt

# Cells by kind and threshold voltage
set counts [dict create total 0 area 0.0 macro_area 0.0]
foreach kind {flops async_flops clock_gates macros buffers ties logic LVT RVT SLVT} {
    dict set counts $kind 0
}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts total
    dict set counts area [expr {[dict get $counts area] + [get_property $cell area]}]
    switch -glob -- $master {
        fakeram*      {
            dict incr counts macros
            dict set counts macro_area [expr {[dict get $counts macro_area] + [get_property $cell area]}]
            continue
        }
        DFFASR*       { dict incr counts async_flops; dict incr counts flops }
        DFF* - SDF*   { dict incr counts flops }
        ICG*          { dict incr counts clock_gates }
        BUF* - INV* - HB* - CKINV* { dict incr counts buffers }
        TIE*          { dict incr counts ties }
        default       { dict incr counts logic }
    }
    switch -glob -- $master {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
    }
}
set cells [expr {[dict get $counts total] - [dict get $counts macros]}]
set report [open $out_dir/cells.rpt w]
puts $report [format "%-22s %10s" "parameters" [expr {[llength $parameters] ? $parameters : "default"}]]
puts $report [format "%-22s %10d" "standard cells" $cells]
foreach kind {flops async_flops clock_gates buffers ties logic macros} {
    puts $report [format "%-22s %10d" [string map {_ " "} $kind] [dict get $counts $kind]]
}
foreach vt {LVT RVT SLVT} {
    set share [expr {$cells ? 100.0 * [dict get $counts $vt] / $cells : 0.0}]
    puts $report [format "%-22s %10d %6.1f%%" "$vt cells" [dict get $counts $vt] $share]
}
set cell_area [expr {[dict get $counts area] - [dict get $counts macro_area]}]
puts $report [format "%-22s %10.1f" "cell area um2" $cell_area]
puts $report [format "%-22s %10.1f" "macro area um2" [dict get $counts macro_area]]
close $report

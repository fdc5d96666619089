# ============================================================================
# 6_place.tcl
# Repair, legalization, placed timing and congestion
# ============================================================================

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

load_stage 5_stitch
read_constraints
set block [ord::get_db_block]
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Reset gates at their ports
# ----------------------------------------------------------------------------

# The gates that force the ready and valid outputs low in reset, and any
# buffer between them and the port, move to the row nearest the port.
# Legalization then finds each a free site.
proc nearest_row_point {x y} {
    set block [ord::get_db_block]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set px [expr {min(max($x, [$box xMin]), [$box xMax] - [dbu 1.0])}]
        set py [$box yMin]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
    }
    lrange $best 1 2
}

foreach port $reset_gated_ports {
    set bterm [$block findBTerm $port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [nearest_row_point [$pin_box xCenter] [$pin_box yCenter]] x y
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        $driver setLocation $x $y
        puts "place: [$driver getName] moved to ($x, $y) for $port"
        if {![regexp {BUF|INV} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $reports/6_place_check_placement.rpt
connect_supplies

save_stage 6_place
write_verilog $build_dir/6_place.v

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set macros [get_cells -filter "ref_name == $sram_master" *]
group_path -name sram_read  -from $macros
group_path -name sram_write -to $macros
group_path -name inputs     -from [all_inputs]
group_path -name outputs    -to [all_outputs]

set timing $reports/6_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end > $timing
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 3 -format end >> $timing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Worst slack and total negative slack of each group
set summary [open $reports/6_place_groups.rpt w]
foreach group {clk ring_clk inputs outputs sram_read sram_write} {
    set worst [lindex [find_timing_paths -path_delay max -path_group $group -group_path_count 1] 0]
    if {$worst eq ""} continue
    set total 0.0
    set failing [find_timing_paths -path_delay max -path_group $group -slack_max 0 \
                     -group_path_count 100000 -endpoint_path_count 1]
    foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
    puts $summary [format "%-12s wns %8.1f ps  tns %10.1f ps  failing endpoints %d" \
        $group [get_property $worst slack] $total [llength $failing]]
}
close $summary
puts -nonewline [read [open $reports/6_place_groups.rpt]]

report_design_area
report_cell_usage > $reports/6_place_cells.rpt

# scan_en is held by case analysis in this mode, so no limit reaches its
# tree; its widest branch is reported instead.
set widest 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set widest [expr {max($widest, [llength [[[$inst findITerm SE] getNet] getITerms]])}]
}
puts "place: widest scan enable net has $widest pins"

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

# An early estimate only: the platform gives M8 and M9 no resistance, so they
# take the extraction rules' values here, and every input toggles at 0.1.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_power_activity -input -activity 0.1
report_power > $reports/6_place_power.rpt
foreach net_name [list $power_net $ground_net] {
    analyze_power_grid -net $net_name -voltage_file $reports/6_place_${net_name}_voltage.csv
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $gr_adjustment
global_route -allow_congestion -congestion_report_file $reports/6_place_congestion.rpt \
    -guide_file $build_dir/6_place.guide

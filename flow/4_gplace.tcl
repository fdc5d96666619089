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
# Current block registers
# ----------------------------------------------------------------------------

# The registers that take the cur_ inputs write both current-block macros.
# Left free, they settled in the west channel, and their 256 write nets then
# crossed the west inner column and the macros themselves on M6, to reach the
# pins from behind through the gcells where the pins escape. A fence in
# front of the macros, between the write data pins of the lower and the upper
# one, holds the registers and the buffers they drive, so that only the port
# nets cross, in the band of the cur_ pins. The placer keeps every other cell
# out of a fence, so the fence leaves the front of the pins to the hold
# buffers on these nets.
set block [ord::get_db_block]
set cur_cells {}
set write_pins {}
foreach bterm [$block getBTerms] {
    if {![string match cur_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set flop [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_flop [[$flop getMaster] getName]]} continue
        dict set cur_cells [$flop getName] $flop
        foreach output [$flop getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach sink [[$output getNet] getITerms] {
                set next [$sink getInst]
                if {![$sink isInputSignal] || ![regexp {^(BUF|INV)} [[$next getMaster] getName]]} continue
                dict set cur_cells [$next getName] $next
                foreach far [[[$next findITerm Y] getNet] getITerms] {
                    if {[[[$far getInst] getMaster] isBlock]} { lappend write_pins $far }
                }
            }
        }
    }
}

# Pin spans of the lower and the upper macro
set write_spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![is_cur_macro $inst]} continue
    set x1 -1e9
    set y0 1e9
    set y1 -1e9
    foreach pin $write_pins {
        if {[$pin getInst] ne $inst} continue
        set box [$pin getBBox]
        set x1 [expr {max($x1, [microns [$box xMax]])}]
        set y0 [expr {min($y0, [microns [$box yMin]])}]
        set y1 [expr {max($y1, [microns [$box yMax]])}]
    }
    lappend write_spans [list $x1 $y0 $y1]
}
set write_spans [lsort -real -index 1 $write_spans]
set fence_x0 [expr {[lindex $write_spans 0 0] + $pin_face_width}]
set fence_x1 [expr {$fence_x0 + $cur_fence_depth}]
set fence_y0 [lindex $write_spans 0 2]
set fence_y1 [lindex $write_spans end 1]

set fence [odb::dbRegion_create $block cur_registers]
odb::dbBox_create $fence [dbu $fence_x0] [dbu $fence_y0] [dbu $fence_x1] [dbu $fence_y1]
set fence_group [odb::dbGroup_create $fence cur_registers]
foreach inst [dict values $cur_cells] { $fence_group addInst $inst }
puts [format "gplace: %d cells fenced at x %.2f to %.2f, y %.2f to %.2f" \
    [dict size $cur_cells] $fence_x0 $fence_x1 $fence_y0 $fence_y1]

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

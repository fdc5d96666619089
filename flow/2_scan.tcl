# ============================================================================
# 2_scan.tcl
# Swap every plain flop for its scan twin
# ============================================================================

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

load_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL" || $scan_en_net eq ""} {
    flow_error "scan_en drives nothing"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Reset synchronizers keep their asynchronous flops, since no scan flop has an
# asynchronous reset. SI joins the D net until the chains are stitched after
# global placement, so it adds no new net for the placer.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![is_flop $name] || [string match SDF* $name]} continue
    set twin [scan_twin $name]
    if {$twin eq ""} {
        if {[$inst findITerm SETN] ne "NULL" || [$inst findITerm RESETN] ne "NULL" || [string match ASYNC_* $name]} {
            lappend kept [$inst getName]
            continue
        }
        flow_error "flop [$inst getName] ($name) has no scan twin"
    }

    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] ${inst_name}__scan]
    odb::dbInst_destroy $inst
    $scan_inst rename $inst_name
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    if {[dict get $nets D] ne "NULL"} {
        [$scan_inst findITerm SI] connect [dict get $nets D]
    }
    incr swapped
}

puts "scan: $swapped flops swapped to scan twins, [llength $kept] asynchronous flops kept"
foreach name $kept { puts "scan: kept $name" }

connect_supplies
save_stage 2_scan

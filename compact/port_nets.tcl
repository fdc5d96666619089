# ============================================================================
# port_nets.tcl
# Output ports on nets of their own, after the clock tree's port buffers
# ============================================================================

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/cts_corners.tcl
set backend_dir $::env(BACKEND_BUILD)
set_thread_count $threads

set ::clock_tree_built 1
load_backend_stage $backend_dir/5_cts.odb
set block [ord::get_db_block]
set db [ord::get_db]

# The tree stage gives every output port that a logic cell drives a port
# buffer, and that buffer's net still reaches the cells inside the block that
# the old driver fed. Release 1.1's rule is applied here: an output port net
# drives its port alone. Where a port buffer from the tree stage drives the
# port, the net's other loads move to that buffer's input. Otherwise a new
# buffer drives the port, and the old driver and loads keep the old net under
# a new name.
set port_cell BUFx4_ASAP7_75t_L
set port_master [$db findMaster $port_cell]
set core [$block getCoreArea]
set inset [dbu 2.0]
set moved {}
set added {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {![llength $loads]} continue
    set port [$bterm getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { flow_error "output port $port has loads inside the block and no driver" }
    set driver_inst [$driver getInst]
    if {[$driver_inst isDoNotTouch] && [regexp {^BUF} [[$driver_inst getMaster] getName]]} {
        set upstream [[$driver_inst findITerm A] getNet]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $upstream
        }
        lappend moved $port
        continue
    }
    set clean [regsub -all {[^A-Za-z0-9_]} $port _]
    set inst [odb::dbInst_create $block $port_master port_own_$clean]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $net rename port_inner_$clean
    set port_net [odb::dbNet_create $block $port]
    $port_net setSigType SIGNAL
    $bterm disconnect
    $bterm connect $port_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
    $inst setDoNotTouch 1
    lappend added $port
}
puts "ports: the inner loads of [llength $moved] port nets moved ahead of their port buffers: $moved"
puts "ports: [llength $added] output ports given a buffer of their own: $added"

connect_supplies
detailed_placement
check_placement

# Every output port net now drives its port alone
set shared 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr shared; break }
    }
}
if {$shared} { flow_error "$shared output port nets still drive cells inside the block" }
puts "ports: every output port net drives its port alone"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_backend_stage 5_1_ports

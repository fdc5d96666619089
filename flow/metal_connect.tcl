# ============================================================================
# metal_connect.tcl
# Release 1.3 spare connections on the release 1.2 layout
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_settings.tcl

set_thread_count $threads

# The timer's logic values tell the sense of the ring reset tree's nets
foreach lib $libs { read_liberty $lib }
read_db $::env(METAL_START)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Objects of the fix
# ----------------------------------------------------------------------------

set weight_flops {
    2 u_ring_node.weight[2]$_DFFE_PP_
    4 u_ring_node.weight[4]$_DFFE_PP_
}

set reset_sync_stage {^u_ring_reset_sync\.stage2\y}
set reset_port       ring_rst_n

set revision_bit     0
set revision_from    u_ring_node.u_revision.u_tie_lo_$revision_bit
set revision_to      u_ring_node.u_revision.u_tie_hi_$revision_bit

set spare_kinds      {nand2_0 nand2_1 nor2_0 nor2_1 aoi22 oai22 xor2 inv_0 inv_1 buf flop}
set top_metal_level  4

proc find_or_fail {kind name} {
    set object [find_$kind $name]
    if {$object eq "NULL"} { flow_error "no $kind $name" }
    return $object
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pins of every net, as a sorted list, to tell which nets changed
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lsort $pins
}

set flops {}
set data_nets {}
foreach {bit name} $weight_flops {
    set flop [find_or_fail inst $name]
    set d_pin [$flop findITerm D]
    set net [$d_pin getNet]
    if {$net eq "NULL"} { flow_error "$name has no net on D" }
    dict set flops $bit $flop
    dict set data_nets $bit $net
    puts "metal: bit $bit flop $name D on [$net getName]"
}

# ----------------------------------------------------------------------------
# Ring reset leaf
# ----------------------------------------------------------------------------

# The synchronized ring reset, high out of reset, is taken on the leaf of its
# buffer tree that feeds the ring node's reply logic. Its wires lie on M1 to
# M4 and stay beside the ring node, so adding two loads needs no upper layer.
set sync_flops [lmap inst [$block getInsts] {
    if {![regexp $reset_sync_stage [$inst getName]]} continue
    set inst
}]
if {[llength $sync_flops] != 1} { flow_error "[llength $sync_flops] instances match $reset_sync_stage" }
set sync_flop [lindex $sync_flops 0]
set sync_outputs [lmap iterm [$sync_flop getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
}]
if {[llength $sync_outputs] != 1} { flow_error "[$sync_flop getName] drives [llength $sync_outputs] nets" }
set sync_output [lindex $sync_outputs 0]

# Buffers and inverters behind the cells that the second stage drives
set todo {}
foreach iterm [[$sync_output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
    }
}
set seen {}
set tree_drivers {}
set leaves {}
while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set branches 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
        incr branches
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                dict set tree_drivers [[$output getNet] getName] $output
                lappend todo [$output getNet]
            }
        }
    }
    if {!$branches && [dict exists $tree_drivers [$net getName]]} { lappend leaves $net }
}

proc pin_of {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Logic values at the drivers under case values, which are taken off after
proc logic_values {drivers cases} {
    foreach {object value} $cases { set_case_analysis $value $object }
    set values [lmap iterm $drivers { sta::pin_sim_logic_value [pin_of $iterm] }]
    foreach {object value} $cases { unset_case_analysis $object }
    return $values
}

# A leaf carries the synchronized reset when it equals the port in scan mode
# and follows the second stage alone, with the port unknown, in function mode
set mode_pin  [get_ports scan_mode]
set port_pin  [get_ports $reset_port]
set stage_pin [pin_of $sync_output]
set drivers   [lmap net $leaves { dict get $tree_drivers [$net getName] }]
set port_low   [logic_values $drivers [list $mode_pin 1 $port_pin 0]]
set port_high  [logic_values $drivers [list $mode_pin 1 $port_pin 1]]
set stage_low  [logic_values $drivers [list $mode_pin 0 $stage_pin 0]]
set stage_high [logic_values $drivers [list $mode_pin 0 $stage_pin 1]]
set candidates {}
foreach net $leaves low $port_low high $port_high first $stage_low second $stage_high {
    if {$low eq "0" && $high eq "1" && $first in {0 1} && $second in {0 1} && $first ne $second} {
        lappend candidates $net
    }
}
if {[llength $candidates] != 1} {
    flow_error "[llength $candidates] of [llength $leaves] leaves of the ring reset tree carry the\
        synchronized reset: [lmap net $candidates { $net getName }]"
}
set reset_net [lindex $candidates 0]
set reset_net_name [$reset_net getName]
puts "metal: ring reset tree of [$sync_flop getName] has [llength $leaves] leaves, $reset_net_name synchronized"

set port_net [[$block findBTerm $reset_port] getNet]
if {$reset_net eq $port_net} { flow_error "$reset_net_name is the $reset_port port's net" }
set reset_driver ""
foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} { set reset_driver [$iterm getInst] }
}
if {$reset_driver eq "" || ![regexp {^(BUF|INV)} [[$reset_driver getMaster] getName]]} {
    flow_error "$reset_net_name is not driven by a buffer or inverter of the reset tree"
}
puts "metal: reset $reset_net_name from [$reset_driver getName] ([[$reset_driver getMaster] getName]),\
    [llength [$reset_net getITerms]] pins"

# ----------------------------------------------------------------------------
# Nearest whole group
# ----------------------------------------------------------------------------

# A group is whole when every input of its cells is on its tie net and no
# output drives a net. Its distance is the Manhattan distance from the
# middle of the two flops to its farthest cell.
set middle_x 0
set middle_y 0
foreach flop [dict values $flops] {
    lassign [centre $flop] x y
    incr middle_x $x
    incr middle_y $y
}
set middle_x [expr {$middle_x / [dict size $flops]}]
set middle_y [expr {$middle_y / [dict size $flops]}]

set best ""
set best_distance 0
set whole_groups 0
foreach tie_net [$block getNets] {
    if {![regexp {^spare_(g\d+)_tie_lo$} [$tie_net getName] -> group]} continue
    set whole 1
    set distance 0
    foreach kind $spare_kinds {
        set inst [find_inst spare_${group}_$kind]
        if {$inst eq "NULL"} { set whole 0; break }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} { set whole 0 }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set whole 0 }
        }
        set box [$inst getBBox]
        foreach x [list [$box xMin] [$box xMax]] {
            foreach y [list [$box yMin] [$box yMax]] {
                set reach [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
                if {$reach > $distance} { set distance $reach }
            }
        }
    }
    if {!$whole} continue
    incr whole_groups
    if {$best eq "" || $distance < $best_distance} {
        set best $group
        set best_distance $distance
    }
}
if {$best eq ""} { flow_error "no whole spare group" }
set tie_net [find_or_fail net spare_${best}_tie_lo]
puts [format "metal: group %s of %d whole groups, %.3f um from the weight flops" \
    $best $whole_groups [microns $best_distance]]

set bit2_nand [find_or_fail inst spare_${best}_nand2_0]
set bit2_inv  [find_or_fail inst spare_${best}_inv_0]
set bit4_inv  [find_or_fail inst spare_${best}_inv_1]
set bit4_nand [find_or_fail inst spare_${best}_nand2_1]

set revision_low  [find_or_fail inst $revision_from]
set revision_high [find_or_fail inst $revision_to]
set read_net [[$revision_low findITerm L] getNet]
if {$read_net eq "NULL"} { flow_error "bit $revision_bit of the revision is not read from $revision_from" }
if {[[$revision_high findITerm H] getNet] ne "NULL"} { flow_error "$revision_to already drives a net" }

# ----------------------------------------------------------------------------
# Nets before
# ----------------------------------------------------------------------------

set old_nets [list [dict get $data_nets 2] [dict get $data_nets 4] $reset_net $tie_net $read_net]
set before {}
foreach net $old_nets { dict set before [$net getName] [net_pins $net] }

# A cleared net loses every wire, so none may reach V4 or above, whose
# masks the fix keeps
set clocks [clock_nets]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net $old_nets {
    if {[dict exists $clocks [$net getName]]} { flow_error "[$net getName] is a clock net" }
    set wire [$net getWire]
    if {$wire eq "NULL"} { flow_error "[$net getName] has no wires in release 1.2" }
    set upper {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {[[[$block getTech] findLayer $layer] getRoutingLevel] > $top_metal_level} { lappend upper $layer }
    }
    if {[llength $upper]} { flow_error "[$net getName] has shapes reaching [lsort -unique $upper]" }
    puts "metal: [$net getName] lies on M1 to M$top_metal_level"
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# The spares are dont_touch since release 1.2; only the four cells used here
# are freed while their pins move, and held again after.
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { flow_error "[$inst getName] has no pin $pin" }
    $iterm disconnect
    if {$net ne "NULL"} { $iterm connect $net }
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { flow_error "net $name exists" }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

set used [list $bit2_nand $bit2_inv $bit4_inv $bit4_nand $revision_low $revision_high]
foreach inst $used { $inst setDoNotTouch 0 }
foreach net [list $tie_net $read_net] { $net setDoNotTouch 0 }

# Bit 2 resets to 0: D and not in reset
set bit2_gate [new_net metal_weight2_nand]
set bit2_data [new_net metal_weight2_d]
move_pin [dict get $flops 2] D NULL
move_pin $bit2_nand A [dict get $data_nets 2]
move_pin $bit2_nand B $reset_net
move_pin $bit2_nand Y $bit2_gate
move_pin $bit2_inv  A $bit2_gate
move_pin $bit2_inv  Y $bit2_data
move_pin [dict get $flops 2] D $bit2_data

# Bit 4 resets to 1: D or in reset
set bit4_gate [new_net metal_weight4_inv]
set bit4_data [new_net metal_weight4_d]
move_pin [dict get $flops 4] D NULL
move_pin $bit4_inv  A [dict get $data_nets 4]
move_pin $bit4_inv  Y $bit4_gate
move_pin $bit4_nand A $bit4_gate
move_pin $bit4_nand B $reset_net
move_pin $bit4_nand Y $bit4_data
move_pin [dict get $flops 4] D $bit4_data

# Revision bit 0 reads the high tie of its pair
move_pin $revision_low L NULL
move_pin $revision_high H $read_net

foreach inst $used { $inst setDoNotTouch 1 }
foreach net [list $tie_net $read_net] { $net setDoNotTouch 1 }

# ----------------------------------------------------------------------------
# Nets after
# ----------------------------------------------------------------------------

set new_nets [list $bit2_gate $bit2_data $bit4_gate $bit4_data]
set changed {}
set stream [open $eco_reports/connect.rpt w]
foreach net [concat $old_nets $new_nets] {
    set name [$net getName]
    set after [net_pins $net]
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    set lost   [lmap pin $old   { if {$pin in $after} continue; set pin }]
    set gained [lmap pin $after { if {$pin in $old} continue; set pin }]
    if {![llength $lost] && ![llength $gained]} { flow_error "$name did not change" }
    lappend changed $name
    puts $stream "$name"
    foreach pin $lost   { puts $stream "    - $pin" }
    foreach pin $gained { puts $stream "    + $pin" }
    puts "metal: $name loses [llength $lost] pins, gains [llength $gained]"
}
close $stream

# Every net whose pins changed loses its wires and is routed again
foreach net $old_nets {
    odb::dbWire_destroy [$net getWire]
}

set stream [open $eco_reports/open_nets.txt w]
foreach name $changed { puts $stream $name }
close $stream

proc json_list {items} {
    return "\[[join [lmap item $items { string cat \" $item \" }] {, }]\]"
}
set stream [open $eco_reports/connect.json w]
puts $stream "\{"
puts $stream "  \"group\": \"$best\","
puts $stream [format "  \"group_distance_um\": %.3f," [microns $best_distance]]
puts $stream "  \"whole_groups\": $whole_groups,"
puts $stream "  \"reset_net\": \"$reset_net_name\","
puts $stream "  \"cells\": \{\"bit2_nand\": \"[$bit2_nand getName]\", \"bit2_inv\": \"[$bit2_inv getName]\",\
    \"bit4_inv\": \"[$bit4_inv getName]\", \"bit4_nand\": \"[$bit4_nand getName]\"\},"
puts $stream "  \"revision\": \{\"bit\": $revision_bit, \"from\": \"$revision_from\", \"to\": \"$revision_to\",\
    \"net\": \"[$read_net getName]\"\},"
puts $stream "  \"changed_nets\": [json_list $changed],"
puts $stream "  \"new_nets\": [json_list [lmap net $new_nets { $net getName }]]"
puts $stream "\}"
close $stream
puts "metal: [llength $changed] nets changed"

write_db $eco_dir/metal_1_connect.odb
write_def $eco_dir/metal_1_connect.def

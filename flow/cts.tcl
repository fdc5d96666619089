# ============================================================================
# cts.tcl
# Clock trunk, H-tree, leaf trees and post-tree repair
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/cts_corners.tcl
set backend_dir $::env(BACKEND_BUILD)
set_thread_count $threads

load_backend_stage $::env(BACKEND_PLACED)
set block [ord::get_db_block]
set db [ord::get_db]

# The platform's clock wire estimate is 51 ohm/um, while the tree runs on M5
# and above at about 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer or an inverter first: an input drives
# nothing else, and an output is driven by nothing else. Ports held by case
# analysis and the clock ports, which the tree buffers, are left out. The new
# buffers, and the buffers that placement left at ports, are kept from the
# repairs, which would otherwise take some out: the setup repair once merged
# a placement buffer at cur_ready into the AND gate before it.
set port_buffer BUFx4_ASAP7_75t_L
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in {clk ring_clk scan_en scan_mode}} continue
    set direction [$bterm getIoType]
    set bare 0
    set kept {}
    foreach iterm [$net getITerms] {
        set driving [$iterm isOutputSignal]
        if {($direction eq "INPUT" && !$driving) || ($direction eq "OUTPUT" && $driving)} {
            if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend kept [$iterm getInst]
            } else {
                set bare 1
            }
        }
    }
    if {!$bare} {
        foreach inst $kept { $inst setDoNotTouch 1 }
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set_dont_touch [get_full_name [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
        -buffer_name port_$buffered -net_name port_${buffered}_net -location [list $x $y]]]
    incr buffered
}
detailed_placement
puts "cts: $buffered ports buffered"

# ----------------------------------------------------------------------------
# Sinks of clk
# ----------------------------------------------------------------------------

# Registers, the clock gates of the engines and accumulators, and the clock
# gates of the SRAMs, each of which drives one macro.
set clk_net [[$block findBTerm clk] getNet]
set registers {}
set engine_gates {}
set sram_gates {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop $master]} {
        lappend registers $iterm
    } elseif {[string match ICG* $master]} {
        set loads [[[$inst findITerm GCLK] getNet] getITerms]
        if {[lsearch -exact [lmap load $loads { [[$load getInst] getMaster] isBlock }] 1] >= 0} {
            lappend sram_gates $inst
        } else {
            lappend engine_gates $inst
        }
    } else {
        flow_error "clk drives [$inst getName] ($master), which is no register or clock gate"
    }
}
puts [format "cts: clk drives %d registers, %d engine clock gates and %d SRAM clock gates" \
    [llength $registers] [llength $engine_gates] [llength $sram_gates]]

# ----------------------------------------------------------------------------
# Trunk and H-tree geometry
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2.0}]
set centre_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2.0}]
set core_h [expr {[microns [$core yMax]] - [microns [$core yMin]]}]
set macro_w [microns [[$db findMaster $sram_master] getWidth]]

# The outer tap columns stand in the middle of the channels between the macro
# columns and the inner ones 25 um either side of the centre line. The root
# drives an H to four branch points and each of these an H to four taps, so
# every tap is reached over the same length of wire, and no cell falls on a
# macro.
set outer_x  [expr {$centre_x - ([microns [$core xMin]] + $macro_w + $channel_width / 2.0)}]
set inner_x  25.0
set branch_x [expr {($outer_x + $inner_x) / 2.0}]
set arm_x    [expr {($outer_x - $inner_x) / 2.0}]
set branch_y [expr {$core_h / 4.0}]
set arm_y    [expr {$core_h / 8.0}]

# Nodes as {name x y parent role}. Beside each branch point stands an SRAM
# tap, which feeds the SRAM clock gates near it one level above the taps, so
# that the SRAM clocks lead the registers.
# The root and the taps fall on the middle of a strap pair, where a cell's
# rails are fed from both sides within 1.7 um. The branch points move to the
# nearest pair too, since a branch buffer at the end of a row segment drew
# its current over 7 um of rail; their arms then differ by 11 um of wire.
set pair_centres {}
foreach swire [[$block findNet $power_net] getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $strap_layer_v} continue
        if {[extra_strap [microns [$sbox xCenter]]] ne ""} continue
        lappend pair_centres [expr {[microns [$sbox xCenter]] + ($pair_gap + $strap_width) / 2.0}]
    }
}
set macro_spans [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lrange [box_of $inst] 0 2
}]
# Where branch_in_centre is set, a branch point takes a pair of the centre
# region only, between the inner macro columns.
set centre_half [expr {$centre_x - [microns [$core xMin]] - 2 * $macro_w - $channel_width}]
proc nearest_pair {x} {
    set best ""
    foreach centre $::pair_centres {
        if {$::branch_in_centre && abs($centre - $::centre_x) > $::centre_half} continue
        set covered 0
        foreach span $::macro_spans {
            lassign $span x0 y0 x1
            if {$centre > $x0 && $centre < $x1} { set covered 1 }
        }
        if {$covered} continue
        if {$best eq "" || abs($centre - $x) < abs($best - $x)} { set best $centre }
    }
    return $best
}

# The pair nearest to x that no macro covers, in any region
proc nearest_open_pair {x} {
    set best ""
    foreach centre $::pair_centres {
        set covered 0
        foreach span $::macro_spans {
            lassign $span x0 y0 x1
            if {$centre > $x0 && $centre < $x1} { set covered 1 }
        }
        if {$covered} continue
        if {$best eq "" || abs($centre - $x) < abs($best - $x)} { set best $centre }
    }
    return $best
}

set nodes [list [list clktree_trunk $centre_x [expr {[microns [$core yMin]] + 1.0}] port trunk]]
lappend nodes [list clktree_root $centre_x $centre_y clktree_trunk root]
foreach {row dy} {s -1 n 1} {
    set y2 [expr {$centre_y + $dy * $branch_y}]
    foreach {side dx} {w -1 e 1} {
        set x1 [expr {$centre_x + $dx * $branch_x}]
        set x2 [nearest_pair $x1]
        set point clktree_$row$side
        lappend nodes [list $point $x2 $y2 clktree_root branch]
        lappend nodes [list ${point}_ram $x2 [expr {$y2 + 0.27}] clktree_root ram]
        foreach {part ax} {o -1 i 1} {
            foreach {end ay} {s -1 n 1} {
                lappend nodes [list $point${part}_$end [expr {$x1 + $ax * $dx * $arm_x}] \
                    [expr {$y2 + $ay * $arm_y}] $point tap]
            }
        }
    }
}

# The engine clock gates hang on a gate tap beside the root, driven from the
# trunk. A gate, its padding and the tree behind it then come out a little
# ahead of a tap and its leaf tree.
lappend nodes [list clktree_gate $centre_x [expr {$centre_y - 0.27}] clktree_trunk gate]

proc nearest_node {inst role} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e9
    foreach node $::nodes {
        if {[lindex $node 4] ne $role} continue
        set distance [expr {abs([microns $x] - [lindex $node 1]) + abs([microns $y] - [lindex $node 2])}]
        if {$distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Trunk and H-tree cells
# ----------------------------------------------------------------------------

set tree_cells {trunk BUFx16f_ASAP7_75t_L root BUFx24_ASAP7_75t_L branch BUFx16f_ASAP7_75t_L
                ram BUFx16f_ASAP7_75t_L tap BUFx16f_ASAP7_75t_L gate BUFx16f_ASAP7_75t_L}

foreach iterm $registers { $iterm disconnect }
foreach gate [concat $engine_gates $sram_gates] { [$gate findITerm CLK] disconnect }

proc add_buffer {name master_name x y input} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2.0}]] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $inst
}

set tree_nets {}
foreach node $nodes {
    lassign $node name x y parent role
    set input [expr {$parent eq "port" ? $clk_net : [$block findNet ${parent}_clk]}]
    add_buffer $name [dict get $tree_cells $role] $x [expr {$y - 0.135}] $input
    lappend tree_nets $input
}
puts [format "cts: %d tree cells; tap columns at +-%.2f and +-%.2f um, rows at +-%.2f and +-%.2f um" \
    [llength $nodes] $inner_x $outer_x [expr {$branch_y - $arm_y}] [expr {$branch_y + $arm_y}]]

# Registers join the nearest tap, engine clock gates the nearest gate tap and
# SRAM clock gates the nearest SRAM tap.
set loads {}
foreach iterm $registers {
    set net [$block findNet [lindex [nearest_node [$iterm getInst] tap] 0]_clk]
    $iterm connect $net
    dict incr loads [$net getName]
}
foreach gate $engine_gates {
    set net [$block findNet clktree_gate_clk]
    [$gate findITerm CLK] connect $net
    dict incr loads [$net getName]
}
foreach gate $sram_gates {
    set net [$block findNet [lindex [nearest_node $gate ram] 0]_clk]
    [$gate findITerm CLK] connect $net
    dict incr loads [$net getName]
}
dict for {name count} $loads { puts "cts: $name drives $count" }

# An SRAM clock pin takes 25 fF, which a one-fold clock gate drives with a
# slew of about 380 ps at SS. Each gets a buffer beside the macro's pin.
set sram_drivers {}
foreach gate $sram_gates {
    set gclk [[$gate findITerm GCLK] getNet]
    foreach load [$gclk getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { set pin $load }
    }
    lassign [$pin getAvgXY] found x y
    if {$sram_buffer_at_pair} {
        set x [dbu [nearest_open_pair [microns $x]]]
    }
    set name clkram_[llength $sram_drivers]
    set buffer [add_buffer $name BUFx12f_ASAP7_75t_L [microns $x] [microns $y] $gclk]
    $pin disconnect
    $pin connect [[$buffer findITerm Y] getNet]
    lappend sram_drivers $buffer
}

detailed_placement
foreach node $nodes {
    [$block findInst [lindex $node 0]] setPlacementStatus FIRM
    set_dont_touch [lindex $node 0]
}

# Trunk and H-tree nets at double spacing. The width stays, because M5 to M7
# allow only 24 nm and then 120 nm and up, and the router writes any other
# width back to the least one.
create_ndr -name clock_double -spacing {M5:M7 *2}
foreach net [lsort -unique [lmap net $tree_nets { $net getName }]] {
    assign_ndr -ndr clock_double -net $net
    set_dont_touch $net
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

set gated_nets [lmap gate $engine_gates { [[$gate findITerm GCLK] getNet] getName }]
set tap_nets [lmap node $nodes { expr {[lindex $node 4] eq "tap" ? "[lindex $node 0]_clk" : [continue]} }]
set ring_net [[[$block findBTerm ring_clk] getNet] getName]

set cluster_size     [expr {[info exists ::env(CTS_CLUSTER_SIZE)] ? $::env(CTS_CLUSTER_SIZE) : 20}]
set cluster_diameter [expr {[info exists ::env(CTS_CLUSTER_DIAMETER)] ? $::env(CTS_CLUSTER_DIAMETER) : 50}]
clock_tree_synthesis \
    -clk_nets [concat $tap_nets $gated_nets $ring_net] \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

# Within each chain the flops on one leaf net are brought together, so that
# most shift paths start and end on the same clock wire and need no hold
# cells. Each chain keeps its flops, its first and its last flop.
proc scan_successor {net} {
    set found {}
    set todo [list $net]
    set seen [list [$net getName]]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL" && [$next getName] ni $seen} {
                    lappend seen [$next getName]
                    lappend todo $next
                }
            }
        }
    }
    return $found
}

set chain_ports {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [$bterm getName] eq "scan_ring_in"} {
        lappend chain_ports $bterm
    }
}
set old_links {}
set joins_before 0
set joins_after 0
set links 0
foreach port $chain_ports {
    set flops {}
    set net [$port getNet]
    while 1 {
        set next [scan_successor $net]
        if {[llength $next] != 1} break
        set flop [lindex $next 0]
        if {$flop in $flops} { flow_error "chain from [$port getName] meets [$flop getName] twice" }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $flops] < 3} continue

    set leaf_of {}
    foreach flop $flops { dict set leaf_of $flop [[[$flop findITerm CLK] getNet] getName] }
    set middle [lrange $flops 1 end-1]
    set groups {}
    foreach flop $middle { dict lappend groups [dict get $leaf_of $flop] $flop }
    set order [list [lindex $flops 0] {*}[concat {*}[dict values $groups]] [lindex $flops end]]
    foreach old [lrange $flops 1 end] new [lrange $order 1 end] previous_old [lrange $flops 0 end-1] previous_new [lrange $order 0 end-1] {
        incr joins_before [expr {[dict get $leaf_of $old] ne [dict get $leaf_of $previous_old]}]
        incr joins_after [expr {[dict get $leaf_of $new] ne [dict get $leaf_of $previous_new]}]
    }
    foreach flop [lrange $order 1 end] previous [lrange $order 0 end-1] {
        set scan_in [$flop findITerm SI]
        set qn [[$previous findITerm QN] getNet]
        if {[$scan_in getNet] ne $qn} {
            lappend old_links [$scan_in getNet]
            $scan_in disconnect
            $scan_in connect $qn
            incr links
        }
    }
}

# Buffers that only served an old link go with it.
set removed_buffers 0
while {[llength $old_links]} {
    set old_links [lassign $old_links net]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_buffers
    if {$input ne "NULL"} { lappend old_links $input }
}
puts "cts: scan order: $links links moved, chain steps between leaf nets $joins_before before and $joins_after after, $removed_buffers buffers removed"

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        flow_error "no rising clock arrival at $pin ($corner)"
    }
    expr {($early + $late) / 2.0}
}

# The tap or clock gate above a sink
proc branch_root {iterm} {
    while 1 {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string match ICG* [[$inst getMaster] getName]] || $name in $::tap_names} {
            return $name
        }
        set iterm [$inst findITerm A]
    }
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set tap_names [lmap node $nodes { expr {[lindex $node 4] eq "tap" ? [lindex $node 0] : [continue]} }]
set sram_gate_names [lmap gate $sram_gates { $gate getName }]

# Clock pins of clk's sinks by branch, and the mean arrival of each branch
set branches {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin [$inst findITerm clk]
    } elseif {[is_flop [$master getName]]} {
        set pin [$inst findITerm CLK]
    } else continue
    set root [branch_root $pin]
    if {$root ne ""} {
        dict lappend branches $root "[$inst getName]/[[$pin getMTerm] getName]"
    }
}

proc branch_means {branches corner} {
    set means {}
    dict for {root pins} $branches {
        dict set means $root [mean [lmap pin $pins { clock_arrival $pin $corner }]]
    }
    return $means
}

# Each branch is brought up to the latest one by buffers ahead of its tap or
# clock gate. SRAM branches aim early by sram_lead at SS on this estimate,
# which comes to about 35 ps at SS and 25 ps at FF once routed, to ease hold
# at the SRAM inputs. A pad that overshoots by more than half its own delay is
# taken out again.
set pad_cell     BUFx4_ASAP7_75t_L
set tap_pad_cell BUFx12f_ASAP7_75t_L
set sram_lead    48.0
set pads {}

proc pad_before {pin_name cell} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set inst_name [[$iterm getInst] getName]
    unset_dont_touch $inst_name
    unset_dont_touch [$net getName]
    set name clkpad_[llength $::pads]
    set pad [get_full_name [insert_buffer -buffer_cell $cell -load_pins [list $pin_name] \
        -buffer_name $name -net_name ${name}_clk -location [list [microns $x] [microns $y]]]]
    set_dont_touch $inst_name
    set_dont_touch [$net getName]
    lappend ::pads $pad
    return $pad
}

# A tap takes a stronger pad than a clock gate, since a weak one slows the
# tap's own edge by as much again.
proc pad_branch {root} {
    set inst [[ord::get_db_block] findInst $root]
    if {[$inst findITerm CLK] ne "NULL"} {
        return [pad_before $root/CLK $::pad_cell]
    }
    pad_before $root/A $::tap_pad_cell
}

set means [branch_means $branches slow]
foreach kind {tap gate sram} {
    set values [lmap {root value} $means {
        set is [expr {$root in $sram_gate_names ? "sram" : ($root in $tap_names ? "tap" : "gate")}]
        expr {$is eq $kind ? $value : [continue]}
    }]
    puts [format "cts: before balance %-4s branches %3d min %6.1f mean %6.1f max %6.1f ps at SS" $kind [llength $values] \
        [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

set target [tcl::mathfunc::max {*}[lmap {root value} $means {
    expr {$root in $sram_gate_names ? [continue] : $value}
}]]
set steps [dict map {root value} $means { expr {12.0} }]
set last_pad {}
for {set round 1} {$round <= 16} {incr round} {
    set padded {}
    dict for {root value} $means {
        set goal [expr {$root in $sram_gate_names ? $target - $sram_lead : $target}]
        if {$goal - $value > 0.5 * [dict get $steps $root]} {
            dict set last_pad $root [pad_branch $root]
            lappend padded $root
        }
    }
    puts [format "cts: balance round %d towards %.1f ps at SS, %d branches padded" $round $target [llength $padded]]
    if {![llength $padded]} break
    estimate_parasitics -placement
    set before $means
    set means [branch_means $branches slow]
    foreach root $padded {
        dict set steps $root [expr {[dict get $means $root] - [dict get $before $root]}]
    }
}

set removed {}
dict for {root value} $means {
    set goal [expr {$root in $sram_gate_names ? $target - $sram_lead : $target}]
    if {[dict exists $last_pad $root] && $value - $goal > 0.5 * [dict get $steps $root]} {
        lappend removed [dict get $last_pad $root]
    }
}
if {[llength $removed]} {
    remove_buffers $removed
    set pads [lmap pad $pads { expr {$pad in $removed ? [continue] : $pad} }]
    estimate_parasitics -placement
}
puts "cts: [llength $pads] pads, [llength $removed] taken out again"

# Registers that launch or capture a path of the block's data ports
set data_ports [get_ports {seed_* fill_* cur_* res_*}]
set port_registers [concat \
    [get_fanout -from [get_ports -filter "direction == input" $data_ports] -flat -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output" $data_ports] -flat -startpoints_only -only_cells]]
set port_pins [lsort -unique [lmap cell $port_registers {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    expr {[llength $pin] ? [get_full_name $pin] : [continue]}
}]]
puts "cts: [llength $port_pins] port registers"

# The trunk then takes the delay that brings the port registers to their
# nominal arrival at SS. Trunk padding delays every sink alike.
set port_nominal [expr {300.0 + $port_aim_offset}]
set trunk_step 15.0
set arrival [mean [lmap pin $port_pins { clock_arrival $pin slow }]]
for {set round 1} {$round <= 8} {incr round} {
    puts [format "cts: port registers at %.1f ps at SS, aiming at %.1f" $arrival $port_nominal]
    if {$port_nominal - $arrival < 0.5 * $trunk_step} break
    pad_before clktree_trunk/A $tap_pad_cell
    estimate_parasitics -placement
    set before $arrival
    set arrival [mean [lmap pin $port_pins { clock_arrival $pin slow }]]
    set trunk_step [expr {$arrival - $before}]
}

# ----------------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------------

proc tree_report {} {
    foreach corner {slow fast} {
        set flops {}
        set rams {}
        dict for {root pins} $::branches {
            foreach pin $pins {
                if {$root in $::sram_gate_names} {
                    lappend rams [clock_arrival $pin $corner]
                } else {
                    lappend flops [clock_arrival $pin $corner]
                }
            }
        }
        set ports [lmap pin $::port_pins { clock_arrival $pin $corner }]
        foreach {kind values} [list registers $flops SRAMs $rams "port registers" $ports] {
            puts [format "cts: %-4s %-14s %5d pins min %6.1f mean %6.1f max %6.1f ps" $corner $kind \
                [llength $values] [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
        }
    }
}
tree_report

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

detailed_placement
foreach name $pads { set_dont_touch $name }

# Port budgets now count from the tree's mean arrival.
read_constraints
set_routing_layers -signal $signal_layers -clock $tree_layers
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0.0}]
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_electrical
detailed_placement

# Hold at both corners. The delay cells are freed for this step alone.
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 10.0}]
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
detailed_placement
check_placement
connect_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
tree_report

save_backend_stage 5_cts

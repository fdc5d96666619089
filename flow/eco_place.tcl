# ============================================================================
# eco_place.tcl
# Changed logic patched into the routed release 1.0 layout
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/cts_corners.tcl
source [file dirname [info script]]/eco_settings.tcl

set_thread_count $threads
set ::clock_tree_built 1
load_backend_stage $::env(ECO_START)

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)

set new_insts {}
set touched {}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# ----------------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------------

proc patch_net {reference} {
    if {[dict exists $reference old]} {
        set net [find_net [dict get $reference old]]
        if {$net eq "NULL"} { flow_error "net [dict get $reference old] is not in the layout" }
        touch $net
        return $net
    }
    if {[dict exists $reference constant]} {
        flow_error "the patch ties a pin to a constant, which this stage does not place"
    }
    set name [dict get $reference new]
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $net setSigType SIGNAL
    }
    touch $net
    return $net
}

proc new_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { flow_error "no master $master_name" }
    set inst [odb::dbInst_create [ord::get_db_block] $master [escaped $name]]
    if {$inst eq "NULL"} { flow_error "cell $name exists already" }
    $inst setSourceType NETLIST
    lappend ::new_insts $inst
    return $inst
}

# ----------------------------------------------------------------------------
# Cone cells and registers
# ----------------------------------------------------------------------------

foreach cell [dict get $patch cells] {
    set inst [new_cell [dict get $cell name] [dict get $cell master]]
    dict for {pin reference} [dict get $cell pins] {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
}

set scan_en_net [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach flop [dict get $patch flops] {
    set twin [scan_twin [dict get $flop master]]
    if {$twin eq ""} { flow_error "[dict get $flop name] has no scan twin" }
    set inst [new_cell [dict get $flop name] $twin]
    dict for {pin reference} [dict get $flop pins] {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend new_flops [list $inst [dict get $flop clock]]
}

# Changed registers take their new D cone; the old cone is swept below
set old_d_nets {}
foreach rewire [dict get $patch rewires] {
    set inst [find_inst [dict get $rewire inst]]
    if {$inst eq "NULL"} { flow_error "register [dict get $rewire inst] is not in the layout" }
    set iterm [$inst findITerm [dict get $rewire pin]]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net [dict get $rewire net]]
    if {$old ne "NULL"} {
        touch $old
        lappend old_d_nets $old
    }
}
puts [format "eco: %d cone cells, %d registers added, %d registers rewired" \
    [llength [dict get $patch cells]] [llength $new_flops] [llength [dict get $patch rewires]]]

# ----------------------------------------------------------------------------
# Dead logic swept
# ----------------------------------------------------------------------------

proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set removed {}
set todo [lmap net $old_d_nets { $net getName }]
while {[llength $todo]} {
    set net [$block findNet [lindex $todo 0]]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [has_loads $net]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[is_flop $master_name] || [[$inst getMaster] isBlock] || [string match ICG* $master_name]} {
            flow_error "sweep reached [$inst getName] ($master_name)"
        }
        set alive 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} { set alive 1 }
        }
        if {$alive} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        lappend removed [list [$inst getName] $master_name]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            touch $input
            lappend todo [$input getName]
        }
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells of the old logic swept"

# ----------------------------------------------------------------------------
# Output ports on nets of their own
# ----------------------------------------------------------------------------

# An output port whose net also drives cells inside the block gets a buffer
# of its own, so that the chip's load reaches no path inside the block. Where
# the port already has a port buffer, its other loads move to that buffer's
# input. Otherwise a new buffer drives the port, and the port net's old
# driver and loads move to a new inner net.
set port_buffers {}
set ports_moved {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {![llength $loads]} continue
    set port [$bterm getName]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] isDoNotTouch]} {
        set upstream [[[$driver getInst] findITerm A] getNet]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $upstream
        }
        touch $net
        touch $upstream
        lappend ports_moved $port
        continue
    }
    set clean [regsub -all {[^A-Za-z0-9_]} $port _]
    set inst [new_cell eco_port_$clean $::eco_port_buffer]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $net rename eco_inner_$clean
    set port_net [odb::dbNet_create $block $port]
    $port_net setSigType SIGNAL
    $bterm disconnect
    $bterm connect $port_net
    $port_net setDoNotTouch $held
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
    touch $net
    touch $port_net
    lappend port_buffers [list $inst $bterm]
}
puts "eco: the loads inside the block of [llength $ports_moved] port nets moved ahead of their port buffers: $ports_moved"
puts "eco: [llength $port_buffers] output ports given a buffer of their own"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set channels {}
foreach channel [sram_channels] {
    lassign $channel x0 y0 x1 y1
    lappend channels [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}
puts "eco: [llength $channels] SRAM channels kept clear"

# A port buffer sits at its pin, pulled into the core and clear of the
# macros and channels
set core [$block getCoreArea]
set target {}
foreach item $port_buffers {
    lassign $item inst bterm
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin] + 2000, min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin] + 2000, min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
    dict set target [$inst getName] [push_clear $x $y $channels]
}

# Every other new cell goes to the mean of the cells it connects to, found
# again in rounds as the new cells settle. Clock and scan pins are left out.
set movable {}
foreach inst $new_insts {
    if {![dict exists $target [$inst getName]]} { lappend movable $inst }
}
set fixed_points {}
foreach inst $movable {
    set points {}
    set links {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK SI SE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[lsearch -exact $new_insts $other_inst] >= 0} {
                lappend links [$other_inst getName]
            } else {
                lappend points [centre_of $other_inst]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    dict set fixed_points [$inst getName] [list $points $links]
}
foreach inst $movable {
    lassign [dict get $fixed_points [$inst getName]] points links
    if {![llength $points]} { set points [list [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]] }
    set x 0.0; set y 0.0
    foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
    dict set target [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
for {set round 0} {$round < $eco_target_rounds} {incr round} {
    foreach inst $movable {
        lassign [dict get $fixed_points [$inst getName]] points links
        foreach link $links { lappend points [dict get $target $link] }
        set x 0.0; set y 0.0
        foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
        dict set target [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# A target inside a macro or an SRAM channel moves clear of it
dict for {name point} $target {
    dict set target $name [push_clear {*}$point $channels]
}
foreach inst $new_insts {
    lassign [dict get $target [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

set blockages {}
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
}
set lifted [lift_fill]
set held [lock_start $new_insts]
pad_cells $new_insts
detailed_placement
unlock_start $held
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
lassign [put_back_fill $lifted $new_insts] restored lost
filler_placement -prefix ECOFILL_ $eco_plain_fill
puts "eco: [llength $lifted] fill and decap cells lifted, $restored put back, [llength $lost] under new cells"

set moved 0.0
set worst 0.0
foreach inst $new_insts {
    lassign [dict get $target [$inst getName]] x y
    lassign [centre_of $inst] cx cy
    set distance [microns [expr {abs($cx - $x) + abs($cy - $y)}]]
    set moved [expr {$moved + $distance}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 20.0} {
        puts [format "eco: %s legalized %.1f um from its target (%.1f, %.1f)" [$inst getName] $distance \
            [microns $x] [microns $y]]
    }
}
puts [format "eco: new cells legalized %.1f um from their targets on average, %.1f um at most" \
    [expr {$moved / max(1, [llength $new_insts])}] $worst]
foreach inst $new_insts {
    lassign [centre_of $inst] cx cy
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
            flow_error "new cell [$inst getName] lies in an SRAM channel"
        }
    }
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# A leaf is ungated when the way up from its driver to the clock port passes
# no clock gate.
proc leaf_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] 0] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {"" 0} }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return {"" 1} }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL"} { return {"" 0} }
        set net [$input getNet]
    }
    return {"" 0}
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [leaf_root $net] port gated
    if {$gated || $port eq ""} continue
    dict set leaves [$net getName] [list $net $port [centre_of [$driver getInst]]]
}
puts "eco: [dict size $leaves] ungated clock leaves"

set joined {}
foreach item $new_flops {
    lassign $item inst clock
    lassign [centre_of $inst] x y
    set best ""
    set best_distance 1e18
    dict for {name leaf} $leaves {
        lassign $leaf net port point
        if {$port ne $clock} continue
        if {[dict exists $joined $name] && [dict get $joined $name] >= $eco_leaf_sinks} continue
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} { flow_error "no ungated leaf of $clock for [$inst getName]" }
    set net [lindex [dict get $leaves $best] 0]
    [$inst findITerm CLK] connect $net
    touch $net
    dict incr joined $best
    puts [format "eco: %s joins leaf %s, %.1f um from its driver" [$inst getName] $best [microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains by their scan_out port, with their length, found by walking back
# from each output through scan inputs.
proc chain_driver {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set chain_of {}
set chain_length {}
set ports [list scan_ring_out]
for {set index 0} {$index < $scan_chains} {incr index} { lappend ports "scan_out\[$index\]" }
foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set count 0
    set flop [chain_driver $net]
    while {$flop ne ""} {
        dict set chain_of [$flop getName] $port
        incr count
        set flop [chain_driver [[$flop findITerm SI] getNet]]
    }
    dict set chain_length $port $count
}
set lengths [dict values [dict remove $chain_length scan_ring_out]]
puts "eco: chains before: [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, ring chain [dict get $chain_length scan_ring_out]"

# Each new flop goes ahead of the nearest flop of a chain of its clock that
# has taken fewer than eco_chain_extra new flops; it takes that flop's scan
# input and scan enable.
set extra {}
foreach item $new_flops {
    lassign $item inst clock
    lassign [centre_of $inst] x y
    set best ""
    set best_distance 1e18
    foreach candidate [$block getInsts] {
        set name [$candidate getName]
        if {![dict exists $chain_of $name]} continue
        set port [dict get $chain_of $name]
        if {($clock eq "ring_clk") != ($port eq "scan_ring_out")} continue
        if {$clock ne "ring_clk" && [dict exists $extra $port] && [dict get $extra $port] >= $eco_chain_extra} continue
        lassign [centre_of $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} { flow_error "no chain for [$inst getName]" }
    set port [dict get $chain_of [$best getName]]
    set scan_in [$best findITerm SI]
    set link [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $link
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    touch $link
    touch [[$best findITerm SE] getNet]
    dict set chain_of [$inst getName] $port
    dict incr chain_length $port
    dict incr extra $port
}
set lengths [dict values [dict remove $chain_length scan_ring_out]]
puts "eco: chains after: [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, ring chain [dict get $chain_length scan_ring_out]"

connect_supplies

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

set record [open $eco_reports/eco_place.txt w]
foreach inst $new_insts {
    lassign [centre_of $inst] x y
    puts $record [format "added   %-60s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
foreach item $removed {
    puts $record [format "removed %-60s %-24s logic of the old cone" {*}$item]
}
foreach item $lost {
    puts $record [format "removed %-60s %-24s fill under a new cell" {*}$item]
}
close $record

# The wires of every touched net are drawn again by the router
set record [open $eco_reports/eco_touched.txt w]
dict for {name net} $touched { puts $record $name }
close $record
set wired 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wired
    }
}
puts "eco: [dict size $touched] nets touched, $wired wires cleared"

# Clock arrival at the new flops against the others of their leaf, placed
estimate_parasitics -placement
proc clock_arrival {inst} {
    get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] arrival_max_rise
}
foreach item $new_flops {
    lassign $item inst clock
    set others {}
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst && [$iterm isInputSignal] && [lsearch -exact $new_insts $other] < 0} {
            lappend others [clock_arrival $other]
        }
    }
    puts [format "eco: leaf arrival %-48s %6.1f ps, the leaf's other sinks %6.1f to %6.1f ps" [$inst getName] \
        [clock_arrival $inst] [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others]]
}

write_db $eco_dir/eco_1_place.odb
write_def $eco_dir/eco_1_place.def

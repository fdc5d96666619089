# ============================================================================
# eco_settings.tcl
# Settings and procedures of the release 1.1 ECO stages
# ============================================================================

set eco_dir        $::env(ECO_BUILD)
set eco_reports    $eco_dir/reports
file mkdir $eco_reports

# Cells
set eco_port_buffer  BUFx3_ASAP7_75t_L
set eco_plain_fill   {}
foreach vt {L R SL} {
    lappend eco_plain_fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Clock and scan
set eco_leaf_sinks   3
set eco_chain_extra  4

# Placement and routing
set eco_target_rounds 30
set eco_clear_margin  0.6
set eco_channel_max   30.0

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The database keeps brackets inside instance and net names escaped, except
# in the bus bits of ports.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [escaped $name]] }
    return $inst
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [escaped $name]] }
    return $net
}

proc is_physical {master_name} {
    regexp {^(TAPCELL|DECAP|FILLER)} $master_name
}

proc is_fill {master_name} {
    regexp {^(DECAP|FILLER)} $master_name
}

# ----------------------------------------------------------------------------
# Fill lifted and put back
# ----------------------------------------------------------------------------

# Every free site of the routed layout holds a decap or a filler. They are
# all lifted while new cells are legalized, and each one that no new cell
# covers is put back with its name, master and place, so that only those
# under new cells are lost.
proc lift_fill {} {
    set block [ord::get_db_block]
    set lifted {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_fill [$master getName]]} continue
        lassign [$inst getLocation] x y
        lappend lifted [list [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
    return $lifted
}

proc put_back_fill {lifted new_insts} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set covered {}
    foreach inst $new_insts {
        set box [$inst getBBox]
        dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set lost {}
    set restored 0
    foreach item $lifted {
        lassign $item name master_name x y orient status
        set master [$db findMaster $master_name]
        set x1 [expr {$x + [$master getWidth]}]
        set hit 0
        if {[dict exists $covered $y]} {
            foreach span [dict get $covered $y] {
                lassign $span left right
                if {$left < $x1 && $right > $x} { set hit 1; break }
            }
        }
        if {$hit} {
            lappend lost [list $name $master_name]
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        $inst setSourceType DIST
        incr restored
    }
    return [list $restored $lost]
}

# ----------------------------------------------------------------------------
# Start cells held in place
# ----------------------------------------------------------------------------

proc lock_start {new_insts} {
    set block [ord::get_db_block]
    set fresh {}
    foreach inst $new_insts { dict set fresh [$inst getName] 1 }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $fresh [$inst getName]]} continue
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            lappend held [list $inst $status]
            $inst setPlacementStatus LOCKED
        }
    }
    return $held
}

proc unlock_start {held} {
    foreach item $held {
        lassign $item inst status
        $inst setPlacementStatus $status
    }
}

# ----------------------------------------------------------------------------
# SRAM channels
# ----------------------------------------------------------------------------

# The channels between facing macro columns hold the read and write logic
# and the drop margin, so no new cell may go there. Each gap narrower than
# eco_channel_max between two macro columns, over the height that both span,
# is one channel.
proc sram_channels {} {
    set block [ord::get_db_block]
    set columns {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [box_of $inst] x0 y0 x1 y1
        set key [format %.2f $x0]
        if {[dict exists $columns $key]} {
            lassign [dict get $columns $key] _ low _ high
            dict set columns $key [list $x0 [expr {min($low, $y0)}] $x1 [expr {max($high, $y1)}]]
        } else {
            dict set columns $key [list $x0 $y0 $x1 $y1]
        }
    }
    set sorted [lsort -real -index 0 [dict values $columns]]
    set channels {}
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        lassign [lindex $sorted [expr {$index - 1}]] _ low_a east high_a
        lassign [lindex $sorted $index] west low_b _ high_b
        set gap [expr {$west - $east}]
        if {$gap <= 0 || $gap > $::eco_channel_max} continue
        set low [expr {max($low_a, $low_b)}]
        set high [expr {min($high_a, $high_b)}]
        if {$high > $low} { lappend channels [list $east $low $west $high] }
    }
    return $channels
}

# A point inside a macro or an SRAM channel moves towards the middle of the
# core until it is clear of both, in database units
proc push_clear {x y channels} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set obstacles $channels
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - 1000}] [$box yMin] [expr {[$box xMax] + 1000}] [$box yMax]]
    }
    for {set step 0} {$step < 20} {incr step} {
        set inside ""
        foreach obstacle $obstacles {
            lassign $obstacle x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set inside $obstacle; break }
        }
        if {$inside eq ""} break
        lassign $inside x0 y0 x1 y1
        set x [expr {$x > $middle ? $x0 - 1000 : $x1 + 1000}]
    }
    list $x $y
}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# Every net of the clock trees, traced from the clock ports through buffers,
# inverters and clock gates, since the tree builder's nets are not all typed
# as clock nets
proc clock_nets {} {
    set block [ord::get_db_block]
    set found {}
    set todo {}
    foreach port {clk ring_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend todo [$bterm getNet] }
    }
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|INV|ICG|CKINV|HB)} [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Wires over new cells
# ----------------------------------------------------------------------------

# A new cell stands where a filler stood, often under wires of other nets on
# the lowest layers, which shut its pins in. Every net with a wire or via on
# those layers over a new cell loses its wires and is routed again, clock nets
# too unless ECO_KEEP_CLOCK_WIRES is set.
proc clear_wires_over {insts layers margin} {
    set block [ord::get_db_block]
    set bucket 10000
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
            for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
                dict lappend boxes $bx,$by [list $x0 $y0 $x1 $y1]
            }
        }
    }
    set cleared {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set kept {}
    if {[info exists ::env(ECO_KEEP_CLOCK_WIRES)] && $::env(ECO_KEEP_CLOCK_WIRES)} { set kept [clock_nets] }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $kept [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set candidates {}
        set extent [$wire getBBox]
        for {set bx [expr {[$extent xMin] / $bucket}]} {$bx <= [$extent xMax] / $bucket} {incr bx} {
            for {set by [expr {[$extent yMin] / $bucket}]} {$by <= [$extent yMax] / $bucket} {incr by} {
                if {[dict exists $boxes $bx,$by]} { lappend candidates {*}[dict get $boxes $bx,$by] }
            }
        }
        if {![llength $candidates]} continue
        $iterator begin $wire
        set hit 0
        while {!$hit && [$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [expr {$via eq "NULL" ? "" : [[$via getBottomLayer] getName]}]
                set layer [string map {M V} $layer]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni $layers} continue
            foreach box $candidates {
                lassign $box x0 y0 x1 y1
                if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} {
            lappend cleared [$net getName]
            odb::dbWire_destroy $wire
        }
    }
    return $cleared
}

# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------

# A new cell whose pin the router cannot reach where it stands trades places
# with a filler or decap of at least its width nearby, nearest first, and is
# routed again. The fill it displaces is listed as lost.
proc trade_with_fill {inst tried_name} {
    upvar $tried_name tried
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set best ""
    set best_distance 1e18
    foreach other [$block getInsts] {
        set master [$other getMaster]
        if {![is_fill [$master getName]] || [$master getWidth] < $width} continue
        if {[dict exists $tried [$other getName]]} continue
        lassign [$other getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + 4 * abs($y - [$box yMin])}]
        if {$distance < $best_distance && $distance > 0} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { flow_error "no fill near [$inst getName] to trade places with" }
    lassign [$best getLocation] x y
    set orient [$best getOrient]
    dict set tried [$best getName] 1
    set lost [list [$best getName] [[$best getMaster] getName]]
    odb::dbInst_destroy $best
    $inst setLocation $x $y
    $inst setOrient $orient
    puts "eco: [$inst getName] moved to ([microns $x], [microns $y]) for pin access"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $lost
}

# New cells are legalized with free sites beside them, so that those sharing
# a target spread over the fill instead of packing their pins together.
set eco_pad_sites 3

proc pad_cells {insts} {
    set cells [get_cells [lmap inst $insts { $inst getName }]]
    if {[llength $cells] != [llength $insts]} { flow_error "padding finds [llength $cells] of [llength $insts] cells" }
    set_placement_padding -instances $cells -left $::eco_pad_sites -right $::eco_pad_sites
}

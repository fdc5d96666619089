# ============================================================================
# pdn_channels.tcl
# M8 bridges from the macro columns into the channels
# ============================================================================

# The channel logic between two macro columns is fed by one strap pair that
# no bump reaches, and M8 stops at the macro edges. For each channel, the M8
# straps of one net on the outer column and of the other net on the inner
# column are therefore carried on until they cover that net's channel strap.
# No rail stack of the other net lies under a bridge in the channel, because
# each bridge stops short of the other net's channel strap. Over the macro,
# a bridge passes one strap of the other net, whose SRAM stacks beneath it are
# removed; every SRAM supply stripe keeps its stacks on the other straps.

proc stripes_of {net_name layer_name} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            if {[[$sbox getTechLayer] getName] ne $layer_name} continue
            lappend found $sbox
        }
    }
    return $found
}

proc strap_centres {net_name} {
    set centres {}
    foreach sbox [stripes_of $net_name M9] {
        if {[$sbox yMax] - [$sbox yMin] > [$sbox xMax] - [$sbox xMin]} {
            lappend centres [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        }
    }
    lsort -integer -unique $centres
}

# Removes the stack parts of one net (vias and pads from M4 up to M8) that
# stand on one M9 centre inside a y range
proc remove_stacks {net_name centre y0 y1} {
    set removed 0
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {abs($x - $centre) > [dbu 0.6] || $y < $y0 || $y > $y1} continue
            if {[$sbox isVia]} {
                set bottom [[[$sbox getBlockVia] getBottomLayer] getName]
                if {$bottom ni {M4 M5 M6 M7}} continue
            } else {
                set layer [[$sbox getTechLayer] getName]
                if {$layer ni {M5 M6 M7 M8}} continue
                if {[$sbox xMax] - [$sbox xMin] > [dbu 2.0]} continue
            }
            odb::dbSBox_destroy $sbox
            incr removed
        }
    }
    return $removed
}

# Carries every M8 stripe of net_name whose span starts or ends at from_x on
# to cover to_centre, clearing the other net's stacks on the straps passed
proc bridge {net_name other_net from_edge to_centre} {
    set half [dbu 0.5]
    set bridged 0
    set cleared 0
    set others [strap_centres $other_net]
    foreach sbox [stripes_of $net_name M8] {
        set x0 [$sbox xMin]
        set x1 [$sbox xMax]
        set y0 [$sbox yMin]
        set y1 [$sbox yMax]
        if {$x1 - $x0 < [dbu 2.0]} continue
        if {$to_centre > $x1 && abs($x1 - $from_edge) < [dbu 0.1]} {
            set new_x0 $x1
            set new_x1 [expr {$to_centre + $half}]
        } elseif {$to_centre < $x0 && abs($x0 - $from_edge) < [dbu 0.1]} {
            set new_x0 [expr {$to_centre - $half}]
            set new_x1 $x0
        } else {
            continue
        }
        set layer [$sbox getTechLayer]
        odb::dbSBox_create [$sbox getSWire] $layer $new_x0 $y0 $new_x1 $y1 STRIPE
        incr bridged
        foreach centre $others {
            if {$centre > $new_x0 - $half && $centre < $new_x1 + $half} {
                incr cleared [remove_stacks $other_net $centre [expr {$y0 - $half}] [expr {$y1 + $half}]]
            }
        }
    }
    puts [format "pdn: %d %s M8 bridges to x %.3f, %d %s stack shapes cleared" \
        $bridged $net_name [microns $to_centre] $cleared $other_net]
}

# Channel straps and stripe ends, found from the macro columns
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set current 0
    foreach pattern $cur_patterns {
        if {[regexp $pattern [$inst getName]]} { set current 1 }
    }
    if {$current} continue
    lappend columns [[$inst getBBox] xMin]
}
set columns [lsort -integer -unique $columns]
set macro_width [[[ord::get_db] findMaster $sram_master] getWidth]
lassign $columns west_outer west_inner east_inner east_outer

proc strap_between {net_name x0 x1} {
    foreach centre [strap_centres $net_name] {
        if {$centre > $x0 && $centre < $x1} { return $centre }
    }
    flow_error "no $net_name strap between [microns $x0] and [microns $x1] um"
}

proc stripe_end {net_name x0 x1 side} {
    set ends {}
    foreach sbox [stripes_of $net_name M8] {
        if {[$sbox xMax] - [$sbox xMin] < [dbu 2.0]} continue
        if {[$sbox xMin] >= $x0 - [dbu 2] && [$sbox xMax] <= $x1 + [dbu 2]} {
            lappend ends [expr {$side eq "east" ? [$sbox xMax] : [$sbox xMin]}]
        }
    }
    if {![llength $ends]} { flow_error "no $net_name M8 stripe over x [microns $x0] to [microns $x1] um" }
    lindex [lsort -integer -unique $ends] 0
}

set west_channel [list [expr {$west_outer + $macro_width}] $west_inner]
set east_channel [list [expr {$east_inner + $macro_width}] $east_outer]

bridge $power_net $ground_net \
    [stripe_end $power_net $west_outer [expr {$west_outer + $macro_width}] east] \
    [strap_between $power_net {*}$west_channel]
bridge $ground_net $power_net \
    [stripe_end $ground_net $west_inner [expr {$west_inner + $macro_width}] west] \
    [strap_between $ground_net {*}$west_channel]
bridge $power_net $ground_net \
    [stripe_end $power_net $east_inner [expr {$east_inner + $macro_width}] east] \
    [strap_between $power_net {*}$east_channel]
bridge $ground_net $power_net \
    [stripe_end $ground_net $east_outer [expr {$east_outer + $macro_width}] west] \
    [strap_between $ground_net {*}$east_channel]

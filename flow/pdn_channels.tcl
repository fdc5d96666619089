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

# ----------------------------------------------------------------------------
# Logic mesh
# ----------------------------------------------------------------------------

# Between bump columns, only the M1 and M2 rails join the strap pairs over the
# logic. M8 dashes are therefore laid there, each from one strap of its net to
# the next, so that a dash covers exactly one strap of the other net. Rows of
# the same net alternate between odd and even strap intervals. A rail of the
# other net under a dash loses its stack at the covered strap only, and a dash
# that would take the last stack of a rail is left out.
set mesh_rows         12
set mesh_clearance    0.08
set mesh_keepout      1.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set dash_width [dbu $strap_width]
set half_strap [dbu [expr {$strap_width / 2.0}]]
set row_step [dbu $row_height]
set clearance [dbu $mesh_clearance]

# Crossing via of the macro grid
set cross_via ""
foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] ne $strap_layer_h} continue
    set box [$via getBBox]
    if {[$box getDX] >= $dash_width - [dbu 0.1] && [$box getDY] >= $dash_width - [dbu 0.1]} {
        set cross_via $via
        break
    }
}
if {$cross_via eq ""} { flow_error "no $strap_layer_h to $strap_layer_v crossing via" }

# Keep-out boxes
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set grow [dbu $macro_halo]
    lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach net_name [list $power_net $ground_net] {
    foreach sbox [stripes_of $net_name $strap_layer_h] {
        if {[$sbox getDX] < [dbu 2.0]} continue
        set grow [dbu $mesh_keepout]
        lappend keepouts [list [expr {[$sbox xMin] - $grow}] [expr {[$sbox yMin] - $grow}] \
            [expr {[$sbox xMax] + $grow}] [expr {[$sbox yMax] + $grow}]]
    }
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { return 1 }
    }
    return 0
}

# Rail stacks by strap and rail
proc collect_stacks {net_name} {
    set straps [strap_centres $net_name]
    set stacks [dict create]
    set rails [dict create]
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} { set via [$sbox getTechVia] }
                set bottom [[$via getBottomLayer] getName]
                if {$bottom eq "M1"} continue
                if {$bottom ni {M2 M3 M4 M5 M6 M7 M8}} continue
            } else {
                set layer [[$sbox getTechLayer] getName]
                if {$layer eq "M2" && [$sbox getDY] < [dbu 0.05]} {
                    dict lappend rails [$sbox yCenter] [list [$sbox xMin] [$sbox xMax]]
                    continue
                }
                if {$layer ni {M3 M4 M5 M6 M7 M8}} continue
                if {[$sbox getDY] > [dbu 0.2] || [$sbox getDX] > [dbu 2.0]} continue
            }
            set x [$sbox xCenter]
            foreach centre $straps {
                if {abs($x - $centre) <= [dbu 0.6]} {
                    dict lappend stacks [list $centre [$sbox yCenter]] $sbox
                    if {[$sbox isVia] && $bottom eq "M2"} { dict lappend ::stack_rows($net_name) [$sbox yCenter] $centre }
                    break
                }
            }
        }
    }
    set ::rails($net_name) $rails
    return $stacks
}

# Rail segment that holds a point, as its y and start
proc rail_of {net_name x y} {
    if {![dict exists $::rails($net_name) $y]} { return "" }
    foreach span [dict get $::rails($net_name) $y] {
        lassign $span x0 x1
        if {$x >= $x0 && $x <= $x1} { return [list $y $x0] }
    }
    return ""
}

proc collect_all {} {
    global stack_rows stack_shapes kept
    array unset stack_rows
    foreach net_name [list $::power_net $::ground_net] {
        set stack_shapes($net_name) [collect_stacks $net_name]
        set kept($net_name) [dict create]
        dict for {y centres} $stack_rows($net_name) {
            foreach centre $centres {
                dict lappend kept($net_name) [rail_of $net_name $centre $y] $centre
            }
        }
    }
}
collect_all

# Rail stacks in the macro halos
# The grid leaves out every stack within a macro halo. Rails that pass below
# a macro or through the gap between two macros then run for over 40 um on
# M1 and M2 alone. A stack is copied onto each such crossing that lies clear
# of the macros, of the pin faces and of the other net's M8.
set faces {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [dbu 0.1]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {[$inst getOrient] in {R0 MX}} {
        lappend faces [list [expr {[$box xMin] - [dbu $macro_halo]}] [$box yMin] \
            [expr {[$box xMin] + [dbu $pin_escape_depth]}] [$box yMax]]
    } else {
        lappend faces [list [expr {[$box xMax] - [dbu $pin_escape_depth]}] [$box yMin] \
            [expr {[$box xMax] + [dbu $macro_halo]}] [$box yMax]]
    }
}

set added 0
foreach net_name [list $power_net $ground_net] {
    set other_net [expr {$net_name eq $power_net ? $ground_net : $power_net}]
    set blocked {}
    foreach sbox [stripes_of $other_net $strap_layer_h] {
        lappend blocked [list [expr {[$sbox xMin] - $clearance}] [expr {[$sbox yMin] - $clearance}] \
            [expr {[$sbox xMax] + $clearance}] [expr {[$sbox yMax] + $clearance}]]
    }
    set templates [dict create]
    dict for {key shapes} $stack_shapes($net_name) {
        lassign $key x y
        if {[llength $shapes] >= 10 && ![dict exists $templates $x]} { dict set templates $x [list $y $shapes] }
    }
    dict for {y spans} $rails($net_name) {
        foreach span $spans {
            lassign $span x0 x1
            set rail [list $y $x0]
            set present [expr {[dict exists $kept($net_name) $rail] ? [dict get $kept($net_name) $rail] : {}}]
            dict for {centre template} $templates {
                if {$centre - $half_strap < $x0 || $centre + $half_strap > $x1} continue
                if {$centre in $present} continue
                set pad [list [expr {$centre - $half_strap}] [expr {$y - [dbu 0.1]}] \
                    [expr {$centre + $half_strap}] [expr {$y + [dbu 0.1]}]]
                if {[overlaps $pad $macro_boxes] || [overlaps $pad $faces] || [overlaps $pad $blocked]} continue
                lassign $template from shapes
                set shift [expr {$y - $from}]
                foreach sbox $shapes {
                    if {[$sbox isVia]} {
                        set via [$sbox getBlockVia]
                        if {$via eq "NULL"} { set via [$sbox getTechVia] }
                        odb::dbSBox_create [$sbox getSWire] $via [$sbox xCenter] [expr {[$sbox yCenter] + $shift}] \
                            [$sbox getWireShapeType]
                    } else {
                        odb::dbSBox_create [$sbox getSWire] [$sbox getTechLayer] [$sbox xMin] \
                            [expr {[$sbox yMin] + $shift}] [$sbox xMax] [expr {[$sbox yMax] + $shift}] \
                            [$sbox getWireShapeType]
                    }
                }
                puts [format "pdn: %s rail stack added at x %.3f, y %.3f" $net_name [microns $centre] [microns $y]]
                incr added
            }
        }
    }
}
puts "pdn: $added rail stacks added in the macro halos"
collect_all

# Dashes
set dashes 0
set skipped 0
set cleared 0
set nets [list $power_net $ground_net]
set top_row [expr {([$core yMax] - [$core yMin]) / $row_step}]
for {set row 0} {$row * $mesh_rows < $top_row} {incr row} {
    set net_name [lindex $nets [expr {$row % 2}]]
    set other_net [lindex $nets [expr {1 - $row % 2}]]
    set parity [expr {($row / 2) % 2}]
    set y0 [expr {[$core yMin] + $row * $mesh_rows * $row_step + $row_step / 2}]
    set y1 [expr {$y0 + $dash_width}]
    if {$y1 > [$core yMax]} break
    set own [strap_centres $net_name]
    set others [strap_centres $other_net]
    set swire [lindex [[$block findNet $net_name] getSWires] 0]

    for {set i $parity} {$i + 1 < [llength $own]} {incr i 2} {
        set from [lindex $own $i]
        set to [lindex $own [expr {$i + 1}]]
        set box [list [expr {$from - $half_strap}] $y0 [expr {$to + $half_strap}] $y1]
        if {[overlaps $box $keepouts]} continue

        # Other-net stacks under the dash
        set doomed {}
        set losses {}
        foreach centre $others {
            if {$centre <= $from || $centre >= $to} continue
            dict for {key shapes} $stack_shapes($other_net) {
                lassign $key x y
                if {$x != $centre} continue
                if {$y + [dbu 0.04] + $clearance <= $y0 || $y - [dbu 0.04] - $clearance >= $y1} continue
                lappend doomed $key
                set rail [rail_of $other_net $x $y]
                if {$rail ne "" && [dict exists $kept($other_net) $rail]} { lappend losses [list $rail $x] }
            }
        }

        # The rail must keep a stack on either side, so no rail end is left bare
        set allowed 1
        foreach loss $losses {
            lassign $loss rail x
            set west 0
            set east 0
            foreach centre [dict get $kept($other_net) $rail] {
                if {$centre < $x} { set west 1 }
                if {$centre > $x} { set east 1 }
            }
            if {!($west && $east)} { set allowed 0 }
        }
        if {!$allowed} {
            incr skipped
            continue
        }

        foreach key $doomed {
            foreach sbox [dict get $stack_shapes($other_net) $key] {
                odb::dbSBox_destroy $sbox
                incr cleared
            }
            dict unset stack_shapes($other_net) $key
        }
        foreach loss $losses {
            lassign $loss rail x
            set centres [dict get $kept($other_net) $rail]
            dict set kept($other_net) $rail [lsearch -all -inline -not -exact $centres $x]
        }

        # Own stack tops give way to the crossing vias
        foreach centre [list $from $to] {
            dict for {key shapes} $stack_shapes($net_name) {
                lassign $key x y
                if {$x != $centre || $y < $y0 - [dbu 0.05] || $y > $y1 + [dbu 0.05]} continue
                set left {}
                foreach sbox $shapes {
                    set top 0
                    if {[$sbox isVia]} {
                        set via [$sbox getBlockVia]
                        if {$via eq "NULL"} { set via [$sbox getTechVia] }
                        set top [expr {[[$via getBottomLayer] getName] eq $strap_layer_h}]
                    } elseif {[[$sbox getTechLayer] getName] eq $strap_layer_h} {
                        set top 1
                    }
                    if {$top} { odb::dbSBox_destroy $sbox } else { lappend left $sbox }
                }
                dict set stack_shapes($net_name) $key $left
            }
            odb::dbSBox_create $swire $cross_via $centre [expr {($y0 + $y1) / 2}] STRIPE
        }
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $strap_layer_h] {*}$box STRIPE
        incr dashes
    }
}
puts "pdn: $dashes M8 dashes over the logic, $skipped left out, $cleared stack shapes cleared"

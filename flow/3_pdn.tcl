# ============================================================================
# 3_pdn.tcl
# Power grid of rails, M9 pairs and SRAM stacks
# ============================================================================

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

load_stage 2_scan
set block [ord::get_db_block]
set db [ord::get_db]
connect_supplies

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Each M9 pair (power, then ground) repeats at about the strap pitch and is
# placed so that a pair lands in the middle of both SRAM channels, whose rails
# would otherwise have no strap of one net.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set macro_w [microns [[$db findMaster $sram_master] getWidth]]
set west_channel [expr {$core_x0 + $macro_w + $channel_width / 2.0}]
set east_channel [expr {$core_x1 - $macro_w - $channel_width / 2.0}]
set pairs [expr {$pdn_pairs > 0 ? $pdn_pairs : max(1, round(($east_channel - $west_channel) / $strap_pitch))}]
set pair_pitch [expr {($east_channel - $west_channel) / $pairs}]
set pair_offset [expr {fmod($west_channel - ($pair_gap + $strap_width) / 2.0 - $core_x0, $pair_pitch)}]
puts [format "pdn: M9 pairs every %.3f um from %.3f um" $pair_pitch [expr {$core_x0 + $pair_offset}]]

set_voltage_domain -name CORE -power $power_net -ground $ground_net

define_pdn_grid -name core_grid -voltage_domains CORE -pins [list $strap_layer_v] -starts_with POWER
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer_v -width $strap_width -spacing $pair_gap \
    -pitch $pair_pitch -offset $pair_offset -extend_to_boundary
foreach strap $extra_straps {
    lassign $strap net_name x
    add_pdn_stripe -grid core_grid -layer $strap_layer_v -width $strap_width -nets [list $net_name] \
        -pitch [expr {$core_x1 - $core_x0}] -offset [expr {$x - $core_x0}] -number_of_straps 1 \
        -extend_to_boundary
}

# Cuts above M6 need a wider pitch than the via rules give. A stack from a
# rail to a 1 um M9 strap would leave 0.94 um M7 pads, over the 0.64 um
# largest horizontal width of M7, so the stacks take at most four columns.
set stack_columns 4
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers [list M2 $strap_layer_v] -cut_pitch $upper_cut_pitch -max_columns $stack_columns

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Over the SRAMs, where no rails lie, the M8 straps are as wide as the M9
# straps and stand at their pitch.
define_pdn_grid -name sram_grid -macro -cells [list $sram_master] -voltage_domains CORE \
    -halo [lrepeat 4 $sram_grid_halo]
add_pdn_stripe -grid sram_grid -layer $strap_layer_h -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid sram_grid -layers [list M4 $strap_layer_v] -cut_pitch $upper_cut_pitch -max_columns $stack_columns
add_pdn_connect -grid sram_grid -layers [list $strap_layer_h $strap_layer_v] -cut_pitch $upper_cut_pitch

pdngen -failed_via_report $build_dir/reports/3_pdn_failed_vias.rpt

# ----------------------------------------------------------------------------
# Mesh over the rows
# ----------------------------------------------------------------------------

# The grid builder takes M8 straps in the core grid for the layer that the
# rails must reach, so the mesh is drawn here. Each M8 strap is centred on a
# rail of its own net and leaves the stack pads on the two rails beside it
# clear, so no rail loses its stacks to a strap of the other net. A strap
# joins every M9 strap of its net that it crosses, and stops short of the
# SRAMs, whose own grid has M8 straps.
set tech [$db getTech]
set mesh_layer [$tech findLayer $strap_layer_h]
set mesh_pitch [expr {2 * $row_height * $mesh_pitch_rails}]
set mesh_first [expr {[microns [$core yMin]] + $row_height * $mesh_first_rail}]
set mesh_gap [expr {$row_height * $mesh_pair_rows}]
set mesh_keepout [expr {$macro_halo + 0.5}]

set params [odb::dbViaParams]
$params setCutLayer [$tech findLayer V8]
$params setBottomLayer $mesh_layer
$params setTopLayer [$tech findLayer $strap_layer_v]
$params setXCutSize [dbu 0.04]
$params setYCutSize [dbu 0.04]
$params setXCutSpacing [dbu [expr {$upper_cut_pitch - 0.04}]]
$params setYCutSpacing [dbu [expr {$upper_cut_pitch - 0.04}]]
$params setNumCutRows [expr {int(($mesh_width - 0.04) / $upper_cut_pitch) + 1}]
$params setNumCutCols [expr {int(($strap_width - 0.04) / $upper_cut_pitch) + 1}]
$params setYTopEnclosure [dbu 0.02]
set mesh_via [odb::dbVia_create $block mesh_via8_9]
$mesh_via setViaGenerateRule [$tech findViaGenerateRule M9_M8]
$mesh_via setViaParams $params

set blocked [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    list [expr {$x0 - $mesh_keepout}] [expr {$y0 - $mesh_keepout}] \
         [expr {$x1 + $mesh_keepout}] [expr {$y1 + $mesh_keepout}]
}]

set core_y1 [microns [$core yMax]]
set mesh_straps 0
set mesh_vias 0
set stack_tops 0
set tops {}
foreach net_name [list $power_net $ground_net] offset [list 0 $mesh_gap] {
    set net [$block findNet $net_name]
    set centres {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $strap_layer_v} continue
            lappend centres [microns [$sbox xCenter]]
        }
    }
    set centres [lsort -real -unique $centres]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            if {[[$via getBottomLayer] getName] ne $strap_layer_h} continue
            set key [format "%.3f %.3f" [microns [$sbox xCenter]] [microns [$sbox yCenter]]]
            set found [expr {[dict exists $tops $net_name $key] ? [dict get $tops $net_name $key] : {}}]
            dict set tops $net_name $key [linsert $found end $sbox]
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]

    for {set y [expr {$mesh_first + $offset}]} {$y + $mesh_width / 2 < $core_y1} {set y [expr {$y + $mesh_pitch}]} {
        set y0 [expr {$y - $mesh_width / 2}]
        set y1 [expr {$y + $mesh_width / 2}]

        # Spans between the SRAMs in this row
        set cuts {}
        foreach box $blocked {
            lassign $box bx0 by0 bx1 by1
            if {$by1 > $y0 && $by0 < $y1} { lappend cuts [list $bx0 $bx1] }
        }
        set spans {}
        set from -1e9
        foreach cut [lsort -real -index 0 $cuts] {
            lappend spans [list $from [lindex $cut 0]]
            set from [expr {max($from, [lindex $cut 1])}]
        }
        lappend spans [list $from 1e9]

        foreach span $spans {
            lassign $span sx0 sx1
            set crossed [lmap x $centres {
                if {$x - $strap_width / 2 < $sx0 || $x + $strap_width / 2 > $sx1} continue
                set x
            }]
            # An extra strap joins a mesh strap only between two straps of
            # the pairs, so that no mesh strap reaches past a channel's pair
            # over the other net's bridges
            set regular [lmap x $crossed { expr {[extra_strap $x] eq "" ? $x : [continue]} }]
            if {![llength $regular]} continue
            set crossed [lmap x $crossed {
                if {$x < [lindex $regular 0] || $x > [lindex $regular end]} continue
                set x
            }]
            set x0 [expr {[lindex $crossed 0] - $strap_width / 2}]
            set x1 [expr {[lindex $crossed end] + $strap_width / 2}]
            odb::dbSBox_create $swire $mesh_layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
            incr mesh_straps

            # The rail stack's top via beneath the strap gives way to the crossing via
            foreach x $crossed {
                set key [format "%.3f %.3f" $x $y]
                if {[dict exists $tops $net_name $key]} {
                    foreach sbox [dict get $tops $net_name $key] {
                        odb::dbSBox_destroy $sbox
                        incr stack_tops
                    }
                    dict unset tops $net_name $key
                }
                odb::dbSBox_create $swire $mesh_via [dbu $x] [dbu $y] STRIPE
                incr mesh_vias
            }
        }
    }
}
puts "pdn: mesh of $mesh_straps M8 straps and $mesh_vias crossing vias, $stack_tops stack tops replaced"

# ----------------------------------------------------------------------------
# Channel bridges
# ----------------------------------------------------------------------------

# A channel between two macro columns holds one M9 strap of each net, which
# the mesh cannot join to any other. Each M8 strap of the SRAM grid on the
# side of the channel strap of its net is drawn on to it, without crossing
# the strap of the other net, whose rails stack there. It stops short of the
# strap and goes on as a mesh strap piece centred on the nearest rail of its
# net, with the crossing via, so that no rail stack pad meets a wide edge.
set mesh_shapes {}
foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            if {[[$sbox getTechLayer] getName] ne $strap_layer_h} continue
            lappend mesh_shapes [list $net_name [microns [$sbox xMin]] [microns [$sbox yMin]] \
                [microns [$sbox xMax]] [microns [$sbox yMax]] $swire]
        }
    }
}

set macro_columns [lsort -unique -real -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [is_cur_macro $inst]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    list $x0 $x1
}]]
set rail_pitch [expr {2 * $row_height}]
set bridges 0
foreach {west east} [list [lindex $macro_columns 0] [lindex $macro_columns 1] \
                          [lindex $macro_columns 2] [lindex $macro_columns 3]] {
    set channel_x0 [lindex $west 1]
    set channel_x1 [lindex $east 0]
    set straps {}
    foreach net_name [list $power_net $ground_net] {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $strap_layer_v} continue
                set x [microns [$sbox xCenter]]
                if {[extra_strap $x] ne ""} continue
                if {$x > $channel_x0 && $x < $channel_x1} { dict set straps $net_name $x }
            }
        }
    }
    if {[dict size $straps] != 2} { flow_error "channel at x $channel_x0 to $channel_x1 lacks a strap pair" }

    foreach net_name [list $power_net $ground_net] other [list $ground_net $power_net] {
        set strap_x [dict get $straps $net_name]
        set from_west [expr {$strap_x < [dict get $straps $other]}]
        set column [expr {$from_west ? $west : $east}]
        set rail_first [expr {[microns [$core yMin]] + ($net_name eq $power_net ? $row_height : 0)}]
        set net [$block findNet $net_name]
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $mesh_shapes {
            lassign $shape net x0 y0 x1 y1
            if {$net ne $net_name || abs(($y1 - $y0) - $strap_width) > 0.001} continue
            # A strap may reach past the column by up to a strap width, to an
            # M9 strap that overhangs the macro's edge
            if {$x0 < [lindex $column 0] - $strap_width || $x1 > [lindex $column 1] + $strap_width} continue
            set near [expr {$strap_x + ($from_west ? -1 : 1) * ($strap_width / 2 + $bridge_gap)}]
            set far [expr {$strap_x + ($from_west ? 1 : -1) * $strap_width / 2}]
            set inside [expr {$near + ($from_west ? -1 : 1) * $bridge_overlap}]
            if {$from_west} {
                set ext_x0 [expr {$x1 - $strap_width / 2}]
                set ext_x1 $near
                set stub_x0 $inside
                set stub_x1 $far
            } else {
                set ext_x0 $near
                set ext_x1 [expr {$x0 + $strap_width / 2}]
                set stub_x0 $far
                set stub_x1 $inside
            }
            odb::dbSBox_create $swire $mesh_layer [dbu $ext_x0] [dbu $y0] [dbu $ext_x1] [dbu $y1] STRIPE

            set centre [expr {($y0 + $y1) / 2}]
            set rail [expr {$rail_first + round(($centre - $rail_first) / $rail_pitch) * $rail_pitch}]
            set key [format "%.3f %.3f" $strap_x $rail]
            if {[dict exists $tops $net_name $key]} {
                foreach sbox [dict get $tops $net_name $key] { odb::dbSBox_destroy $sbox }
                dict unset tops $net_name $key
            }
            odb::dbSBox_create $swire $mesh_layer [dbu $stub_x0] [dbu [expr {$rail - $mesh_width / 2}]] \
                [dbu $stub_x1] [dbu [expr {$rail + $mesh_width / 2}]] STRIPE
            odb::dbSBox_create $swire $mesh_via [dbu $strap_x] [dbu $rail] STRIPE
            incr bridges
        }
    }
}
puts "pdn: $bridges SRAM straps bridged to the channel straps"

# An extra strap in a channel lies under the bridges of the other net, so
# its stacks on the rails beneath a bridge are taken out from M2 up, as are
# those outside its stack window where it has one.
set other_shapes {}
foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $strap_layer_h} continue
            if {[microns [$sbox getDY]] < $strap_width - 0.001} continue
            dict lappend other_shapes $net_name [list [microns [$sbox xMin]] [microns [$sbox yMin]] \
                [microns [$sbox xMax]] [microns [$sbox yMax]]]
        }
    }
}
set extra_removed 0
foreach strap $extra_straps {
    lassign $strap net_name strap_x stack_y0 stack_y1
    set other [expr {$net_name eq $power_net ? $ground_net : $power_net}]
    set near {}
    foreach box [expr {[dict exists $other_shapes $other] ? [dict get $other_shapes $other] : {}}] {
        lassign $box x0 y0 x1 y1
        if {$x1 < $strap_x - $strap_width || $x0 > $strap_x + $strap_width} continue
        lappend near $box
    }
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {abs([microns [$sbox xCenter]] - $strap_x) > $strap_width / 2} continue
            if {[microns [$sbox getDY]] > 0.2} continue
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                if {[[$via getBottomLayer] getName] eq "M1"} continue
            } elseif {[[$sbox getTechLayer] getName] in {M1 M2}} {
                continue
            }
            set y [microns [$sbox yCenter]]
            if {$stack_y0 ne "" && ($y < $stack_y0 || $y > $stack_y1)} {
                odb::dbSBox_destroy $sbox
                incr extra_removed
                continue
            }
            foreach box $near {
                lassign $box x0 y0 x1 y1
                if {$y > $y0 - 0.3 && $y < $y1 + 0.3} {
                    odb::dbSBox_destroy $sbox
                    incr extra_removed
                    break
                }
            }
        }
    }
}
if {[llength $extra_straps]} {
    puts "pdn: [llength $extra_straps] extra straps, $extra_removed of their stack shapes removed"
}

# ----------------------------------------------------------------------------
# Crossing bands
# ----------------------------------------------------------------------------

# The selected read data of each bank, the current block words and the results
# cross the macro columns on M6. Stacks from the SRAM supply pins would take
# up to half of the M6 tracks there, so inside these bands only one stripe
# pair in band_keep keeps them. No part of a macro is then far from a via.
set bands [crossing_bands]
foreach band $bands {
    lassign $band x0 y0 x1 y1
    puts [format "pdn: crossing band x %.2f to %.2f, y %.2f to %.2f" $x0 $x1 $y0 $y1]
}

# ----------------------------------------------------------------------------
# Pin faces
# ----------------------------------------------------------------------------

# Straps that lie over a pin edge (at 0.1 to 1.2 um from it on four of the
# five columns) put a stack on every supply pin along the whole edge. Their
# M5 to M7 pads left the routing cells there 3 or 4 of 6 M6 tracks, where
# the 512 signal pins of the macro come up from M4.
set faces {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    if {[$inst getOrient] in {R0 MX}} {
        lappend faces [list $x0 $y0 [expr {$x0 + $pin_escape_depth}] $y1]
    } else {
        lappend faces [list [expr {$x1 - $pin_escape_depth}] $y0 $x1 $y1]
    }
}

# ----------------------------------------------------------------------------
# Stack removal
# ----------------------------------------------------------------------------

# Stack parts are the vias from M4 up and the small pads on M5 to M8. The M8
# straps and their crossings with M9 are wider and stay.
set macro_boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    box_of $inst
}]
proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
    }
    return ""
}

set removed 0
set face_removed 0
foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                set layer [[$via getBottomLayer] getName]
                if {$layer ni {M4 M5 M6 M7 M8}} continue
            } else {
                set layer [[$sbox getTechLayer] getName]
                if {$layer ni {M5 M6 M7 M8}} continue
            }
            if {[microns [$sbox getDY]] > 0.2} continue
            set x [microns [$sbox xCenter]]
            set y [microns [$sbox yCenter]]
            set macro [inside $x $y $macro_boxes]
            if {$macro eq ""} continue
            if {[inside $x $y $faces] ne ""} {
                odb::dbSBox_destroy $sbox
                incr face_removed
                continue
            }
            if {[inside $x $y $bands] eq ""} continue
            if {int(($y - [lindex $macro 1]) / $stripe_period) % $band_keep == 0} continue
            odb::dbSBox_destroy $sbox
            incr removed
        }
    }
}
puts "pdn: $removed SRAM stack shapes removed from crossing bands, $face_removed from pin faces"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each SRAM must keep stacks on both supplies.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    foreach net_name [list $power_net $ground_net] {
        set stacks 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                if {[[$via getBottomLayer] getName] ne "M4"} continue
                set x [microns [$sbox xCenter]]
                set y [microns [$sbox yCenter]]
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { incr stacks }
            }
        }
        if {$stacks == 0} { flow_error "macro [$inst getName] has no $net_name stack" }
    }
}

foreach net_name [list $power_net $ground_net] {
    check_power_grid -net $net_name
}

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            incr unconnected
        }
    }
}
if {$unconnected} { flow_error "$unconnected supply pins unconnected" }

save_stage 3_pdn

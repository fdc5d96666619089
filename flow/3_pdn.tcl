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
set pair_gap 2.4
set pairs [expr {max(1, round(($east_channel - $west_channel) / $strap_pitch))}]
set pair_pitch [expr {($east_channel - $west_channel) / $pairs}]
set pair_offset [expr {fmod($west_channel - ($pair_gap + $strap_width) / 2.0 - $core_x0, $pair_pitch)}]
puts [format "pdn: M9 pairs every %.3f um from %.3f um" $pair_pitch [expr {$core_x0 + $pair_offset}]]

set_voltage_domain -name CORE -power $power_net -ground $ground_net

define_pdn_grid -name core_grid -voltage_domains CORE -pins [list $strap_layer_v] -starts_with POWER
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer_v -width $strap_width -spacing $pair_gap \
    -pitch $pair_pitch -offset $pair_offset -extend_to_boundary

# Cuts above M6 need a wider pitch than the via rules give. A stack from a
# rail to a 1 um M9 strap would leave 0.94 um M7 pads, over the 0.64 um
# largest horizontal width of M7, so the stacks take at most four columns.
set stack_columns 4
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers [list M2 $strap_layer_v] -cut_pitch $upper_cut_pitch -max_columns $stack_columns

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# M8 straps lie over the SRAM columns only. Over the rows, an M8 strap of one
# net sits on the rails of the other, which then cannot reach M9.
define_pdn_grid -name sram_grid -macro -cells [list $sram_master] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram_grid -layer $strap_layer_h -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid sram_grid -layers [list M4 $strap_layer_v] -cut_pitch $upper_cut_pitch -max_columns $stack_columns
add_pdn_connect -grid sram_grid -layers [list $strap_layer_h $strap_layer_v] -cut_pitch $upper_cut_pitch

pdngen

# ----------------------------------------------------------------------------
# Crossing bands
# ----------------------------------------------------------------------------

# The selected read data of each bank, the current block words and the results
# cross the macro columns on M6. Stacks from the SRAM supply pins would take
# up to half of the M6 tracks there, so inside these bands only one stripe
# pair in band_keep keeps them. No part of a macro is then far from a via.
proc pin_span {pattern} {
    set low 1e9
    set high -1e9
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp "^${pattern}" [$bterm getName]]} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set low [expr {min($low, [microns [$box yMin]])}]
            set high [expr {max($high, [microns [$box yMax]])}]
        }
    }
    list $low $high
}

set cur_x1 -1e9
set cur_y0 1e9
set cur_y1 -1e9
set inner_west {}
set inner_east {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    if {[is_cur_macro $inst]} {
        set cur_x1 [expr {max($cur_x1, $x1)}]
        set cur_y0 [expr {min($cur_y0, $y0)}]
        set cur_y1 [expr {max($cur_y1, $y1)}]
    } elseif {$x0 > $core_x0 + 1 && $x1 < ($core_x0 + $core_x1) / 2} {
        set inner_west [list $x0 $x1]
    } elseif {$x1 < $core_x1 - 1 && $x0 > ($core_x0 + $core_x1) / 2} {
        set inner_east [list $x0 $x1]
    }
}

set m6_pitch [microns [[[$db getTech] findLayer M6] getPitch]]
set read_band [expr {256 * $m6_pitch / $band_use}]
lassign [pin_span cur_] cur_low cur_high
lassign [pin_span res_] res_low res_high

set bands [list \
    [list $core_x0 $cur_low $cur_x1 $cur_high] \
    [list [lindex $inner_east 0] $res_low $core_x1 $res_high]]
foreach columns [list $inner_west $inner_east] {
    lassign $columns x0 x1
    lappend bands [list $x0 $cur_y1 $x1 [expr {$cur_y1 + $read_band}]]
    lappend bands [list $x0 [expr {$cur_y0 - $read_band}] $x1 $cur_y0]
}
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

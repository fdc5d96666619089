# ============================================================================
# 1_floorplan.tcl
# Outline, macro columns, keep-outs, taps and pins
# ============================================================================

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

load_libraries
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Areas from the netlist
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [$db findMaster $twin]
        set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Taps: an end cap at each end of the three row pieces that cross the macro
# columns, and one tap every two tap distances along the rest of each row,
# since alternate rows are staggered. The density depends on the width, so the
# outline is solved three times.
set tap_master_obj [$db findMaster $tap_master]
set tap_width [microns [$tap_master_obj getWidth]]
set tap_area [expr {$tap_width * $row_height}]
set sram [$db findMaster $sram_master]
set needed [expr {$cell_area + $macro_area}]
set core_w [expr {sqrt($needed / $target_util * $core_aspect)}]

# Core is width:height = core_aspect, and the die adds the margin.
foreach pass {1 2 3} {
    set open_row [expr {$core_w - 4 * [microns [$sram getWidth]] - 2 * $channel_width}]
    set tap_density [expr {(6 + $open_row / (2 * $tap_distance)) * $tap_width / $core_w}]
    set core_area [expr {$needed / ($target_util - $tap_density)}]
    set rows  [expr {int(round(sqrt($core_area / $core_aspect) / $row_height))}]
    set core_h [expr {$rows * $row_height}]
    set sites [expr {int(round($core_aspect * $core_h / $site_width))}]
    set core_w [expr {$sites * $site_width}]
}

# A grade that must drop into another layout's place keeps that core
if {$core_sites > 0} {
    set sites  $core_sites
    set rows   $core_rows
    set core_w [expr {$sites * $site_width}]
    set core_h [expr {$rows * $row_height}]
}
set die_w [expr {$core_w + 2.0 * $core_margin}]
set die_h [expr {$core_h + 2.0 * $core_margin}]

puts [format "floorplan: cells %.1f um2 (scan flops), macros %.1f um2 (%d), taps about %.1f%%" \
    $cell_area $macro_area [llength $macros] [expr {100.0 * $tap_density}]]
puts [format "floorplan: core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um" \
    $core_w $core_h $rows $sites $die_w $die_h]

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]] \
    -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------

proc match_index {name patterns} {
    foreach pattern $patterns {
        set found [regexp -inline $pattern $name]
        if {[llength $found]} { return [lrange $found 1 end] }
    }
    return {}
}

set window {}
set cur {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $sram_master} {
        flow_error "macro [$inst getName] is not a $sram_master"
    }
    set index [match_index [$inst getName] $window_patterns]
    if {[llength $index] == 4} {
        dict set window $index $inst
        continue
    }
    set index [match_index [$inst getName] $cur_patterns]
    if {[llength $index] == 1} {
        dict set cur $index $inst
        continue
    }
    flow_error "macro [$inst getName] matches no window or current-block pattern"
}
if {[dict size $window] != 16 || [dict size $cur] != 2} {
    flow_error "found [dict size $window] window and [dict size $cur] current-block macros, expected 16 and 2"
}

set macro_w [microns [$sram getWidth]]
set macro_h [microns [$sram getHeight]]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_w}]
set core_y1 [expr {$core_margin + $core_h}]

# Rows counted from the bottom: 0 and 1 hold bank 1, 2 and 3 bank 0.
set stack_h [expr {4 * $macro_h + 2 * $stack_gap + $bank_gap}]
set stack_y0 [expr {$core_y0 + ($core_h - $stack_h) / 2.0}]
set row_y [list \
    $stack_y0 \
    [expr {$stack_y0 + $macro_h + $stack_gap}] \
    [expr {$stack_y0 + 2 * $macro_h + $stack_gap + $bank_gap}] \
    [expr {$stack_y0 + 3 * $macro_h + 2 * $stack_gap + $bank_gap}]]

# Outer columns hold reference 0 and inner columns reference 1, with the
# pins of both facing their channel.
set column_x [dict create \
    0,0 $core_x0 \
    0,1 [expr {$core_x0 + $macro_w + $channel_width}] \
    1,1 [expr {$core_x1 - 2 * $macro_w - $channel_width}] \
    1,0 [expr {$core_x1 - $macro_w}]]
set column_orient [dict create 0,0 MY 0,1 R0 1,1 MY 1,0 R0]

dict for {index inst} $window {
    lassign $index ref set bank half
    set row [expr {(1 - $bank) * 2 + (1 - $set)}]
    set x [dict get $column_x $half,$ref]
    set y [lindex $row_y $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [dict get $column_orient $half,$ref]
}

set cur_x [expr {[dict get $column_x 0,1] + $macro_w + $cur_west_gap}]
set mid_y [expr {$core_y0 + $core_h / 2.0}]
dict for {index inst} $cur {
    if {$index == 0} {
        set y [expr {$mid_y + $cur_gap / 2.0}]
    } else {
        set y [expr {$mid_y - $cur_gap / 2.0 - $macro_h}]
    }
    place_macro -macro_name [$inst getName] -location [list $cur_x $y] -orientation MY
}

foreach inst $macros { $inst setPlacementStatus FIRM }
check_macros

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A hard blockage fills every gap between two macros, or between a macro and
# the core edge, that is narrower than the short-row limit, since rows there
# would get no tap.
set keepouts {}
set edge_strips {}
foreach a $macros {
    lassign [box_of $a] ax0 ay0 ax1 ay1
    foreach b $macros {
        if {$a eq $b} continue
        lassign [box_of $b] bx0 by0 bx1 by1
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$overlap_x > 0 && $by0 >= $ay1 && $by0 - $ay1 < $short_row_limit} {
            lappend keepouts [list [expr {max($ax0, $bx0) - $macro_halo}] $ay1 \
                                   [expr {min($ax1, $bx1) + $macro_halo}] $by0]
        }
        if {$overlap_y > 0 && $bx0 >= $ax1 && $bx0 - $ax1 < $short_row_limit} {
            lappend keepouts [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        }
    }
    if {$ax0 > $core_x0 && $ax0 - $core_x0 < $short_row_limit} {
        lappend keepouts [list $core_x0 $ay0 $ax0 $ay1]
    }
    if {$ax1 < $core_x1 && $core_x1 - $ax1 < $short_row_limit} {
        lappend keepouts [list $ax1 $ay0 $core_x1 $ay1]
    }
    if {$ay0 > $core_y0 && $ay0 - $core_y0 < $stack_edge_limit} {
        lappend keepouts [list $ax0 $core_y0 $ax1 $ay0]
        lappend edge_strips [list $ax0 $core_y0 $ax1 $ay0]
    }
    if {$ay1 < $core_y1 && $core_y1 - $ay1 < $stack_edge_limit} {
        lappend keepouts [list $ax0 $ay1 $ax1 $core_y1]
        lappend edge_strips [list $ax0 $ay1 $ax1 $core_y1]
    }
}
foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $core_x0)}]
    set x1 [expr {min($x1, $core_x1)}]
    if {$x1 - $x0 <= 0 || $y1 - $y0 <= 0} continue
    odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}
puts "floorplan: [llength [$block getBlockages]] keep-outs in macro gaps"

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo \
    -row_min_width  $short_row_limit

# A strip between a macro and the core edge keeps its rows, whose rails join
# the grid across the columns, but no tap or end cap under its keep-out
set strip_taps 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne [$db findMaster $tap_master]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    foreach strip $edge_strips {
        lassign $strip sx0 sy0 sx1 sy1
        if {$x0 >= $sx0 - 1e-6 && $x1 <= $sx1 + 1e-6 && $y0 >= $sy0 - 1e-6 && $y1 <= $sy1 + 1e-6} {
            odb::dbInst_destroy $inst
            incr strip_taps
            break
        }
    }
}
if {[llength $edge_strips]} {
    puts "floorplan: [llength $edge_strips] strips beside the core edge kept out, $strip_taps taps taken from them"
}

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [expr {[$box xMax] - [$box xMin]}]] < $short_row_limit - 1e-6} {
        flow_error "row [$row getName] is shorter than $short_row_limit um"
    }
}

# The engine logic packs against the 1,042 pins of the current-block macros
# and leaves their escapes no room, so a strip in front of those pins takes
# cells at a limited density. It starts past the halo's end caps.
foreach inst [dict values $cur] {
    lassign [box_of $inst] x0 y0 x1 y1
    set from [expr {$x1 + $macro_halo + $tap_width + 2 * $site_width}]
    set strip [odb::dbBlockage_create $block [dbu $from] [dbu $y0] [dbu [expr {$x1 + $pin_face_width}]] [dbu $y1]]
    $strip setMaxDensity $pin_face_max
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spread ports evenly from one end of an edge segment to the other.
proc spread_pins {edge layer from to names} {
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set die [[ord::get_db_block] getDieArea]
    set width [microns [$die xMax]]
    set height [microns [$die yMax]]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            north { set location [list $along $height] }
            south { set location [list $along 0] }
            west  { set location [list 0 $along] }
            east  { set location [list $width $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set we_pitch [microns [[[$db getTech] findLayer $pin_layer_we] getPitch]]

# North: over the centre region, fill words in byte order with the seed and
# the handshakes in the middle.
set centre_x0 [expr {[dict get $column_x 0,1] + $macro_w}]
set centre_x1 [dict get $column_x 1,1]
set centre_w [expr {$centre_x1 - $centre_x0}]
set fill_data [ports_like fill_data]
set north_mid [list {*}[ports_like seed_valid] {*}[ports_like seed_data] {*}[ports_like seed_ready] \
                    {*}[ports_like fill_valid] {*}[ports_like fill_ready]]
set north_cut [list [expr {$centre_x0 + 0.35 * $centre_w}] [expr {$centre_x0 + 0.65 * $centre_w}]]
spread_pins north $pin_layer_ns $centre_x0 [lindex $north_cut 0] [lrange $fill_data 0 127]
spread_pins north $pin_layer_ns {*}$north_cut $north_mid
spread_pins north $pin_layer_ns [lindex $north_cut 1] $centre_x1 [lrange $fill_data 128 end]

# West and east: current block and results across the middle of the columns,
# top to bottom in bit order.
set cur_ports [list {*}[ports_like cur_valid] {*}[ports_like cur_ready] {*}[ports_like cur_data]]
set cur_span [expr {[llength $cur_ports] * $cur_pin_tracks * $we_pitch}]
spread_pins west $pin_layer_we [expr {$mid_y + $cur_span / 2.0}] [expr {$mid_y - $cur_span / 2.0}] $cur_ports

set res_ports [list {*}[ports_like res_valid] {*}[ports_like res_ready] {*}[ports_like res_data]]
set res_span [expr {[llength $res_ports] * $res_pin_tracks * $we_pitch}]
spread_pins east $pin_layer_we [expr {$mid_y + $res_span / 2.0}] [expr {$mid_y - $res_span / 2.0}] $res_ports

# South: scan pairs on the outer stretches in chain order, the ring and its
# clock west of the centre, resets and modes east of it, clk at the centre.
set scan_pairs {}
foreach in [ports_like scan_in] out [ports_like scan_out] { lappend scan_pairs $in $out }
set ring_west [list {*}[ports_like ring_in_valid] {*}[ports_like ring_in_data] {*}[ports_like ring_in_ready] \
                    {*}[ports_like ring_rst_n] {*}[ports_like ring_clk]]
set ring_east [list {*}[ports_like rst_n] {*}[ports_like scan_en] {*}[ports_like scan_mode] \
                    {*}[ports_like scan_ring_in] {*}[ports_like scan_ring_out] \
                    {*}[ports_like ring_out_valid] {*}[ports_like ring_out_data] {*}[ports_like ring_out_ready]]
set half_pairs [expr {[llength $scan_pairs] / 2}]
spread_pins south $pin_layer_ns $edge_keepout [expr {0.38 * $die_w}] [lrange $scan_pairs 0 [expr {$half_pairs - 1}]]
spread_pins south $pin_layer_ns [expr {0.38 * $die_w}] [expr {0.49 * $die_w}] $ring_west
place_pin -pin_name clk -layer $pin_layer_ns -location [list [expr {$die_w / 2.0}] 0] -force_to_die_boundary
spread_pins south $pin_layer_ns [expr {0.51 * $die_w}] [expr {0.62 * $die_w}] $ring_east
spread_pins south $pin_layer_ns [expr {0.62 * $die_w}] [expr {$die_w - $edge_keepout}] [lrange $scan_pairs $half_pairs end]

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        flow_error "port [$bterm getName] has no place on an edge"
    }
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Revision tie pairs
# ----------------------------------------------------------------------------

# Where the spare stage puts the revision pairs on the routed layout, their
# cells leave here, after the outline has counted them. Each one's output net
# stays, with its loads, and the list records what the spare stage restores.
if {$revision_ties_later} {
    set ties [open $build_dir/reports/revision_ties.txt w]
    puts $ties "# cell master output_pin net loads"
    set taken 0
    foreach inst [$block getInsts] {
        if {![regexp $revision_tie_pattern [$inst getName]]} continue
        set pin ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set pin $iterm }
        }
        set net [expr {$pin eq "" ? "NULL" : [$pin getNet]}]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
        puts $ties [list [$inst getName] [[$inst getMaster] getName] \
            [expr {$pin eq "" ? "-" : [[$pin getMTerm] getName]}] $net_name $loads]
        odb::dbInst_destroy $inst
        incr taken
    }
    close $ties
    if {$taken != 16} { flow_error "found $taken revision tie cells, expected 16" }
    puts "floorplan: $taken revision tie cells taken out for the spare stage"
}

connect_supplies
set taps 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master_obj} { incr taps }
}
set start_area [expr {$cell_area + $macro_area + $taps * $tap_area}]
puts [format "floorplan: %d taps, utilization at placement start %.2f%% (target %.0f%%)" \
    $taps [expr {100.0 * $start_area / ($core_w * $core_h)}] [expr {100.0 * $target_util}]]

save_stage 1_floorplan

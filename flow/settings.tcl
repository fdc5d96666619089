# ============================================================================
# settings.tcl
# Layout settings and common procedures for every stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and inputs
# ----------------------------------------------------------------------------

set design          nowra_ime
set build_dir       $::env(FLOW_BUILD)
set netlist         $::env(FLOW_NETLIST)
set sdc_file        $::env(FLOW_SDC)
set threads         8

set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs       [list \
                        $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                        $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef       $platform_dir/lef/fakeram7_64x256.lef

set lib_dir         $platform_dir/lib/NLDM
set libs            {}
foreach vt {L R SL} {
    foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                   OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib
                   SIMPLE_${vt}VT_SS_nldm_211120.lib.gz} {
        lappend libs $lib_dir/asap7sc7p5t_[subst $group]
    }
}
lappend libs $lib_dir/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set target_util     0.52
set core_aspect     1.5
set core_margin     1.08
# A core given in sites and rows replaces the one sized from the netlist (0)
set core_sites      0
set core_rows       0
set site_name       asap7sc7p5t
set row_height      0.27
set site_width      0.054

set sram_master     fakeram7_64x256
set window_patterns {
    {g_ref\\?\[(\d)\\?\]\.g_set\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]\.g_half\\?\[(\d)\\?\]}
    {u_win_r(\d)_s(\d)_b(\d)_h(\d)}
}
set cur_patterns {
    {g_block\\?\[(\d)\\?\]}
    {u_cur_(\d)}
}

set channel_width   20.0
set stack_gap       1.08
set bank_gap        1.08
set cur_gap         1.08
# Gap between the west inner column and the current-block macros
set cur_west_gap    1.08
set macro_halo      1.0
# The SRAM grid's halo lies inside the rows' halo, so that the rail on the
# rows' edge beside a macro keeps its stacks
set sram_grid_halo  0.9
set short_row_limit 14.0
# A strip between a macro and the core's top or bottom edge narrower than
# this is kept out of placement
set stack_edge_limit 0.54
set pin_face_width  5.0
set pin_face_max    30

set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_ns    M5
set pin_layer_we    M6
set edge_keepout    4.0
set cur_pin_tracks  3
set res_pin_tracks  3

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net       VDD
set ground_net      VSS
set rail_width      0.018
set strap_layer_v   M9
set strap_layer_h   M8
set strap_width     1.0
set pair_gap        2.4
set strap_pitch     12.5
set strap_offset    6.0
# Number of M9 pairs between the two channel middles; 0 takes the one nearest
# to the distance over strap_pitch
set pdn_pairs       0
set upper_cut_pitch 0.114
# Extra M9 straps of one net each, as {net x} at their centres, or as
# {net x y0 y1} with stacks down to the rails between y0 and y1 alone
set extra_straps    {}
# M8 mesh over the rows: VDD straps on VDD rails (the first one row above
# the core's edge), each VSS strap three rows above its VDD strap, a pair in
# every four rail pitches. At 0.36 um a strap stays 0.05 um from the 0.08 um
# stack pads on the rails beside it.
set mesh_width       0.36
set mesh_first_rail  1
set mesh_pair_rows   3
set mesh_pitch_rails 4
# A bridge from an SRAM strap stops bridge_gap short of a channel strap and
# overlaps the mesh piece that joins it by bridge_overlap.
set bridge_gap       0.1
set bridge_overlap   0.3
# The SRAM supply stripes repeat every 0.768 um. In the M6 crossing bands one
# stripe pair in band_keep keeps its stacks, and a band is sized for 256
# wires at band_use of the M6 tracks.
set band_use        0.5
set band_keep       4
set stripe_period   0.768
# A strap over a macro's pin edge would stack onto every supply pin along it.
# No stack stands within pin_escape_depth of the pin edge, which clears the
# two columns of routing cells (0.57 um each) that the pins escape through.
set pin_escape_depth 1.2

# ----------------------------------------------------------------------------
# Routing and placement
# ----------------------------------------------------------------------------

set signal_layers   M2-M7
set clock_layers    M4-M7
set power_layers    {M1 M2 M8 M9}
set place_density   0.45
set cur_fence_depth 10.0
# Window write nets cross the inner columns at least this far from a band,
# and each macro row of a channel takes them through its own buffer
set band_margin     2.0
set row_buffer_cell BUFx2_ASAP7_75t_R

# The platform's barred cells, and flops and latches with no scan twin
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set gr_adjustment   0.25
# From the second reroute of a marked net on, its cells within eco_reach of
# the marker move
set eco_reach       2.0
# Rounds of rerouting marked nets
set eco_rounds      3
# The route stage reroutes the nets that the router marks before it
# extracts (1), or leaves them to the finish stage (0)
set route_mend_markers 0

set reset_gated_ports {seed_ready fill_ready cur_ready ring_in_ready res_valid ring_out_valid}

set scan_chains     16
set scan_max_flops  800
set sync_first_stage {_sync\.stage1\$}

# The clock tree's branch points stand on the strap pair nearest their H
# position (0), or on the nearest one in the centre region (1)
set branch_in_centre 0
# The buffer of each SRAM clock pin stands beside the pin (0), or on the
# middle of the nearest strap pair outside the macros at the pin's height (1)
set sram_buffer_at_pair 0
# The trunk is padded until the port registers' mean arrival at SS, by the
# placement estimate, stands this far above the nominal 300 ps, since the
# routed and extracted tree has come out faster than the estimate
set port_aim_offset 12.0

# The revision register's tie pairs are taken out at the floorplan and put
# back by the spare stage on the routed layout (1), or placed with the rest (0)
set revision_ties_later 0
set revision_tie_pattern {^u_ring_node\.u_revision\.u_tie_(hi|lo)_\d+$}

# A derivative's settings, named by FLOW_VARIANT, are read last and override
# those above
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source $::env(FLOW_VARIANT)
}

# ----------------------------------------------------------------------------
# Common procedures
# ----------------------------------------------------------------------------

proc load_libraries {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::macro_lef
    foreach lib $::libs { read_liberty $lib }
}

proc load_stage {name} {
    load_libraries
    read_db $::build_dir/$name.odb
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# An SDC line whose object matches nothing is an error here, not a warning.
proc read_constraints {} {
    with_output_to_variable messages { read_sdc $::sdc_file }
    puts -nonewline $messages
    set unmatched [lsearch -all -inline -regexp [split $messages "\n"] {(?i)not found}]
    if {[llength $unmatched]} {
        flow_error "[llength $unmatched] constraint objects match nothing"
    }
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use
}

proc box_of {inst} {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc connect_supplies {} {
    add_global_connection -net $::power_net -pin_pattern {^VDD$} -power
    add_global_connection -net $::ground_net -pin_pattern {^VSS$} -ground
    global_connect
}

proc is_cur_macro {inst} {
    foreach pattern $::cur_patterns {
        if {[regexp $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# Bands in which the selected read data of each bank, the current block words
# and the results cross the macro columns on M6, as x0 y0 x1 y1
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

proc crossing_bands {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_x0 [microns [$core xMin]]
    set core_x1 [microns [$core xMax]]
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

    set m6_pitch [microns [[[ord::get_db_tech] findLayer M6] getPitch]]
    set read_band [expr {256 * $m6_pitch / $::band_use}]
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
    return $bands
}

proc ports_like {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[regexp "^${pattern}(\\\[(\\d+)\\\])?\$" $name -> - bit]} {
            lappend found [list [expr {$bit eq "" ? -1 : $bit}] $name]
        }
    }
    if {![llength $found]} { flow_error "no port matches $pattern" }
    lmap item [lsort -integer -index 0 $found] { lindex $item 1 }
}

proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
        return SDFHx${drive}_$suffix
    }
    if {[regexp {^DFFLQNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
        return SDFLx${drive}_$suffix
    }
    return ""
}

proc is_flop {master_name} {
    regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name
}

# Every macro lies in the core, on the manufacturing grid, fixed and clear of
# the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_error "macro [$inst getName] leaves the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            flow_error "macro [$inst getName] is off the manufacturing grid"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            flow_error "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        foreach other $boxes {
            lassign $other name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                flow_error "macros [$inst getName] and $name overlap"
            }
        }
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The extra strap, if any, whose centre is at x
proc extra_strap {x} {
    foreach strap $::extra_straps {
        if {abs([lindex $strap 1] - $x) < 0.1} { return $strap }
    }
    return ""
}

proc flow_error {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

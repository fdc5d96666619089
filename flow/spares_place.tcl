# ============================================================================
# spares_place.tcl
# Spare groups and revision tie pairs on fill sites
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/cts_corners.tcl
source [file dirname [info script]]/eco_settings.tcl

set_thread_count $threads
set ::clock_tree_built 1
load_backend_stage $::env(ECO_START)

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(SPARES_SITES)
source $::env(ECO_PATCH)

# The release 1.1 route stage left every start cell and net dont_touch. The
# flags are lifted so that the patch can join the old nets, and the route
# stage sets them again on all but the new logic.
set lifted_cells 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0; incr lifted_cells }
}
set lifted_nets 0
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { $net setDoNotTouch 0; incr lifted_nets }
}
puts "spares: dont_touch lifted from $lifted_cells cells and $lifted_nets nets"

# ----------------------------------------------------------------------------
# Fill by row
# ----------------------------------------------------------------------------

set fill_rows {}
foreach inst [$block getInsts] {
    if {![is_fill [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set record [open $eco_reports/spares_place.txt w]
set placed_cells {}

# A new cell takes the sites of the fill under it. Fill that reaches past
# the cell leaves free sites, which later cells may take, and which are
# filled again with plain filler below.
proc place_on_fill {name master_name x y orient} {
    global block db fill_rows record placed_cells
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { flow_error "no master $master_name" }
    set x1 [expr {$x + [$master getWidth]}]
    set spans [expr {[dict exists $fill_rows $y] ? [dict get $fill_rows $y] : {}}]
    set covered 0
    set kept {}
    foreach item $spans {
        lassign $item left right inst
        if {$left >= $x1 || $right <= $x} {
            lappend kept $item
            continue
        }
        incr covered [expr {min($right, $x1) - max($left, $x)}]
        if {$inst ne ""} {
            puts $record [format "removed %-60s %-24s fill under a spare or tie cell" [$inst getName] \
                [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
        }
        if {$left < $x} { lappend kept [list $left $x ""] }
        if {$right > $x1} { lappend kept [list $x1 $right ""] }
    }
    if {$covered != [$master getWidth]} {
        flow_error "$name at ([microns $x], [microns $y]) is not wholly on fill"
    }
    dict set fill_rows $y $kept
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { flow_error "cell $name exists already" }
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType NETLIST
    puts $record [format "added   %-60s %-24s %9.3f %9.3f" $name $master_name [microns $x] [microns $y]]
    lappend placed_cells $inst
    return $inst
}

# ----------------------------------------------------------------------------
# Revision tie pairs
# ----------------------------------------------------------------------------

# Each bit's pair stands side by side, and the read path takes the one cell
# that the patch connects. The cells are never merged, buffered or resized.
set ties {}
foreach tie [dict get $patch ties] {
    if {![regexp {_(hi|lo)_([0-9]+)$} [dict get $tie name] -> kind bit]} {
        flow_error "tie cell [dict get $tie name] is not named as a pair"
    }
    dict set ties $bit $kind $tie
}
if {[dict size $ties] != [llength $revision_pairs]} {
    flow_error "[dict size $ties] tie pairs in the patch, [llength $revision_pairs] places"
}
set read_nets 0
set read_wires_cleared 0
set unreached_loads {}
set held_nets {}
set read_path_nets {}
foreach pair $revision_pairs {
    set bit [lindex $pair 0]
    set connected 0
    foreach site [lrange $pair 1 end] {
        lassign $site kind master_name x y orient
        if {![dict exists $ties $bit $kind]} { flow_error "no tie cell $kind of bit $bit in the patch" }
        set tie [dict get $ties $bit $kind]
        if {[dict get $tie master] ne $master_name} {
            flow_error "tie [dict get $tie name] is [dict get $tie master], its place is for $master_name"
        }
        set inst [place_on_fill [dict get $tie name] $master_name $x $y $orient]
        if {[dict exists $tie existing] && [dict get $tie existing]} {
            # The layout kept this net, with its loads and no driver. Wires
            # drawn between the loads alone are cleared, so that the net is
            # routed again from its tie cell.
            set net [find_net [dict get $tie net]]
            if {$net eq "NULL"} { flow_error "net [dict get $tie net] of [dict get $tie name] is not in the layout" }
            if {[$net getFirstOutput] ne "NULL"} { flow_error "net [$net getName] has a driver already" }
            [$inst findITerm [dict get $tie pin]] connect $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr read_wires_cleared
            } else {
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] ne $inst} { lappend unreached_loads [$iterm getInst] }
                }
            }
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend read_path_nets [$net getName]
                incr connected
            }
            continue
        }
        if {[dict get $tie net] eq ""} continue
        set net [odb::dbNet_create $block [dict get $tie net]]
        if {$net eq "NULL"} { flow_error "net [dict get $tie net] exists already" }
        $net setSigType SIGNAL
        [$inst findITerm [dict get $tie pin]] connect $net
        lappend read_path_nets [$net getName]
        incr connected
    }
    if {$connected != 1} { flow_error "bit $bit of the revision has $connected read-path connections" }
    incr read_nets
}
puts "spares: [llength $revision_pairs] revision pairs placed, $read_nets read-path nets"
if {$read_wires_cleared} { puts "spares: wires of $read_wires_cleared read-path nets cleared" }

# A read-path net that had a single load was never routed, so other nets'
# wires may cover that load's pin. With SPARES_CLEAR_LOADS set, every net
# with an M1 or M2 wire over such a load is routed again, clock nets apart.
if {[info exists ::env(SPARES_CLEAR_LOADS)] && $::env(SPARES_CLEAR_LOADS) && [llength $unreached_loads]} {
    set cleared_nets [clear_wires_over [lsort -unique $unreached_loads] {M1 M2 V1} 0]
    puts "spares: [llength $cleared_nets] nets with wires over [llength [lsort -unique $unreached_loads]] read-path loads cleared"
    set stream [open $eco_reports/cleared_nets.txt w]
    foreach name $cleared_nets { puts $stream $name }
    close $stream
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# Every input of a group, the flop's clock and scan pins too, is on the
# group's own tie net, and no output is connected.
set spare_count 0
foreach group $spare_groups {
    set name [lindex $group 0]
    set tie_inst ""
    set cells {}
    foreach site [lrange $group 1 end] {
        lassign $site kind master_name x y orient
        set inst [place_on_fill spare_${name}_$kind $master_name $x $y $orient]
        if {$kind eq "tie"} { set tie_inst $inst } else { lappend cells $inst }
        incr spare_count
    }
    if {$tie_inst eq ""} { flow_error "group $name has no tie cell" }
    set net [odb::dbNet_create $block spare_${name}_tie_lo]
    $net setSigType SIGNAL
    lappend held_nets $net
    [$tie_inst findITerm L] connect $net
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { $iterm connect $net }
        }
    }
}
puts "spares: [llength $spare_groups] groups, $spare_count cells"
close $record

# Spares, tie pairs and their nets are left alone by every later repair
foreach inst $placed_cells { $inst setDoNotTouch 1 }
foreach net $held_nets { $net setDoNotTouch 1 }

# The read-path nets join the patch's cells first, and the route stage then
# holds them
set stream [open $eco_reports/held_nets.txt w]
foreach name $read_path_nets { puts $stream $name }
close $stream

filler_placement -prefix SPAREFILL_ $eco_plain_fill
connect_supplies

write_db $eco_dir/spares_0_place.odb

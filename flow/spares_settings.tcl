# ============================================================================
# spares_settings.tcl
# Procedures of the release 1.2 scratch routes
# ============================================================================

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# Each routed net becomes special, its segments and vias special shapes of
# the same geometry, so that the router can neither move nor patch it. A via
# is placed at the centre of its box, which holds for the kit's tech vias.
proc hold_routed_nets {block} {
    set held {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        lappend held $net
    }
    return $held
}

# Only the new wires are spliced back, so the held shapes are dropped before
# a DEF is written
proc drop_held_shapes {nets} {
    foreach net $nets {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    }
}

# ----------------------------------------------------------------------------
# Pins kept clear
# ----------------------------------------------------------------------------

# Other nets keep clearance (database units) from the given shapes of a cell
# on M1 to M3 while routing. Each shape is blocked to that distance less the
# layer's spacing, which the router keeps on top.
proc keep_clear {inst shapes clearance} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [odb::Point {*}[$inst getOrigin]]
    foreach shape $shapes {
        set rect [$shape getBox]
        $transform apply $rect
        foreach name {M1 M2 M3} {
            set layer [$tech findLayer $name]
            set margin [expr {$clearance - [$layer getSpacing]}]
            odb::dbObstruction_create $block $layer \
                [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
                [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]
        }
    }
}

proc pin_shapes {iterm} {
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] { lappend shapes {*}[$mpin getGeometry] }
    return $shapes
}

# Violations of the nets routed in this copy, read from the router's report
proc open_net_markers {report} {
    set block [ord::get_db_block]
    set stream [open $report]
    set names {}
    foreach {all name} [regexp -all -inline -line {net:(\S+)} [read $stream]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend names $name }
    }
    close $stream
    lsort -unique $names
}

# The marked nets of those routed in this copy lose their wires and are
# routed again, at most rounds times. The held wires never change.
proc route_marked_again {report rounds} {
    set block [ord::get_db_block]
    set round 0
    set marked [open_net_markers $report]
    while {[llength $marked] && $round < $rounds} {
        incr round
        puts "spares scratch: round $round routes [llength $marked] marked nets again: [lrange $marked 0 9]"
        foreach name $marked {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        file delete $report
        detailed_route \
            -output_drc $report \
            -bottom_routing_layer M1 \
            -top_routing_layer M7 \
            -verbose 1
        if {![file exists $report]} { flow_error "the router wrote no violation report" }
        set marked [open_net_markers $report]
    }
    if {[llength $marked]} { flow_error "the router still marks [llength $marked] routed nets: $marked" }
}

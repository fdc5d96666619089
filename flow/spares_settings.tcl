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

# ============================================================================
# eco_reroute.tcl
# Reroute of the nets that the router's checker marks
# ============================================================================

# Sourced on the routed database. The checker runs afresh with the fixed
# wires included, as the sign-off runs it, and may mark what the router's own
# last pass left. Each marked signal net loses its wires and is routed again
# on its old guides, for at most eco_rounds rounds. A net that the router leaves
# open is listed in its own report and is taken as marked too.
proc report_markers {report} {
    set markers {}
    set file [open $report]
    set names {}
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" $line]} { set names {} }
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS}} { lappend names $name }
        }
        if {[regexp {bbox = \( ?([-\d.]+), ([-\d.]+) ?\) - \( ?([-\d.]+), ([-\d.]+) ?\)} $line -> x0 y0 x1 y1]} {
            foreach name $names { lappend markers [list $name [list $x0 $y0 $x1 $y1]] }
        }
    }
    close $file
    return $markers
}

# Cells of a marked net within reach of its marker. A pin that the router
# cannot reach where its cell stands is reached once the cell moves, so from
# the second round such cells move to a free place a few rows away.
proc cells_near {name box reach} {
    set block [ord::get_db_block]
    lassign $box x0 y0 x1 y1
    set x0 [dbu [expr {$x0 - $reach}]]
    set y0 [dbu [expr {$y0 - $reach}]]
    set x1 [dbu [expr {$x1 + $reach}]]
    set y1 [dbu [expr {$y1 + $reach}]]
    set cells {}
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        set bbox [$inst getBBox]
        if {[$bbox xMax] < $x0 || [$bbox xMin] > $x1 || [$bbox yMax] < $y0 || [$bbox yMin] > $y1} continue
        if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst isDoNotTouch]} continue
        lappend cells $inst
    }
    return $cells
}

# Fill and decap cells in a box, which make room for a moved cell
proc clear_fill {x0 y0 x1 y1} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller] && ![string match DECAP* [$master getName]]} continue
        set bbox [$inst getBBox]
        if {[$bbox xMax] < $x0 || [$bbox xMin] > $x1 || [$bbox yMax] < $y0 || [$bbox yMin] > $y1} continue
        odb::dbInst_destroy $inst
    }
}

# A place for a cell two or four rows above or below, in a row of the same
# orientation, where only fill and decap cells stand
proc free_spot {inst} {
    set block [ord::get_db_block]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set core [$block getCoreArea]
    foreach rows {-2 2 -4 4} {
        foreach sites {0 -10 10 -20 20} {
            set nx [expr {$x + $sites * [dbu $::site_width]}]
            set ny [expr {$y + $rows * [dbu $::row_height]}]
            if {$nx < [$core xMin] || $nx + $width > [$core xMax]} continue
            if {$ny < [$core yMin] || $ny + $height > [$core yMax]} continue
            set clear 1
            foreach other [$block getInsts] {
                if {$other eq $inst} continue
                set master [$other getMaster]
                if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
                set bbox [$other getBBox]
                if {[$bbox xMax] <= $nx || [$bbox xMin] >= $nx + $width} continue
                if {[$bbox yMax] <= $ny || [$bbox yMin] >= $ny + $height} continue
                set clear 0
                break
            }
            if {$clear} { return [list $nx $ny] }
        }
    }
    return ""
}

# Faults that the sign-off's deck found on a finished layout, which the
# router's checker cannot see, come from the file that ECO_MARKERS names, one
# "net x0 y0 x1 y1" a line. Their nets are routed again in the first round,
# and no cell moves for them.
set forced_markers {}
if {[info exists ::env(ECO_MARKERS)] && $::env(ECO_MARKERS) ne ""} {
    set stream [open $::env(ECO_MARKERS)]
    foreach line [split [read $stream] "\n"] {
        set line [string trim [lindex [split $line "#"] 0]]
        if {$line eq ""} continue
        if {[llength $line] != 5} { flow_error "eco: cannot read the marker \"$line\"" }
        lassign $line name x0 y0 x1 y1
        if {[[ord::get_db_block] findNet $name] eq "NULL"} { flow_error "eco: no net $name for a marker" }
        lappend forced_markers [list $name [list $x0 $y0 $x1 $y1]]
    }
    close $stream
    puts "eco: [llength $forced_markers] markers of the sign-off's deck"
}

set eco_round 0
drt::check_drc -output_file $reports/eco_drc_0.rpt
set markers [concat [report_markers $reports/eco_drc_0.rpt] $forced_markers]
while {[llength $markers] && $eco_round < $eco_rounds} {
    incr eco_round
    set marked [lsort -unique [lmap marker $markers { lindex $marker 0 }]]
    set rerouted $marked
    if {$eco_round > 1} {
        set moved {}
        foreach marker $markers {
            foreach inst [cells_near {*}$marker $eco_reach] { dict set moved [$inst getName] $inst }
        }
        if {[dict size $moved]} {
            dict for {name inst} $moved {
                set spot [free_spot $inst]
                if {$spot eq ""} { flow_error "eco: no free place near $name" }
                lassign $spot x y
                set width [[$inst getMaster] getWidth]
                set height [[$inst getMaster] getHeight]
                clear_fill $x $y [expr {$x + $width}] [expr {$y + $height}]
                $inst setLocation $x $y
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend rerouted [$net getName] }
                }
            }
            filler_placement $fillers
            connect_supplies
            puts "eco: round $eco_round moves [dict size $moved] cells: [dict keys $moved]"
        }
        set rerouted [lsort -unique $rerouted]
    }
    puts "eco: round $eco_round reroutes [llength $rerouted] nets for [llength $marked] marked: [lrange $marked 0 9]"
    global_route -start_incremental
    foreach name $rerouted {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { flow_error "eco: no net $name" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route \
        -output_drc $reports/eco_route_$eco_round.rpt \
        -bottom_routing_layer M1 \
        -top_routing_layer M7 \
        -verbose 0
    drt::check_drc -output_file $reports/eco_drc_$eco_round.rpt
    set markers [concat [report_markers $reports/eco_drc_$eco_round.rpt] \
                        [report_markers $reports/eco_route_$eco_round.rpt]]
}
set marked [lsort -unique [lmap marker $markers { lindex $marker 0 }]]
puts "eco: [llength $marked] marked nets left after $eco_round rounds"
if {[llength $marked]} { flow_error "eco: the checker still marks [llength $marked] nets: $marked" }

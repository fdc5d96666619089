# ============================================================================
# eco_reroute.tcl
# Reroute of the nets that the router's checker marks
# ============================================================================

# Sourced on the routed database. The checker runs afresh with the fixed
# wires included, as the sign-off runs it, and may mark what the router's own
# last pass left. Each marked signal net loses its wires and is routed again
# on its old guides, for at most three rounds.
proc marked_nets {report} {
    drt::check_drc -output_file $report
    set nets {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS}} { lappend nets $name }
        }
    }
    close $file
    lsort -unique $nets
}

set eco_round 0
set marked [marked_nets $reports/eco_drc_0.rpt]
while {[llength $marked] && $eco_round < 3} {
    incr eco_round
    puts "eco: round $eco_round reroutes [llength $marked] nets: [lrange $marked 0 9]"
    global_route -start_incremental
    foreach name $marked {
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
    set marked [marked_nets $reports/eco_drc_$eco_round.rpt]
}
puts "eco: [llength $marked] marked nets left after $eco_round rounds"
if {[llength $marked]} { flow_error "eco: the checker still marks [llength $marked] nets" }

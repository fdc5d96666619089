# ============================================================================
# eco_droute.tcl
# Detailed route of the patched layout
# ============================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/cts_corners.tcl
source [file dirname [info script]]/eco_settings.tcl

set_thread_count $threads
set ::clock_tree_built 1
load_backend_stage $eco_dir/eco_2_groute.odb
set block [ord::get_db_block]

# A new cell that the router finds without pin access trades places with
# fill, and the stage ends with status 3 to be run again on the saved
# database, so that the router starts afresh rather than in a session where
# it has stopped.
with_output_to_variable report {
    set failed [catch {
        detailed_route \
            -output_drc $eco_reports/eco_route_drc.rpt \
            -bottom_routing_layer M1 \
            -top_routing_layer M7 \
            -verbose 1
    } message]
}
puts $report
if {$failed} {
    set names [lsort -unique [lmap {all name} [regexp -all -inline {No access point for (\S+)/} $report] { set name }]]
    if {![llength $names]} { error $message }
    set new_names {}
    foreach file {eco_place.txt eco_route.txt} {
        set stream [open $eco_reports/$file]
        foreach line [split [read $stream] "\n"] {
            if {[lindex $line 0] eq "added"} { dict set new_names [lindex $line 1] 1 }
        }
        close $stream
    }
    set stream [open $eco_reports/eco_route.txt]
    set round [regexp -all {pin access} [read $stream]]
    close $stream
    set tried {}
    global_route -start_incremental
    set record [open $eco_reports/eco_route.txt a]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dict exists $new_names $name]} {
            flow_error "pin access fails at $name, which is not a new cell"
        }
        puts $record [format "removed %-60s %-24s fill that a new cell took for pin access" \
            {*}[trade_with_fill $inst tried]]
    }
    close $record
    filler_placement -prefix ECOFILLA${round}_ $eco_plain_fill
    connect_supplies
    global_route -end_incremental
    write_db $eco_dir/eco_2_groute.odb
    puts "eco droute: [llength $names] cells moved for pin access; run the stage again"
    exit 3
}

# Nets that the router leaves marked are routed again in the finish stage
write_db $eco_dir/7_route.odb
write_def $eco_dir/7_route.def

# ============================================================================
# hold_paths.tcl
# Hold buffers left on the worst setup paths
# ============================================================================

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/cts_corners.tcl
set_thread_count $threads

set stage $::env(HOLD_PATHS_STAGE)
set report $::env(HOLD_PATHS_REPORT)
set path_count [expr {[info exists ::env(HOLD_PATHS_COUNT)] ? $::env(HOLD_PATHS_COUNT) : 200}]

set ::clock_tree_built 1
load_backend_stage $stage
if {[info exists ::env(HOLD_PATHS_SPEF)] && $::env(HOLD_PATHS_SPEF) ne ""} {
    read_spef $::env(HOLD_PATHS_SPEF)
} else {
    estimate_parasitics -global_routing
}

# One path to each of the worst setup endpoints at SS; each hold buffer on it
# is listed with the delay it adds
with_output_to_variable paths {
    report_checks -path_delay max -corner slow -group_path_count $path_count -endpoint_path_count 1 \
        -fields {input} -digits 1
}
set stream [open $report w]
set endpoint ""
set on_paths 0
set with_hold 0
set hold_delay 0.0
set buffers {}
foreach line [split $paths "\n"] {
    if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
        set path_hold {}
        set path_delay 0.0
        continue
    }
    if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(hold\S*)/(\S+) \(} $line -> incr - inst pin]} {
        if {[string match *Y $pin] || [string match *Z $pin]} {
            lappend path_hold $inst
            set path_delay [expr {$path_delay + $incr}]
        }
        continue
    }
    if {[regexp {^\s+(-?[\d.]+)\s+slack} $line -> slack]} {
        incr on_paths
        if {[llength $path_hold]} {
            incr with_hold
            set hold_delay [expr {max($hold_delay, $path_delay)}]
            puts $stream [format "%8.1f ps  %2d hold buffers %6.1f ps  %s  %s" $slack [llength $path_hold] \
                $path_delay $endpoint [join $path_hold " "]]
            foreach inst $path_hold { dict set buffers $inst 1 }
        }
    }
}
set summary [format "hold paths: %d of the %d worst setup paths pass %d hold buffers, at most %.1f ps on one path" \
    $with_hold $on_paths [dict size $buffers] $hold_delay]
puts $stream $summary
close $stream
puts $summary

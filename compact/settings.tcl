# ============================================================================
# settings.tcl
# Compact derivative settings over those of flow/settings.tcl
# ============================================================================

# The outline: 60% at the start of placement on a 3:2 core (the
# specification's compact derivative section)
set target_util      0.60

# The margin above and below the macro stacks is about 2.3 um, under the
# short-row limit, so those strips are kept out like the gaps between macros
set stack_edge_limit 14.0

# The channel middles stand about 206 um apart. An even pair count puts a
# pair's middle at the die centre, where the clock root and trunk stand.
set pdn_pairs        16

# With the macros 1.08 um from the west inner column, no VSS strap over the
# current-block macros lies under a bump of the column at x = 120 um, and the
# drop read 5.46% on VSS at their pins (run C5). A narrower pitch would put a
# second strap of a net into each channel (runs C6, C7). The macros move
# east instead, until the VSS strap at 123.41 um stands over them, clear of
# the pin edge's escape depth.
set cur_west_gap     5.13

# The revision pairs come with the spares, on the routed layout
set revision_ties_later 1

# Run C1 put the west branch points on the west channel's pair, 103 um from
# the root across the inner column at the bank 0 band, and the global route
# then slowed that arm by 38 ps at FF. They stand in the centre region.
set branch_in_centre 1

# Run C8 left a short at the pin face of the east inner column after the
# detailed route, which stops the route stage's extraction
set route_mend_markers 1

# The release 1.6 netlist left one M1 corner spacing marker beside the east
# inner column's pin face through the three rounds of the route stage's
# reroute, each moving the cells around it
set eco_rounds       6

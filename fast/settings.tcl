# ============================================================================
# settings.tcl
# 1.2 GHz grade settings over those of flow/settings.tcl
# ============================================================================

# Release 1.3's core, so that the grade drops into its place on the chip
set core_sites       5820
set core_rows        776

# The revision pairs come with the spares, on the routed layout
set revision_ties_later 1

# The branch points stand in the centre region, as in release 1.4
set branch_in_centre 1


# At 833 ps the first routed layout dropped 3.2% on VDD and 3.2% on VSS in
# the channels, each at an SRAM clock buffer beside its macro's pin and far
# from the pair's strap of that net, and 4.2% on VSS on the rows that leave
# the gap between the current-block macros at their pin edge. The SRAM
# clock buffers stand on their channel's pair.
set sram_buffer_at_pair 1

# Straps of each net 2 um from the pin edges, with stacks on every rail, cut
# those drops under 2% but took the edges' escape tracks (111 gcell edges
# over capacity), and with the buffers on the pairs the channels still read
# 3.3% at a slew buffer by the west inner column. In each channel a strap
# stands about 3.4 um from the inner column's pin edge, under the bump
# column, which feeds it.
set extra_straps     {{VDD 51.00} {VSS 265.60}}

# East of the current-block macros the rows around the gap between them
# read 4.2% on VSS, and a strap of each net there has stacks on those rows
# alone: with stacks over 10 um of height the overflow at that pin edge,
# where the read data crossing band comes down, doubled, and a keep-out at
# the gap's mouth in their place gave 132 gcell edges.
lappend extra_straps {VDD 124.00 104.9 106.9} {VSS 127.00 104.9 106.9}

# A hold buffer among the seed port buffers and their hold buffers on the
# core's top rows kept one port net open or marked through the three rounds
# of the finish stage's reroute, and was clear after six.
set eco_rounds       6

# ============================================================================
# settings.tcl
# Release 1.6 layout settings over flow/settings.tcl
# ============================================================================

# Release 1.3's core, so that the layout drops into its place on the chip
set core_sites       5820
set core_rows        776

# The revision pairs come with the spares, on the routed layout
set revision_ties_later 1

# The routed and extracted tree of the release 1.6 netlist came out 27 ps
# faster than the estimate at the port registers, whose least arrival at SS
# was then 272.1 ps (run N1)
set port_aim_offset  26.0

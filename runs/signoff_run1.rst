.. ============================================================================
.. signoff_run1.rst
.. First whole sign-off run of the routed block
.. ============================================================================

=========================
Whole Sign-Off, Run F1
=========================

1 Run
=====

The layout was rebuilt from the RTL with the per-entry seed queue and the
reset constraints of two clock periods (``make backend`` with
``ROUTE_ALLOW_OVERFLOW=1``, since global routing still overflowed on 110 gcell
edges), and the whole sign-off was run on its DEF and GDS with 10 cores. It
took 19 minutes. The verdict was FAIL, with 25 checks passed and four failed.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 98 s
           fail unlisted/func: 225 crossings with no [[crossing]] entry
   FAIL  ir           0 of 2 items passed, 845 s
           fail drop/VDD: 22.779 % (at most 3), 159 mV at u_window_store.g_ref[0].g_set[1].g_bank[0].g_half[1].u_sram.u_ram (298.735, 129.888)
           fail drop/VSS: 30.598 % (at most 3), 214 mV at u_window_store.g_ref[0].g_set[0].g_bank[1].g_half[0].u_sram.u_ram (17.705, 81.6)
   FAIL  routing      5 of 6 items passed, 925 s
           fail rules/Corner_Spacing/M1: 1 in routing/violations.txt: net16080 at 36.892 107.023 um
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_block_cycles=1360 synth_cells=36064 core_area_um2=65848 cell_area_um2=7059.5
            power_mw=74.494 setup_slack_ns=0.040647 hold_slack_ns=0.01456
   SIGNOFF FAIL nowra_ime (not signed off): 25 passed; failed: crossings, routing, ir, record

Slack, clocks, electrical, sdc, constrained, exceptions, DRC, LVS, equivalence
with the RTL and the synthesized netlist, gate simulation, coverage and
mutants passed.

2 Diagnosis and Fixes
=====================

2.1 Crossings
-------------

No crossing was listed yet. The drafts of the check showed the expected
structure: toggles into two-flop synchronizers, held words copied on a
synchronized toggle, each raw reset into its synchronizer, and the raw reset
reaching the synchronous resets of its domain through the synchronizer's
asynchronous clear. The configuration now lists each, and the check passes on
this layout (7 of 7 items, with the last entry printed as taken on its
reason).

2.2 Static drop
---------------

The drop map of the run shows low drop over the centre (4 to 22 mV) and the
worst drop in the outer macro columns and in the channels beside them. The
feed points were one bump array per rail with VSS offset by half a pitch in
both directions, so the west outer column had no VSS bump and the east outer
column no VDD bump over its straps. M8 lies over the macro columns only, so
those straps reach the fed ones only through the rails of the rows above and
below the columns.

Putting both rails' bump columns over every macro column (VSS offset along y
only, columns from x = 8.2 um) halved the drop, as listed below. The worst
points then moved into the two channels, whose strap pair no bump column
reaches and whose logic (the read select and read registers, toggling every
cycle) has no M8 to the fed straps.

==========================================  ============  ============
Feed                                        VDD drop      VSS drop
==========================================  ============  ============
Checkerboard bumps (run F1)                 22.8%         30.6%
Both rails over every macro column          12.5%         13.5%
==========================================  ============  ============

The next change carries the M8 stripes of one rail from the outer column and
of the other rail from the inner column across each channel to its strap of
that rail (``flow/pdn_channels.tcl``).

2.3 Routing
-----------

One M1 corner-spacing marker remained. It is left to an ECO on the routed
database.

2.4 Record
----------

``runs/signoff.csv`` is written with ``--record`` from the run that the
README's figures come from.

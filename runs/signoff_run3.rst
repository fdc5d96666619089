.. ============================================================================
.. signoff_run3.rst
.. Whole sign-off runs F2 and F3 of the routed block
.. ============================================================================

==============================
Whole Sign-Off, Runs F2 and F3
==============================

1 Run F2
========

Run F2 rebuilt the layout from a clean export of commit ``04eefb1`` (crossings
listed, the drop fed at bump columns over every macro column, the reroute of
marked nets in the finish stage) and ran the whole sign-off on 10 cores. It
passed 25 checks and failed three.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst hold18439/Y 0.3375 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 12.325 % (at most 3), 86.3 mV at rebuffer7646 (53.028, 120.15)
           fail drop/VSS: 12.22 % (at most 3), 85.5 mV at rebuffer4419 (263.52, 109.62)
   FAIL  drc          3 of 4 items passed
           fail rule/M7.W.2: 3461 of 'Max. horizontal width of M7 : 640nm'; stock blocks have none

The routing check passed, so the reroute of marked nets cleared the marker of
run F1. The M7.W.2 markers came back because the four-column limit on the
grid's via stacks had been tried in the working tree during run F1 but was
not yet committed, and a clean export does not have it. The two slew misses
are hold pads on ``cur_`` inputs that drive the long wire to their registers,
which the placement change of the next commit fences and repairs.

2 Run F3
========

Run F3 rebuilt the layout from a clean export of commit ``53d3e43``, which
adds the via-stack limit, clears the macro pin faces of supply stacks, fences
the current-block write registers and repairs slew after the hold repair on
extracted wires. Global routing overflowed on 63 gcell edges, one track each,
so the route stage ran with ``ROUTE_ALLOW_OVERFLOW=1``. The whole sign-off took
18 minutes on 10 cores and wrote ``runs/signoff.csv`` (``--record``).

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 141 of the die's 704 windows; --seed draws others
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 11.063 % (at most 3), 77.4 mV at rebuffer8737 (52.002, 130.95)
           fail drop/VSS: 11.473 % (at most 3), 80.3 mV at _72305_ (263.52, 113.4)
   figures: bench_block_cycles=1360 synth_cells=36064 core_area_um2=65848 cell_area_um2=6958.8
            power_mw=74.495 setup_slack_ns=0.047489 hold_slack_ns=0.007045
   SIGNOFF FAIL nowra_ime (not signed off): 27 passed; failed: ir

The drop is listed in ``signoff/pending``, so a run with that list reads
SIGNOFF OPEN. Run F3 charged each SRAM 1.04 mW, the even share of the 18.6 mW
that the estimates give for the busiest cycle, which leaves an accessed SRAM
below 2.5 mW. The power and drop were therefore run again on the same layout
with every SRAM at 2.5 mW: 100.8 mW, and a drop of 11.567% on VDD (81 mV) and
12.05% on VSS (84.3 mV), which ``runs/signoff.csv`` and the pending list now
hold. The project's own checks on the same layout passed, as listed
below.

=========================================  ==========================================
Check                                      Run F3
=========================================  ==========================================
Insertion, SS / FF                         308.8 ps / 196.0 ps
Skew over all sinks, SS / FF               62.6 ps / 41.9 ps
SRAM clocks ahead of the flops, SS / FF    34.8 ps / 21.2 ps
Port registers, SS / FF                    283.6 to 307.2 ps / 180.4 to 196.0 ps
Hold buffers                               3,767 cells, 244 um2, 3.51% of cell area
SLVT cells                                 2,889 of 47,027, 6.14%
Floorplan and scan check                   15 of 15
Scan shift simulation                      17 chains, 59 to 445 flops, all correct
Four-state check                           no control output unknown after reset
=========================================  ==========================================

3 Before and After
==================

The main figures of the three whole runs are compared below.

==========================  ================  ================  ================
Figure                      F1                F2                F3
==========================  ================  ================  ================
Verdict                     FAIL, 4 checks    FAIL, 3 checks    FAIL, 1 check
Setup / hold slack          +41 / +15 ps      +46 / +12 ps      +47 / +7 ps
Drop VDD / VSS              22.8% / 30.6%     12.3% / 12.2%     11.1% / 11.5%
Router markers              1                 0                 0
DRC                         pass              M7.W.2            pass
Overflow before routing     110 edges         110 edges         63 edges
==========================  ================  ================  ================

4 Not Met or Not Checked
========================

The static drop is the one failed check. The M8 bridges and brick mesh of
``flow/pdn_channels.tcl``, applied to a routed database by ``make grid-trial``,
gave 3.05% on VDD and 3.46% on VSS with the grid connected, but the stacks
that the mesh adds collide with signal wires on that database, so the grid
stage does not draw them yet, and the bridges alone produced M8 spacing
markers at the channel straps when drawn before routing. The DRC deck ran on
141 of the 704 windows of the die. The SRAM power and the drop rest on the
SRAM estimates of the specification, section 11.3.

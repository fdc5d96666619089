.. ============================================================================
.. backend.rst
.. Clock tree, routing and final layout runs
.. ============================================================================

=======================
Nowra-IME Back-End Runs
=======================

1 Flow
======

The back end takes the detail-placed database of the layout flow and builds
the clock trees, repairs timing after the tree, routes, fills the rows and
writes the final DEF, netlist, parasitics and GDS. Its make targets are listed
below. Every target reads the placed database named by ``BACKEND_PLACED`` and
writes to ``BACKEND_DIR`` (``build/backend`` unless given). The final DEF and
GDS go to ``FINAL_DEF`` and ``FINAL_GDS``, by default the paths that the
sign-off reads.

======================  ==========================  ====================================================
Target                  Script                      Result
======================  ==========================  ====================================================
``cts``                 ``flow/cts.tcl``            port buffers, trunk, H-tree, leaf trees, scan order,
                                                    balance, repair, hold
``route``               ``flow/route.tcl``          global route, repair, decaps and fill, detailed
                                                    route, hold repair on extracted wires
``finish``              ``flow/finish.tcl``         final database, DEF, netlist, SPEF, timing
``gds``                 ``flow/gds.py``             GDS with the cells' layouts merged
``backend-timing``      ``flow/finish_timing.tcl``  both modes at both corners, extracted
``congestion-picture``  ``flow/route_picture.tcl``  heat map of routing congestion
``own-checks``          ``scripts/``                the project's own checks of section 3
``own-checks-bad``      ``scripts/``                each check on an input that it must refuse
======================  ==========================  ====================================================

The stages time the slow and the fast corner together, with every flavour at
SS and FF and the SRAM's typical view in both. Figures below come from the
router's own extraction unless they name the clock report, which extracts the
final DEF with OpenROAD and the platform's rules, or the sign-off.

2 Clock Tree
============

The tree is built in the steps below.

1. A trunk runs from the ``clk`` port to a root buffer at the die centre. The
   root drives an H to four branch points, and each branch point an H to four
   taps. The outer tap columns stand in the middle of the two channels and the
   inner ones 25 um either side of the centre line, so that no tree cell falls
   on a macro. The trunk and H nets carry a non-default rule of double spacing
   on M5 to M7 and are routed on those layers.
2. Registers join their nearest tap. The tree builder makes a leaf tree under
   each tap, under each engine and accumulator clock gate, and on ``ring_clk``.
3. The engine and accumulator clock gates hang on a gate tap beside the root,
   and the SRAM clock gates on an SRAM tap beside each branch point. Each SRAM
   pin gets a buffer behind its gate, which alone drives the 25 fF pin with a
   slew of about 380 ps at SS.
4. Every branch is padded with buffers ahead of its tap or gate until it
   meets the latest branch, the SRAM branches aim 48 ps earlier, and the trunk
   is padded until the port registers reach their nominal arrival. These aims
   are set on the placement estimate, from which the routed tree has come out
   about 12 ps faster at SS.

Within each scan chain the flops on one leaf net are then brought together,
keeping each chain's flops and its first and last flop, so that most shift
paths start and end on one clock wire.

3 Own Checks
============

The checks below run with ``make own-checks``. Each exits non-zero on a miss
and prints what it measured. ``make own-checks-bad`` runs each on an input it
must refuse, and passes only if all four fail. It was run on run 1.

=========================  ================================  ==============================================
Check                      Limit                             Input that it refused
=========================  ================================  ==============================================
``clock_report.tcl``       insertion 350 ps, skew 80 ps,     the placed DEF before the tree: insertion
                           port registers nominal +- 25 ps,  9,556 ps, skew 7,604 ps
                           SRAM lead 0 to 45 ps at SS and
                           15 to 35 ps at FF
``check_hold_area.py``     hold cells under 10% of the       every cell counted as a hold cell: 100%
                           logic cell area
``check_slvt.py``          at most 25% of logic cells        every RVT cell renamed SLVT: 69.8%
``scan_sim.py``            every chain shifts out after      a copy with one scan input of chain 3 tied low:
                           its length, with its polarity     218 of 432 bits wrong
``check_floorplan.py``     the floorplan targets             (the layout flow's own check, called on the
                                                             final DEF, with utilization from ``3_pdn.def``)
=========================  ================================  ==============================================

"About 25 ps" of SRAM lead at FF is read as 15 to 35 ps. The SDC sets no
``max_transition`` on clock paths, so no clock-pin slew check was built.

4 Runs
======

4.1 Trial on the first placement
--------------------------------

The first placed database (6,126 registers) took the tree in 20 s. After the
tree the setup repair started from -233 ps at ``fill_ready`` and stopped at
-95 ps, giving up on paths that no repair could mend::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: fill_ready (output port clocked by clk)
                      0.0  358.2 v input external delay
                           -125.8   slack (VIOLATED)

Once the tree stands, the SDC gives ``rst_n`` an input delay against the mean
register arrival, and the ``set_max_delay -ignore_clock_latency`` bound to the
ready outputs still counts that delay. The stages now give the resets their
arrival at the ideal clock edge, which is what the bound means, and the same
tree then repaired to +27 ps. The SDC itself is unchanged, so the sign-off
still reads the path with the latency (section 4.3).

The first route kept 1 router violation with fillers placed after routing, and
wrote 1,236 um of the H-tree as taper: M5 to M7 allow 24 nm and then 120 nm and
up, so a double width cannot be drawn. The rule now doubles the spacing only.
With decaps placed ahead of the detailed route the route closed with no
violation. The clock report on that layout failed on one port register at
270.4 ps at SS, so the trunk now aims 12 ps higher.

4.2 Runs 1 to 8
---------------

All runs took the placed database whose SHA-256 begins ``38e8dc916b9e``
(COLUMNS = 10, 7,166 scan flops and 4 asynchronous flops). In every run the
global route overflowed, about 90 gcell edges of it already at placement, so
the route stage stopped as it should, and each run was routed once more with
``ROUTE_ALLOW_OVERFLOW=1`` to give the checks a layout. The hot spots are the
channels and the centre at the height of the crossing bands, on M6 and M2.
From run 8, before the detailed route::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              988155        169408           17.14%             2 /  0 / 49
    M6             1140071        326082           28.60%             2 /  0 / 91
    Total          6997412       1432655           20.47%             5 /  3 / 149

More congestion rounds (135 tracks against 137), routing without timing (130)
and other clock layer ranges (125 to 131) did not clear it. A wide H-tree rule
(120 nm on M5 to M7) was written as taper again, raised the overflow to 148
edges and left 6 router violations, so it was dropped.

Each later run mended what the sign-off found in the one before.

=====  ==================================================================  ===============================
Run    Change                                                              Effect
=====  ==================================================================  ===============================
1      the flow as in sections 1 and 2, without the items below            sign-off: 10 slew misses,
                                                                           24 ports without a buffer
2      a buffer at every port that switches; slew repair keeps 10%         overflow 109 edges
3      scan order by leaf net                                              hold cells 5,023 to 3,300
4      port buffers kept from the repairs; slew repair keeps 20%           sign-off: 15 slew misses left
5      hold margin on global routes 12 ps                                  FF hold fell back to 8.0 ps
                                                                           once routed
6      hold repair on extracted wires, then a second detailed route        FF hold 12.5 ps, no violation
7      slew repair with the scan enable and mode case analysis lifted      sign-off electrical clean
8      hold margin on extracted wires 12 ps                                final run
=====  ==================================================================  ===============================

The slew misses of runs 1 to 4 all lay on the ``scan_en`` buffer tree (an
``INVx1`` driving 22 fF over 80 um, 361 ps against the limit of 320). The
repair had taken that net for a constant, since ``scan_en`` is held by case
analysis in both modes.

4.3 Run 8
---------

Run 8 is the final run. Its outputs were copied to the sign-off's paths
(``build/flow/final.def`` and ``build/flow/final.gds``). The figures are given
below.

===============================  ======================  ======================
Figure                           SS                      FF
===============================  ======================  ======================
Setup WNS, ``func``              +35.3 ps                +208.1 ps
Hold WNS, ``func``               +37.7 ps                +14.5 ps
Hold WNS, ``shift``              +37.7 ps                +14.5 ps
Setup WNS, sign-off              +5.1 ps                 +398.7 ps
Insertion, clock report          304.1 ps                193.3 ps
Skew over all sinks              66.7 ps                 43.4 ps
Register spread                  27.0 ps                 31.5 ps
SRAM lead                        36.9 ps                 21.6 ps
Port registers                   280.7 to 300.2 ps       180.1 to 190.9 ps
===============================  ======================  ======================

Total negative slack was 0 in every mode and corner. The sign-off's worst
hold was +14.4 ps over SS, TT and FF in both modes. Its worst setup paths are
the reset bounds of section 4.1 (``rst_n`` to the ready and valid outputs,
with 313 ps of input delay counted), which meet by 5 to 51 ps, and its worst
register path at SS meets by 46 ps. The rest of the run is given below.

===============================  ==============================================
Item                             Run 8
===============================  ==============================================
Overflow before detailed route   139 gcell edges (149 tracks), at 0.25 reduction
Router violations                0, also after the second detailed route
Wire length (global route)       940,451 um
Design area                      35,243 um2, 53% of the core
Logic cells                      48,190, 7,046 um2
Hold cells                       4,327, 285 um2, 4.05% of the logic area
SLVT cells                       4,039, 8.38%
Tree                             27 tree cells, 102 pads, 619 leaf tree buffers
Port buffers                     616
Fill                             134,713 decaps and fillers
Floorplan check                  15 passed, 0 failed
Scan shift simulation            17 chains of 59 to 445 flops, all passed
Sign-off checks run              slack, electrical, placement, routing, lvs:
                                 all passed
Run time                         tree 19 s, route 52 s, finish 5 s
===============================  ==============================================

4.4 Not met or not checked
--------------------------

The overflow stands against the target of none. The sign-off's drc was run on
run 3 only: it failed on rule M7.W.2 alone (3,500 markers in 141 of the 704
windows), all on the power grid's via arrays from M6 to M8, which draw
0.944 um of M7 under each strap against the deck's 0.64 um; run 8 has the same
grid. The sign-off's clocks check was run on run 1 only, where it passed. The
other sign-off groups (function, logic, power and drop, the SDC checks) were
not run on these layouts.

.. ============================================================================
.. spares.rst
.. Record of the release 1.2 revision and spare-cell ECO
.. ============================================================================

==========================
Release 1.2 ECO Record
==========================

1 Method
========

Release 1.2 makes register 3 ``REVISION`` (0x12) and adds spare cells (the
specification, sections 14.2 to 14.4) as an ECO on the routed database of
release 1.1, which make rebuilds from the released RTL, flow and patches. The
RTL and bench changes are ``eco/revision_rtl.patch`` and
``eco/revision_tb.patch``, applied by make after the two patches of release
1.1 to copies under ``build/spares``. The layout stages run on
``build/spares/layout`` in this order:

* ``scripts/spare_sites.py`` reads the final DEF of release 1.1 and chooses
  the sites of the spare groups and of the 8 revision tie pairs. A cell may
  take only sites that decaps and fillers hold. No other net's wire on M1 to
  M3 may lie over or within 45 nm of its signal pins, nor of the scan flop's
  M2 obstructions, and where no such place exists near a target the groups
  accept M3 wires over their pins (10 groups). Groups go first on a staggered
  grid (rows 20 um apart, groups 40 um apart along a row, alternate rows
  offset by 20 um), then in both SRAM channels at each mouth and about every
  36 um between, clear of the macros by 3 um and of the M6 crossing bands.
  Groups are then added at the logic cell farthest from any group until
  every logic cell lies within 28 um of a whole group. The pairs stand
  beside the ring node, at least 4 um inside the core edge.
* ``flow/spares_place.tcl`` places the pairs and groups by name on those
  sites, takes out the fill under them, ties every spare input to its
  group's ``TIELOx1`` and sets the spares and pairs ``dont_touch``.
* ``scripts/eco_cones.py`` copies the cones of all 16 reply data registers of
  the ring node from the netlist synthesized from the patched RTL. The tie
  outputs and every net they reach are never cut, no cut lands on an output
  port net, and the new cells and nets are named ``eco2_*`` apart from those
  of release 1.1. ``flow/eco_place.tcl`` and ``flow/eco_route.tcl`` of
  release 1.1 place the 60 cone cells, sweep the 62 cells of the old cones,
  and repair with every start cell, spare, pair and read-path net held. The
  wires of 161 nets within 0.6 um of a new cone cell on M1 to M3 are cleared.
  Clock tree nets are never cleared.
* ``flow/spares_hold.tcl``, ``flow/spares_scratch.tcl`` and
  ``scripts/def_splice.py`` route the 379 nets without wires (cone nets,
  cleared nets, the 61 tie nets and the 8 read-path nets) in a scratch copy
  read from DEF, in which every other routed net is held as special shapes of
  its own geometry, so that the router can neither move nor patch it. Only
  the routed nets' entries are spliced back into the DEF of the global
  route, and ``flow/spares_join.tcl`` makes the database from it. The router
  left no violation, and the finish stage's checker marked none.

2 Trials
========

Each trial below is a layout of the whole block, judged by the frozen
check's ``nets_rerouted`` and by the router's checker.

=====  ==========================================================  ==============================
Run    Change                                                      Result
=====  ==========================================================  ==============================
V1     Spare groups on pin-clean fill sites, the detailed route    9,129 nets routed again, 303
       of release 1.1 on the whole database                        of them clock nets
V2     Scratch route with every other net held, 9 nm of            297 nets changed, 2 clock
       clearance at the pins                                       root nets among them; 2
                                                                   router violations at a spare
                                                                   flop's M2 obstruction, whose
                                                                   reroute in the finish stage
                                                                   moved pin access elsewhere
V3     45 nm of clearance, the scan flop's M2 obstructions         361 nets routed again, no
       counted                                                     clock net, no violation
=====  ==========================================================  ==============================

In V1 the router patched or rerouted nets across most of the block: every
new instance and unrouted net opened a worker region, and within those
regions the router added access patches to existing nets. Of the changed
nets 8,877 differed by more than a short stub. The scratch route of V2 and
V3 keeps every net that the ECO did not touch as it was.

A further trial, run V4, routed the tie nets alone first, on M1 and M2
only, with the macros taken out of the scratch copy because their M4 pins
have no access with M2 on top. The router left 103 violations, 87 of them shorts
between tie wires and held wires, and the finish stage's checker rerouted 34
tie nets on all layers. That stage is not kept, so the tie nets are routed
with the other open nets on M1 to M7 (section 6).

3 Frozen Check and Size
=======================

The release 1.2 configuration (``signoff/nowra_ime_spares.toml``, name
``nowra_ime-spares``) checks ports, pins, pin order, the outline and the
placement against the final DEF of release 1.1. Its exceptions are the 62
swept cells of the old cones, written from the ECO's records by
``scripts/eco_frozen.py`` into ``signoff/nowra_ime_spares.frozen.toml``
(``make spares-frozen``). On the V3 layout it ended::

    PASS  frozen       6 of 6 items passed, 72 s
            note: placement: frozen.except allows 62 changes
    figures: cells_added=800 cells_removed=62 cells_resized=0 cells_moved=0 nets_rerouted=361

The records list 808 cells added. The frozen check's 800 leaves out the 8
unloaded tie cells, which have no net.

=================================  =====  =======================================
Kind                               Cells  Stage
=================================  =====  =======================================
Spare cells, 61 groups of 12       732    spare sites (12 of them ``SDFHx1``)
Revision tie cells, 8 pairs        16     spare sites (8 on the read path)
Cone logic of the reply registers  60     patch
Repair buffers                     0      repair
=================================  =====  =======================================

The goals of the configuration hold cells added at most 1,225 (748 spare and
tie cells and 477, 1% of the 47,720 placed logic cells of release 1.1), the
change other than spares and ties (added and removed, less 748) at most 477,
cells moved at 0 and nets routed again at 400. The project's own change
count (``make spares-checks``) gives 76 added, 16 tie cells and 60 cone
cells, and 62 removed, 0.29% of the placed logic cells, with no start cell
moved or resized. 705 decaps and fillers were under new cells.

4 Spares
========

``make spares-checks`` ended on the V3 layout::

    PASS spare groups: 61 whole groups of 12 cells
    PASS spare reach: 47734 logic cells within 29.65 um of a whole group's farthest corner, mean 15.82 um, 0 beyond 30 um
    PASS spare ties: 1525 spare inputs on the tie net of their group, each net driven by the group's own tie cell alone, no spare output connected
    PASS revision ties: 8 pairs side by side, read path on the cells of 0x12
    PASS change size: 76 added and 62 removed of 47720 placed logic cells (0.29%, limit 1%), 0 resized, 0 moved

The groups are given below by how they were placed.

=================================  ======  ==========================================
Groups                             Count   Notes
=================================  ======  ==========================================
Staggered grid                     30
SRAM channels                      12      6 in each, mouths included
Added for reach                    19      10 along the core's top and bottom rows,
                                           5 in the channels
With M3 wires over pins            10      no M3-clean place within 16 um of the target
In an M6 crossing band             3       g45 and g55 in the east channel's result
                                           band, g47 in the west channel's current
                                           block band
=================================  ======  ==========================================

The plan expects 50 to 60 groups. The grid and the channels' mouths and
middles alone, 42 groups, left cells along the core's top and bottom edges
and in the channels beyond 30 um. The channels' logic sits at the pin faces
along their whole length, and the result and current-block bands cover 25
and 49 um of the channels' height, so a cell at a band's middle is more than
30 um from any group outside the band. A trial held clear of every band
ended with a cell in the east channel 44 um from its nearest group. The three
groups in bands carry no M6 and draw only leakage.

The tie nets keep within their groups' outlines (no tie wire reaches past a
group's cell boxes), but they use M3 on all 61 groups and M4 on 17, where the
plan gives M1 and M2 (section 2).

5 Timing, Clocks and Drop
=========================

The figures before and after are given below. Release 1.1 is run E2, release
1.2 run V5, the clean build of commit ``b675bb5`` whose release 1.2 DEF is
the same byte for byte as V3's.

=======================================  ======================  ======================
Figure                                   Release 1.1 (E2)        Release 1.2 (V5)
=======================================  ======================  ======================
Setup slack, ``func`` at SS              +42.1 ps                +42.1 ps
Hold slack, ``func`` at FF               +8.3 ps                 +8.2 ps
Static drop, VDD and VSS                 2.74%, 2.65%            2.74%, 2.65%
Power at TT, workload                    101.3 mW                101.3 mW
Insertion, SS and FF                     321.4 ps, 197.8 ps      321.4 ps, 197.8 ps
Skew, SS and FF                          69.7 ps, 48.8 ps        69.7 ps, 48.8 ps
Port registers, SS                       290.5 to 311.1 ps       290.5 to 311.1 ps
Port registers, FF                       183.3 to 197.4 ps       183.2 to 197.4 ps
Hold buffers, share of cell area         3.66%                   3.62%
SLVT share of logic cells                7.59%                   7.59%
Placed logic cells, spares apart         47,720                  47,734
Spare cells                              none                    732 in 61 groups
Core scan chains, ring chain             444 to 449, 66          444 to 449, 66
Output port nets with inside loads       0                       0
Global route overflow                    11 edges                16 edges
Nets routed again by the ECO             1,829                   361
=======================================  ======================  ======================

The hold-buffer share counts the spares in the logic area. The power of
release 1.2 includes the spares' leakage, within the 0.1 mW of rounding.

``make spares-checks`` lists the clock arrival at every sink against release
1.1, at SS and FF, from the extracted layouts::

    clock change: 7223 sinks in the old layout, 7223 in the new, 7223 in both
    clock change: slow: mean +0.01 ps, from -0.14 to +0.74 ps
    clock change: fast: mean +0.00 ps, from -0.09 to +0.42 ps

The 61 spare flops are no sinks of the clock tree: the clock report lists
them as spares, none of them on ``clk``. The overflow is counted by routing
the placement globally afresh (``make spares-congestion``, which saves
nothing): 16 gcell edges over the reduced capacity, against 11 for release
1.1 by the same script.

6 Function, Logic and Views
===========================

The bench patched for release 1.2 holds the expected revision as one
parameter, 0x12, which the reply model's address 3 branch and the three
register 3 checks of the ring runs use. Its 12 runs pass on the patched RTL
and under the four-state simulator. Run on the release 1.1 RTL, it fails the
``ring``, ``ring_reset`` and both ``random`` runs (expected 0x12, read 0x00),
and so it does on a copy of the RTL that reads 0x13. Synthesis keeps the 16
tie cells by name (36,495 cells), and the equivalence job of the synthesized
netlist against the patched RTL passes. The reference model has no register
reads and regenerates every committed case byte for byte (``make
model-check``).

In run V5 the sign-off of ``nowra_ime-spares`` passed every check but the
record: bench 16 of 16, gate simulation 24 of 24, mutants and control
mutants 100%, coverage 100% of lines and branches, equivalence with the
synthesized netlist 6 of 6, the RTL check 7 of 7, structure 7 of 7 with the
unloaded tie cells raising nothing, crossings 7 of 7 (239), frozen 6 of 6,
goals 6 of 6, placement, grid, routing, power, drop, DRC and LVS, and every
timing check in both modes. The record check failed for want of a row, since
``runs/signoff.csv`` held none for ``nowra_ime-spares``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for nowra_ime-spares: run once with --record, and commit it

``make handoff`` writes the views of the release 1.2 layout, now with timing
views of ``shift`` too, and ``make spares-handoff-check`` compares both
modes with the block's own timing, port by port, one corner a session. In
run V5 it ended::

    Corner  Ports  Agree  Differ  Exception  Listed  No arc  Missing  Arcs not compared
    SS        786    766       0          2       2      18        0                 12
    TT        786    766       0          2       2      18        0                 12
    FF        786    766       0          2       2      18        0                 12
    check views: PASS at SS, TT, FF in func
    ...
    check views: PASS at SS, TT, FF in shift

In ``shift`` the two resets differ as in ``func`` and are listed, and the 18
ports without an arc are the reserved bits ``seed_data[7:5]`` and
``res_data[127:115]`` and ``scan_en`` and ``scan_mode``, which ``shift``
holds at 1. The early clock-to-output of ``cur_ready`` and ``fill_ready`` is
7 to 12 ps later in ``shift`` than in ``func`` at SS, because ``scan_mode``
moves the path from the core reset's synchronizer through another input of
the gate that forms them.

7 Failed, Changed or Unchecked
==============================

* The plan gives a group 13 cells, but its list of masters makes 12 (two
  ``NAND2x1``, two ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, two
  ``INVx2``, ``BUFx4``, ``SDFHx1``, ``TIELOx1``), 1.44 um2. The groups hold
  the 12 listed cells.
* The plan places two or three groups in each channel's middle rows, clear
  of the bands, and about 50 to 60 groups in all. Held clear of the bands,
  cells in the channels lay up to 44 um from a group. 61 groups, three of
  them in bands, meet the 30 um reach (section 4).
* The tie wires use M3 and, on 17 groups, M4 inside the group, where the
  plan gives M1 and M2 alone. Routing them on M1 and M2 left 87 shorts
  (section 2). Not met.
* In 10 groups the pins of some cells have an M3 wire of another net over
  them (section 1). Those wires were not cleared and no pin lacked access.
* The frozen check's ``cells_added`` (800) does not count the 8 unloaded
  tie cells that the records list (808).
* The release 1.1 stages held every start net ``dont_touch`` in its
  database; the spares stage lifts the flags before the patch and the
  repair stage sets them again on all but the new logic.
* The checks of the spares, the clock change and the scan checks ran on the
  V3 layout and again in run V5, which rebuilt it byte for byte. Each was
  seen to fail on a faulty copy of the final files (``make
  spares-checks-bad``): an open spare input, a loaded spare output, a group
  without its ``XOR2x1``, a group removed (395 cells beyond 30 um), both cells
  of a revision bit on its read path, the bit on the wrong cell, a change of
  1.29%, a missing clock sink, RVT cells made SLVT, and a spare flop named out
  of the spare pattern.
* Not checked: the views in a chip-level run, a fix made with the spares,
  and the switching of ``scan_en`` between the modes, which neither mode
  times.

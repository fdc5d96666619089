.. ============================================================================
.. metal.rst
.. Record of the release 1.3 metal-only fix
.. ============================================================================

==========================
Release 1.3 Fix Record
==========================

1 Method
========

Release 1.3 raises the weight that a ring reset loads from 4 to 16 and makes
``REVISION`` read 0x13 (the specification, section 14.5). It is made with the
spares of release 1.2, as it would be once the base layers are on masks:
every cell of release 1.2 keeps its master, place and orientation, fill and
decaps included, and only wires and vias on M1 to M4 and V1 to V3 change. The
RTL and bench changes are ``eco/metal_rtl.patch`` and ``eco/metal_tb.patch``,
applied by make after the four patches of releases 1.1 and 1.2 to copies
under ``build/metal``. The netlist synthesized from the patched RTL is the
reference for equivalence, and the final netlist is that of release 1.2 with
the spare connections. The layout stages run on ``build/metal/layout`` in
this order (``make metal-layout``):

* ``flow/metal_connect.tcl`` reads the final database of release 1.2 and
  finds by name the D pins of ``u_ring_node.weight[2]`` and ``[4]`` and their
  nets, the ``REVISION`` pair of bit 0, and the whole spare group nearest the
  middle of the two flops. The ring reset leaf net ``net6831`` (driven by the
  inverter ``rebuffer6831``, never the ``ring_rst_n`` port) was named in the
  stage as first written. Since release 1.4 the stage finds it by query: of
  the leaves of the buffer tree behind ``u_ring_reset_sync.stage2``, the one
  that equals ``ring_rst_n`` in scan mode and follows the second stage in
  function mode, and it fails on none or several. Rerun so on the release
  1.2 database, it wrote the same connected DEF and the same final DEF
  (``1d9fcf65...``), and run X1 rebuilt it so from a clean checkout. It
  checks that none of the five existing nets that it changes has a wire or
  via from V4 up, moves pins between nets, creates four nets, and clears the
  wires of every net whose pins changed. It creates, removes, moves or
  resizes no cell and runs no repair, buffering, tie, fill or decap step.
* ``flow/metal_scratch.tcl`` reads that layout from DEF, holds every other
  routed net as special shapes of its own geometry, and routes the changed
  nets with the router held to M1 to M4. The stage fails on any router
  marker, on an unrouted net and on a shape above M4.
  ``scripts/def_splice.py`` puts only their wires back into the connected
  DEF, and ``flow/spares_join.tcl`` reads it into a database.
* ``flow/metal_finish.tcl`` checks the placement and writes the final
  database, DEF, netlist and parasitics. It places no filler, moves no cell
  and routes nothing, since the finish stage of release 1.2 can reroute
  marked nets on M1 to M7 and move cells.

The stages took 0.6 s, 6.2 s, 0.6 s and 4.4 s (run W1). The connection stage
logged::

    metal: reset net6831 from rebuffer6831 (INVx2_ASAP7_75t_R), 28 pins
    metal: group g59 of 61 whole groups, 13.500 um from the weight flops
    metal: _21012_ lies on M1 to M4
    ...
    metal: 9 nets changed

2 Connections
=============

Synthesis built the reset of both flops into the logic ahead of their D
pins. Bit 2 takes ``D = load & data | ~load & weight | in_reset`` (an
``AO221``), bit 4 ``D = load & data & ~in_reset | ~load & weight`` (an
``AO32``), with ``load`` the write enable or the reset. Each fix therefore
takes that D net as it stands and the reset at the polarity of ``net6831``,
high out of reset, so bit 2 takes ``NAND2`` then ``INV`` (D and not in reset)
and bit 4 ``INV`` on the data then ``NAND2`` (D or in reset). One group,
``g59`` beside the ring node, serves both. The nets whose pins changed are
given below, from ``reports/connect.rpt``.

===========================================  =====================================================================
Net                                          Change
===========================================  =====================================================================
``_21012_``                                  leaves ``weight[2]/D``, goes to ``spare_g59_nand2_0/A``
``_21014_``                                  leaves ``weight[4]/D``, goes to ``spare_g59_inv_1/A``
``net6831``                                  gains ``spare_g59_nand2_0/B`` and ``spare_g59_nand2_1/B``
``spare_g59_tie_lo``                         loses both inputs of each ``NAND2x1`` and the input of each ``INVx2``
``eco2_u_ring_node_u_revision_revision_0_``  leaves ``u_tie_lo_0/L``, taken from ``u_tie_hi_0/H``
``metal_weight2_nand`` (new)                 ``spare_g59_nand2_0/Y`` to ``spare_g59_inv_0/A``
``metal_weight2_d`` (new)                    ``spare_g59_inv_0/Y`` to ``weight[2]/D``
``metal_weight4_inv`` (new)                  ``spare_g59_inv_1/Y`` to ``spare_g59_nand2_1/A``
``metal_weight4_d`` (new)                    ``spare_g59_nand2_1/Y`` to ``weight[4]/D``
===========================================  =====================================================================

The tie net loses exactly these six inputs, and the group's other eight
cells stay on it.

3 Route and Masks
=================

The scratch route held 58,477 routed nets and routed the 9 changed nets,
101 um of wire and 154 vias, all on M2 to M4, with none left open::

    metal scratch: 58477 routed nets held as special wires
    metal scratch: 9 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    metal scratch: 0 violations left by the router

No net needed M5, so the fix takes the seven masks M1 to M4 and V1 to V3 and
no more. ``make metal-layer-changes`` compares the two final DEFs shape by
shape (signal and special wiring); the layers whose shapes changed are given
below. Nothing of the special nets changed on any layer.

=====  ============  ==============  ====
Layer  Shapes added  Shapes removed  Nets
=====  ============  ==============  ====
M1     10            1               7
V1     19            13              9
M2     34            32              9
V2     31            32              7
M3     35            26              7
V3     24            7               6
M4     14            5               6
V4 up  0             0               0
=====  ============  ==============  ====

The old shapes of ``net6831`` on M2 to M4 were removed and laid again with
the two new branches, because the connection stage clears a changed net
whole.

4 Frozen Check and Goals
========================

The release 1.3 configuration (``signoff/nowra_ime_metal.toml``, name
``nowra_ime-metal``) holds ports, pins, pin order, the outline, the
placement, the base layers and the clock tree to the final DEF of release
1.2, and lists V4 and every layer above it under ``layers``, with no
exception. In run W1 it ended::

    PASS  frozen       19 of 19 items passed, 134 s
            pass placement: 0 changes
            pass base_layers: 0 changes
            pass clock_tree: 0 changes
            pass layer/V4: 0 changes
            ...
            pass layer/Pad: 0 changes
    figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=9

The frozen check counts only cells with a connected pin. The high tie of bit
0 had no net and now drives the read path (counted as added), and its low tie
lost its only connection (counted as removed). The goals hold cells added and
removed at 1 each for that reason, resized and moved at 0, and nets routed
again at the 9 nets that the connection stage lists. The placement and base
layer items show that no cell changed.

5 Timing, Clocks and Drop
=========================

The figures before and after are given below. Release 1.2 is run V7, the
clean build of commit ``433b264``, and release 1.3 run W1.

=======================================  ======================  ======================
Figure                                   Release 1.2 (V7)        Release 1.3 (W1)
=======================================  ======================  ======================
Setup slack, ``func`` at SS              +42.1 ps                +42.1 ps
Hold slack, ``func`` at FF               +8.2 ps                 +8.2 ps
Hold slack, ``func`` at SS               +20.9 ps                +20.9 ps
Static drop, VDD and VSS                 2.74%, 2.65%            2.74%, 2.65%
Power at TT, workload                    101.3 mW                101.3 mW
Insertion, SS and FF                     321.4 ps, 197.8 ps      321.4 ps, 197.8 ps
Skew, SS and FF                          69.7 ps, 48.8 ps        69.7 ps, 48.8 ps
Port registers, SS                       290.5 to 311.1 ps       290.5 to 311.1 ps
Port registers, FF                       183.2 to 197.4 ps       183.2 to 197.4 ps
Hold buffers, share of cell area         3.62%                   3.62%
Wire length                              833,473 um              833,528 um
Nets routed again                        361                     9
=======================================  ======================  ======================

``make metal-own-checks`` lists the clock arrival at every sink against
release 1.2, at SS and FF, from the extracted layouts. The largest change
is 0.06 ps::

    clock change: 7223 sinks in the old layout, 7223 in the new, 7223 in both
    clock change: slow: mean -0.00 ps, from -0.06 to +0.00 ps
    clock change: fast: mean -0.00 ps, from -0.03 to +0.00 ps

The two spare gates lengthen the D paths of two ``ring_clk`` registers
(5.0 ns period). The worst setup and hold slacks of the block, at every
corner and in both modes, are those of release 1.2.

6 Spares Left
=============

``make metal-fix-check`` checks the fix from the two DEFs and the connection
record. In run W1 it gave::

    PASS fix gates: bits 2 and 4 through spare_g59_inv_0, spare_g59_inv_1, spare_g59_nand2_0, spare_g59_nand2_1 of g59, each old D net on its gate alone
    PASS changed nets: 9 nets with other pins, 4 of them new, as recorded
    PASS fix drivers: 9 changed nets, each with one driver, no pin on two nets
    PASS spares used: 4 spares changed, exactly the fix gates, every input on a fix net or its tie net, every output loaded, the other 728 spares as in the start
    PASS reset net: net6831, the synchronized ring reset (active low) on M1 to M4, gains exactly spare_g59_nand2_0/B and spare_g59_nand2_1/B and loses nothing
    PASS placement: 194476 components, fill and decaps included, none added, removed, resized, moved or turned
    PASS revision ties: 8 pairs side by side, read path on the cells of 0x13
    PASS whole groups: 60 of 61 groups keep only their tie connections, g59 used
    FIGURE spare reach: 47734 logic cells within 30.37 um of the farthest cell of their nearest whole group, mean 15.89 um, 3 beyond 30 um

The check takes the gates' functions from the Liberty views and the reset
net's function from the synchronizer (``scan_mode ? ring_rst_n : stage2``),
so a gate of the wrong kind or a reset of the other polarity fails. 60 groups
(720 cells) stay whole. With ``g59`` used, three logic cells by the ring node
are 30.37 um at most from a whole group, against 29.65 um in release 1.2. The
figure is listed and holds no bar, since a fix always uses some group.

7 Function, Logic and Views
===========================

The bench patched for release 1.3 holds the default weight as a parameter
(16) beside the revision (0x13), and uses it in the reply model after a ring
reset, in every default check and for the core's weight after a reset. The
case generator has one new case, ``defaults``, of three two-reference blocks
at weights 16 and 4, 16 and 16, and 16 and 16, in which each window holds a
near and a far match so that weights 4 and 16 give different results. Every
earlier case regenerates byte for byte (``make model-check``). The runs that
changed are given below.

===============================  ==========================================================================
Run                              Change
===============================  ==========================================================================
``ring_reset``                   Its probe is the first reference of the second ``defaults`` block, at 16
                                 after 4: at 16 frame (2, -1), SAD 241, at 4 frame (20, -6), SAD 11. The
                                 run never writes the probe's weight. Its first round starts with the
                                 first block at 16 right after the power-on resets, with no write.

``core_reset``                   The case weight (4) is written once at the start and waits for the
                                 crossing. Every later core reset reloads it, and the slowed-ring step
                                 restores it rather than a literal 4.

``both_resets``                  The scan-mode step takes the last ``defaults`` block (both at 16), so its
                                 results do not depend on when the reload crosses. The step with both
                                 resets together and the ring reset sweep compare with the default.

``bias_resets``                  After the ring reset during the first reference, the run checks that
                                 ``WEIGHT`` reads the default, writes the case weight and waits for the
                                 crossing before the second reference's last fill word.

``xcheck`` (four-state)          Runs the last two ``defaults`` blocks, all at 16, after its ring reset.

Every other run                  The first reference is held at its last fill word until the case weight
                                 has been written and has crossed, as the bench already did on a weight
                                 change.
===============================  ==========================================================================

No check was dropped. The 12 runs pass on the patched RTL, and 8 of them fail
on the release 1.2 RTL (``make metal-bench-old``): ``workload``, ``ring``,
``both_resets``, ``bias`` and ``bias_resets`` read ``WEIGHT`` as 4 (expected
0x10), both ``random`` runs read register 3 as 0x12, and ``ring_reset``
scores the first reference after power-on at 4. To show that the probe alone
catches the old default, a copy of the bench with the revision at 0x12 and
the weight written before its first round was run once on the release 1.2
RTL and failed at the probe. That copy is not kept.

Synthesis of the patched RTL keeps the 16 tie cells (36,155 cells against
36,495 for release 1.2, from the same script), ``u_tie_hi_0`` drives bit 0,
and the equivalence job against the patched RTL passes. In run W1 the
sign-off of ``nowra_ime-metal`` passed every check but the record: bench 16
of 16, gate simulation 24 of 24 on the synthesized and the final netlist,
mutants 30 of 30 and 20 of 20, coverage 100% of lines and branches,
equivalence of the final netlist with the synthesized one 6 of 6 (7,223
registers), the RTL check 7 of 7, structure, crossings (239), frozen 19 of
19, goals 7 of 7, placement, grid, routing, power, drop, DRC, LVS and every
timing check in both modes. The record check failed for want of a row::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for nowra_ime-metal: run once with --record, and commit it

Run W2 wrote that row. ``make handoff`` writes the views of the release 1.3
layout, and ``make metal-handoff-check`` compares both modes with the
block's own timing, port by port, one corner a session. In run W1 it gave
766 of 786 ports agreeing at SS, TT and FF in each mode, the two resets
listed and 18 ports without an arc, as in release 1.2.

8 Failed, Changed or Unchecked
==============================

* The connection stage measures a group's distance from the middle of the
  two flops (13.5 um for ``g59``), and the fix check from the worse of the
  two flops (15.12 um, against 20.14 um for ``g02``). Both choose ``g59``.
* The fix check accepts only the planned gates (``INVx2`` and ``NAND2x1`` in
  the planned order) and finds the reset's function through the names
  ``u_ring_reset_sync.stage2``, ``scan_mode`` and ``ring_rst_n``. An
  equivalent fix with other gates would be refused.
* The check's placement item compares master, place and orientation, not
  the placement status. The frozen check's placement and base-layer items
  cover the status.
* The layer table compares shapes exactly, so a wire that the router laid
  again in other pieces counts as removed and added.
* ``make metal-bench-old`` was never seen to fail for a run that left no log.
  The four-state run was not run on the release 1.2 RTL.
* The router's checker ran only in the scratch copy, on the changed nets
  among the held shapes. The sign-off's routing and DRC checks ran on the
  whole final layout and passed.
* A spare flop, the case of a fix that needs a clock and a scan chain, has
  still not been used.

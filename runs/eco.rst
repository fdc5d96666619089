.. ============================================================================
.. eco.rst
.. Record of the release 1.1 field-bias ECO
.. ============================================================================

==========================
Release 1.1 ECO Record
==========================

1 Method
========

Release 1.1 adds ``FIELD_BIAS`` (the specification, sections 4.4 and 14) as a
functional ECO on the routed database of release 1.0, which make rebuilds
from the released RTL and flow. The RTL change is ``eco/field_bias_rtl.patch``
and the bench change ``eco/field_bias_tb.patch``, both applied by make to
copies under ``build/eco``. The ECO's stages are ``flow/eco_place.tcl``,
``flow/eco_route.tcl`` and ``flow/eco_droute.tcl``, after which the finish
stage and GDS of release 1.0 run on the ECO's folder.

* The patched copy is synthesized with the project's synthesis script.
  ``scripts/eco_cones.py`` simulates the routed netlist and the new one on the
  same random values (16,384 patterns) and copies back from the new netlist
  the D cones of the 35 new registers and of the 16 registers that the change
  reaches (``u_ring_node`` ``head_data`` and ``tail_data`` bits 1 to 7, and
  ``u_mode_decide`` ``head_data[103]`` and ``spare_data[103]``, the field-mode
  bit). A cone is cut where a net of the routed netlist carries the same
  values, never in the fan-out of a new register. The equivalence check of
  the final netlist with the patched RTL is the proof.
* The old cones' 74 cells drive nothing once their registers take the new
  cones, and are swept.
* Output ports: 25 get a new ``BUFx3`` of their own, and at ``res_valid`` and
  ``ring_in_ready``, which already had port buffers, the inside loads move to
  the buffer's input. The inside loads of ``ring_out_data[1]`` to ``[7]``
  were part of the replaced ring-node logic.
* New cells go to the mean of the cells they connect to, pushed clear of the
  macros and the three SRAM channels, and are legalized with three free
  sites each side, with every start cell locked and every decap and filler
  lifted. Each lifted decap or filler that no new cell covers is put back with
  its name, master and place, and the gaps take plain fillers.
* The 35 new flops join the nearest ungated leaf of their clock, at most
  three a leaf. At placement each new flop's clock arrival lay within 1.8 ps
  of the range of the other sinks on its leaf (``eco: leaf arrival`` lines of
  the patch stage's log). They join the scan chains of their clock
  ahead of the nearest chain flop, at most four to a chain.
* Repair of setup, hold and slew runs with every start cell and untouched
  net held (do-not-touch), then the new logic is routed: incremental global
  route, and detailed route with the wires of every net that lies on M1 to M3
  within 0.6 um of a new cell cleared.

2 Frozen Check and Size
=======================

The ECO configuration (``signoff/nowra_ime_eco.toml``, name
``nowra_ime-bias``) checks ports, pins, pin order, the outline and the
placement against the final DEF of release 1.0. Its exceptions are the 74
swept cells, written from the ECO's records by ``scripts/eco_frozen.py``
into ``signoff/nowra_ime_eco.frozen.toml`` (``make eco-frozen``; ``make
signoff`` fails if the committed file differs from a fresh one). The check
does not compare fill: a first try that also listed the decaps and fillers
under new cells failed with "325 frozen.except names that match no change",
so those are listed only in the ECO's records.

The frozen check ended::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 74 changes
    figures: cells_added=266 cells_removed=74 cells_resized=0 cells_moved=0 nets_rerouted=1829

The cells added are given below.

==========================  =====  ==============================================
Kind                        Cells  Stage
==========================  =====  ==============================================
Cone logic                  183    patch (71 inverters, 23 full adders)
Scan flops (``SDFHx1``)     35     patch
Output port buffers         25     patch
Repair buffers              15     repair of setup and slew
Hold buffers                8      hold repair
==========================  =====  ==============================================

Added and removed together are 340 cells against the goal of 475, 1% of the
47,528 placed logic cells of release 1.0. No start cell moved or was resized.
341 decaps and fillers were under new cells (293 in the patch stage, 48 in
the repair stage). 1,829 nets were routed again, of which about 1,430 only
because their wires lay over a new cell.

3 Timing, Clocks and Drop
=========================

The figures before and after are given below. Release 1.0 is run R1, release
1.1 run E2. Figures resting on the SRAM's typical-only view or power estimate
are estimates.

=======================================  ======================  ======================
Figure                                   Release 1.0 (R1)        Release 1.1 (E2)
=======================================  ======================  ======================
Setup slack, ``func`` at SS              +43.5 ps                +42.1 ps
Hold slack, ``func`` at FF               +8.4 ps                 +8.3 ps
Static drop, VDD and VSS                 2.74%, 2.65%            2.74%, 2.65%
Power at TT, workload                    101.2 mW                101.3 mW
Insertion, SS and FF                     321.4 ps, 197.5 ps      321.4 ps, 197.8 ps
Skew, SS and FF                          69.8 ps, 48.7 ps        69.7 ps, 48.8 ps
Port registers, SS                       290.6 to 310.4 ps       290.5 to 311.1 ps
Port registers, FF                       182.3 to 197.3 ps       183.3 to 197.4 ps
Hold buffers, share of cell area         3.67%                   3.66%
SLVT share of logic cells                7.56%                   7.59%
Placed logic cells                       47,528                  47,720
Core scan chains, ring chain             444 to 445, 59          444 to 449, 66
Output port nets with inside loads       34                      0
Global route overflow                    38 edges                11 edges
=======================================  ======================  ======================

The overflow is counted by routing the placement globally afresh with the
flow's 25% capacity reduction (``make eco-congestion``, which saves nothing).
The ECO itself routes incrementally on the guides of release 1.0, and its
own global route ended with 4 gcell edges over the reduced capacity, all with
free tracks. The 11 edges lie at the east inner macro face, where the new
port buffers' nets cross; the 38 of release 1.0 by the same script lie in the
west channel and at the macro pin faces.

The new compare path, from the best-select cost registers through the
three-operand sum to ``u_mode_decide.head_data[103]``, missed setup by 83 ps
at SS when placed and met it with 19.6 ps after repair, which sized 209 of the
new cells and added 15 buffers.

4 Hand-off Views
================

``make handoff`` writes the views of the ECO layout, and ``make
handoff-check`` compares every port's clock-to-output, setup and hold in the
SS, TT and FF views with the block's own extracted timing at that corner,
one corner a session, at 20 ps of input and clock slew and 5 fF outside each
output. It ended::

    Corner  Ports  Agree  Differ  Exception  Listed  No arc  Missing  Arcs not compared
    SS        786    766       0          2       2      18        0                 12
    TT        786    766       0          2       2      18        0                 12
    FF        786    766       0          2       2      18        0                 12
    check views: PASS at SS, TT, FF

The largest difference of an agreeing port was 2.1 ps (``cur_data[223]``
setup at SS). The two listed ports are the resets, which the block bounds by
a maximum delay from the port with the clock latency ignored, and which a
view times as a plain setup (``rst_n`` 418 ps in the view against 696 ps in
the block at SS). The 18 ports without an arc are the reserved and
case-held ports.

The 811 ps that the views of release 1.0 gave ``res_data[14]`` and
``res_data[15]`` at SS came from the port net of ``res_data[13]``, which also
drove their buffers. The view's late arc of an output reached through another
output's port net is timed with that net at its maximum capacitance
(92.16 fF); ``set_load 85.7`` on ``res_data[13]`` in the block's own timing
gave 798.7 ps, against 799.3 ps in the view before derating. The views of
release 1.0 also had no derate in their clock-to-output arcs, which the
hand-off stage now applies. In release 1.1 ``res_data[14]`` and
``res_data[15]`` agree with the block, and ``res_`` reads at most 606 ps at
SS.

5 Function and Logic
====================

The patched bench runs 12 runs in Verilator: the 10 of release 1.0, with
each result checked against the bias its reference captured and the ring and
random runs writing biases, and ``bias`` and ``bias_resets`` (the
specification, section 14, and ``tests/cases/README.rst``). All 12 pass on
the patched RTL (about 4 s) and under the four-state simulator, and the
sign-off's gate-level run of the ECO netlist passed 24 of 24 items. On the
patched design the sign-off's mutants caught 30 of 30 and 20 of 20, and
coverage was 451 of 451 lines and 205 of 205 branches. Equivalence of the
ECO netlist with the patched RTL passed 6 of 6 items, the RTL check 7 of 7,
and crossings 7 of 7 with ``u_ring_node.field_bias`` named in the qualified
held-word entry (239 crossings). The reference model regenerates every case
of release 1.0 byte for byte (``make model-check``, 46 files).

A second mutant draw (``--seed 2``) left 4 survivors in the control draw,
all in logic of release 1.0. The ``core_reset`` run now ends with two trains
of core resets and catches one of them (``status_send`` in
``status_pending``), giving 17 of 20. The other three change no port and no
specified behaviour, by the reasoning below, so no test was forced:

* the reset value of ``u_cfg_toggle_sync.stage1``: the synchronizer's output
  feeds only the change detection, which stays disarmed for three cycles
  after the reset, by which time the stage holds a sample;
* ``status_request_seen`` stuck at 1: it can only add or drop a resend of a
  count already sent, and ``STATUS`` takes the same values;
* ``pass[2]`` toggling while the search is idle: every reader of ``pass`` is
  gated by ``active``, a load or a valid step, and a start clears it.

6 Failed, Changed or Unchecked
==============================

* The first layouts of the ECO failed in the router. A new inverter had no
  pin access where it stood among wires of other nets, and a group of new
  cells sharing one target packed their pins under dense old routing, which
  left 37 shorts and spacing faults on M1. The stages now clear the wires
  within 0.6 um of new cells on M1 to M3, pad new cells by three sites, and
  the detailed route stage trades a cell that has no pin access for nearby
  fill and runs again. In the final layout no cell needed it.
* Resized new cells at first overlapped the fill put back around them
  (the finish stage's placement check failed on three cells); repair's
  legalization now moves every new cell and puts fill back around all of
  them.
* A first cut of the cones joined new logic straight to input port nets,
  past the port buffers of release 1.0, and the electrical check failed
  ``port_buffers`` on 10 ring inputs. Input cuts now take the buffered net.
* The new output port buffers of ``res_`` could not stand at their pins,
  which face the east outer macros across an SRAM channel. They stand at the
  west face of the east inner column, about 86 um from the pins, and their
  nets cross the channel on the upper layers as the port nets of release 1.0
  did.
* The 34 output port nets counted in the release 1.0 DEF are one fewer than
  the 35 named when the ECO was planned.
* The overflow row stays in ``signoff/pending`` for both layouts (section 3).
* Not checked: the views in a chip-level run (there is no top), the ``shift``
  views against block timing, and the combinational arcs of the views.

.. ============================================================================
.. integration.rst
.. Integration notes for the transcoder chip
.. ============================================================================

===============================
Nowra-IME Integration Notes
===============================

1 Design
========

``nowra_ime`` is a flat hard block of 316.44 by 211.68 um in ASAP7, with 18
``fakeram7_64x256`` macros inside. The transcoder chip carries eight instances,
each serving two 1080i60 channels. The outline is derived from the synthesized
area at RTL freeze (the specification, section 9.1). The function is given by
the specification, and the ports, words and order rules by the document
"Nowra-IME Interface". Signals inside the block use M1 to M7 and the supply
grid uses M8 and M9 (the specification, section 11).

The block is delivered as the three layouts of release 1.6, each laid out
afresh from its netlist: ``nowra_ime-status`` on release 1.3's outline at
943 ps, the compact derivative ``nowra_ime-compact`` (section 11) and the
1.2 GHz grade ``nowra_ime-fast`` (section 12). ``nowra_ime-status`` takes
release 1.3's place on the chip with the same outline, pins and bumps, but
every mask is new. These notes describe it unless a section names another
layout. For the chip, release 1.6 differs from release 1.3 in the items below
(the specification, section 14.8).

* ``STATUS`` reads 0 after a ring reset until the status handshake completes
  (section 5).
* ``REVISION`` reads 0x16 (section 6).
* The SRAM's setup and hold are timed at 55 ps, the library's 50 ps with the
  SRAM derate, in every mode and corner (section 10).

Release 1.1 adds a bias against field mode in ``CONTROL`` bits 7 to 1, release
1.2 the read-only ``REVISION`` register at address 3 and spare cells, and
release 1.3 raises the default weight from 4 to 16. Each of them is an ECO on
the routed layout of the release before it, release 1.3 in metal alone.
Releases 1.4 and 1.5 add the compact derivative and the grade, both with
release 1.3's function. The layouts of releases 1.0 to 1.5 are no longer
built.

Every instance sits between the stages listed below.

==================================  ==============================  ======  ============
Neighbour                           Interface                       Edge    Clock
==================================  ==============================  ======  ============
Seed source                         ``seed_``                       north   ``clk``
Frame-store fetcher                 ``fill_``                       north   ``clk``
Deinterlacing front end             ``cur_``                        west    ``clk``
Encoder                             ``res_``                        east    ``clk``
Previous node or ring controller    ``ring_in_``                    south   ``ring_clk``
Next node or ring controller        ``ring_out_``                   south   ``ring_clk``
==================================  ==============================  ======  ============

2 Hand-off Views
================

The views are those of ``nowra_ime-status``. ``make status-handoff`` builds
them from its final layout into ``build/status/handoff/``, and they are never
committed. Those of the derivative and the grade are given in sections 11.4
and 12.2. The views are listed below. The figures in these notes are those of
run X6, the whole sign-off of release 1.6 (``make signoff``) from a clean
checkout, unless a section names another run.

=========================  ==================================================================
File                       Content
=========================  ==================================================================
``nowra_ime.gds``          layout with the standard cells' layouts merged
``nowra_ime.lef``          abstract with the outline, signal and supply pins and obstructions
``nowra_ime_SS.lib``       timing model at SS (0.63 V, 100 C)
``nowra_ime_TT.lib``       timing model at TT (0.70 V, 25 C)
``nowra_ime_FF.lib``       timing model at FF (0.77 V, 0 C)
``nowra_ime_shift_*.lib``  timing models of ``shift`` at SS, TT and FF
``nowra_ime.v``            final netlist, without fill and tap cells
``nowra_ime.spef``         parasitics of the final layout
``nowra_ime_func.sdc``     constraints of ``func`` as the chip reads them
``nowra_ime_shift.sdc``    constraints of ``shift`` as the chip reads them
``clock_report.rpt``       clock insertion, skew and slew per sink class at SS and FF
``port_timing.txt``        setup and clock-to-output of the models per interface (section 7)
=========================  ==================================================================

The views are read as follows.

* The abstract obstructs M1 to M8 over the whole block. On M9 the supply
  straps are obstructions except where the bumps of section 8 land, and those
  pieces are the ``VDD`` and ``VSS`` pins (28 of 1 by 16 um on each net). The
  pins show the chip where its bumps must land, because the block's drop is
  computed with the grid fed there and nowhere else. The straps between the
  bump columns have no pin, since no bump lands on them.
* Each timing model is written in a session with its corner alone loaded, from
  the constraints of its mode (``func``, or ``shift`` for the
  ``nowra_ime_shift_*`` models) without the port driving cell. The port load does
  not enter a model, whose output arcs are tables over the load. Its arcs
  count from the block's ``clk`` or ``ring_clk`` pin and include the block's own
  clock tree and derates (5% on cells and wires, 10% on the SRAM), in the
  delay arcs as in the checks. They leave
  out the clock uncertainty, which only the minimum period includes, and the
  path exceptions that name a ``-to`` or ``-through`` point. The chip should
  not derate the instance's arcs again.
* ASAP7 has one set of extraction rules, so one SPEF serves every corner.
* The SDC of each mode holds the block's clocks, case analysis, exceptions
  and port budgets, resolved to plain commands. Each budget counts from the
  register nearest the mean arrival at SS and FF together, which the SDC
  names as the reference pin of the port's delays. Names are those of the
  block, so the chip prefixes the instance path. The port driver and load of
  the block's own sign-off are left out, because the chip's neighbours take
  their place.

3 Pins
======

Signal pins are minimum shapes on the die edge (24 by 84 nm on M5, 70 by
32 nm on M6), placed as given below. Coordinates are from the block's lower
left corner.

=======  =====  ===============================================  ======  ==========================
Edge     Layer  Ports                                            Pins    Span along the edge
=======  =====  ===============================================  ======  ==========================
north    M5     ``fill_``                                        258     x = 87.8 to 228.7 um
north    M5     ``seed_``                                        66      x = 137.3 to 177.9 um
west     M6     ``cur_``                                         258     y = 81.2 to 130.5 um
east     M6     ``res_``                                         130     y = 93.5 to 118.2 um
south    M5     ``ring_in_``                                     18      x = 121.1 to 150.7 um
south    M5     ``ring_rst_n``, ``ring_clk``                     2       x = 152.5 and 154.2 um
south    M5     ``clk``                                          1       x = 158.22 um
south    M5     ``rst_n``, ``scan_en``, ``scan_mode``            3       x = 162.2 to 165.2 um
south    M5     ``scan_ring_in``, ``scan_ring_out``              2       x = 166.7 and 168.2 um
south    M5     ``ring_out_``                                    18      x = 169.7 to 195.4 um
south    M5     ``scan_in``, ``scan_out``                        32      x = 7.6 to 308.8 um
top      M9     ``VDD``, ``VSS``                                 56      pieces of the straps under the bumps
=======  =====  ===============================================  ======  ==========================

4 Clocks
========

The block builds its ``clk`` tree to a nominal arrival at its port registers,
the registers that launch or capture the ``seed_``, ``fill_``, ``cur_`` and
``res_`` ports. The chip must bring ``clk`` to every stage's clock pin at the
same time, and the fetcher, the encoder, the seed source and the front end
must build their own trees to the same nominal at their port registers, so
that a hand-off between the stages carries no skew budget. The nominal and
the figures of the routed block (run X6, from its clock report) are given
below. Arrivals are in ps from the ``clk`` pin, midway between early and late.

==========================================  ===========  ===========  ================  ================
Quantity                                    Nominal, SS  Nominal, FF  Run X6, SS        Run X6, FF
==========================================  ===========  ===========  ================  ================
Arrival at the port registers               300 +- 25    190 +- 25    286.3 to 319.4    183.9 to 205.7
Mean arrival at the port registers                                    300.7             194.3
Insertion to the flop clock pins            at most 350  at most 350  332.0             206.7
Insertion to the SRAM clock pins            at most 350  at most 350  288.1             186.6
Skew over the flop clock pins                                         45.6              23.2
Skew over the SRAM clock pins                                         34.4              25.6
Skew over all sinks                         at most 80   at most 80   78.3              45.7
SRAM clock pins ahead of the flops          at most 45   about 25     36.1              21.5
Worst clock slew at the flop clock pins                               38.4              21.9
Worst clock slew at the SRAM clock pins                               27.6              15.6
==========================================  ===========  ===========  ================  ================

``clk`` enters at the centre of the south edge. ``ring_clk`` has its own small
tree, which the clock report does not cover, and in ``shift`` both clocks run
at 100 MHz.

5 Resets
========

The two resets of the block are resets of the chip, not of the block alone.
What must be reset with each of them is given below.

==============  ==========================================================  ========================
Reset           Asserted together with                                      Minimum length
==============  ==========================================================  ========================
``rst_n``       the seed source, the fetcher, the front end and the         4 periods of ``clk``
                encoder
``ring_rst_n``  the ring controller and every ring node of the chip         4 periods of
                                                                            ``ring_clk``
==============  ==========================================================  ========================

The clock of each domain must run during its reset. Each reset asserts
asynchronously and is released through a synchronizer two rising edges later.
``rst_n`` resets the whole core clock domain, so every stream restarts at a
block boundary and every reference in flight is dropped. Every ready and valid
output falls within two periods of its clock after the reset input, counting
the outside delay of its interface. A source may offer its first transfer in
the first cycle after release and must hold it until the ready output rises,
which happens within 4 cycles, and for ``fill_ready`` within 4 cycles of the
transfer of its reference's seed.

``ring_rst_n`` resets the whole register ring, so it goes to all eight
instances and the controller together. Packets in flight anywhere on the ring
are dropped, and the controller must send again every request that has not had
its reply. After release the registers read their defaults, and ``STATUS``
reads 0 until the status handshake has completed and then the core's count
(the specification, sections 2.3 and 7.3). The ring takes the first status
toggle after its reset as seen and does not load the held word, which can
still hold a count sent before the reset. Earlier releases load that word, so
in them a read before the handshake completes can return the old count.

The block times each reset as an asynchronous input. Its path into the domain
is bounded to one period of its clock and its path to the ready and valid
outputs to two periods, with no hold check. The timing models still give the
resets a setup arc and the ready and valid outputs a combinational arc from
their reset, so the chip must carry these bounds from the mode SDC.

6 Data Streams and Register Ring
================================

The fetcher must derive the window centre from each seed by the rule of the
specification, section 5, which also lists test examples. It sends the 64
fill words of a reference in the order of the interface, section 2.2, after
the reference's seed, and pads pixels outside the picture itself. The front
end sends each current block once, whatever its number of references
(interface, section 2.3). Results return in the order of the seeds.

The seed, fill and current streams are independent. A source must not wait for
one stream before offering another, because the block can hold one ready low
until another transfer arrives (interface, section 4).

The ring is a daisy chain with one node in every instance. The controller
drives node 0, each node's ``ring_out_`` ports drive the ``ring_in_`` ports of
the next, and node 7 returns to the controller. ``ring_clk`` and
``ring_rst_n`` are common to all eight nodes. Counting from the controller,
node ``n`` (0 to 7) is addressed by a request with a hop count of ``n``. A node
claims a request whose hop count is zero and replaces it by a reply with the
reply flag set. Replies pass every node unchanged and are consumed only by the
controller. A request sent with a hop count of 8 or more passes all eight
nodes and returns to the controller as a request. The packet and the
registers are defined in the interface, section 3.

In release 1.1 ``CONTROL`` bits 7 to 1 hold ``FIELD_BIAS``, which release 1.0
does not store. Software written to release 1.0 may write ones into these
bits. Release 1.0 ignores them, but release 1.1 takes them as a bias against
field mode and returns them on a read, so such software must write bits 7 to
1 as zero to keep the results of release 1.0.

Software can tell the releases apart by reading register 3 of a node. Release
1.6 returns ``REVISION`` there as 0x16 (major 1 in bits 7 to 4 and minor 6 in
bits 3 to 0). Releases 1.3 to 1.5 return 0x13 and release 1.2 0x12, while
releases 1.0 and 1.1 return zero. All three layouts of release 1.6 return
0x16, because ``REVISION`` numbers the function and all three carry that of
release 1.6. A write to register 3 is ignored in every release, and its reply
carries the same value as a read. A fix made in metal alone also changes
``REVISION``, by moving the connection of a bit to the other tie cell of its
pair (the specification, section 14.3), so software that depends on a fix
should compare the value rather than test it for zero.

After a ring reset releases 1.3 to 1.6 score references with a weight of 16
until software writes ``WEIGHT``, where releases 1.0 to 1.2 use 4. Software
that relies on the default must write the weight it wants after every ring
reset.

The ring ports of each instance lie on its south edge, ``ring_in_`` west of
``clk`` and ``ring_out_`` east of it. Between two instances the path from one
node's clock pin to the next node's register takes the clock-to-output of
``ring_out_`` plus the setup of ``ring_in_`` (about 0.95 ns at SS, section
7), which leaves the rest of the 5.0 ns period to the chip's wire and its
``ring_clk`` skew between the instances.

7 Port Budgets and Timing Views
===============================

The outside delay of each interface is counted from the mean clock arrival at
the port registers. The ready output of an interface carries the same delay as
its inputs, and the minimum outside delay is 0 on every port. In the block's
own sign-off every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output
loaded with 5 fF. The budgets are given below, with the part of the period
left inside the block.

==============  ======  ==================  ==========  ========
Interface       Edge    Clock               Outside     Inside
==============  ======  ==================  ==========  ========
``seed_``       north   ``clk``             377 ps      566 ps
``fill_``       north   ``clk``             519 ps      424 ps
``cur_``        west    ``clk``             424 ps      519 ps
``res_``        east    ``clk``             472 ps      471 ps
``ring_``       south   ``ring_clk``        2.0 ns      3.0 ns
``scan_``       south   ``clk``, ``func``   472 ps      471 ps
``scan_ring_``  south   ``ring_clk``,       2.5 ns      2.5 ns
                        ``func``
``scan_``       south   both, ``shift``     4.0 ns      6.0 ns
==============  ======  ==================  ==========  ========

The views present the figures below, read by ``scripts/handoff_table.py``
from the views written by ``make status-handoff`` in run X6
(``build/status/handoff/port_timing.txt``). Each is the worst over an
interface's timed ports at SS and FF, in ps from the block's clock pin, at
20 ps of clock and input slew and 5 fF outside each output. The views carry
the design's early and late derates in their delay arcs as in their checks.

==============  ============  =======  ========  ========  =======  ======  ======  ======  ======
Interface       Clock         Inputs   Setup SS  Setup FF  Outputs  Out SS  Out FF  Budget  Inside
==============  ============  =======  ========  ========  =======  ======  ======  ======  ======
``seed_``       ``clk``       62/65    -31       -56       1/1      588     360     377     566
``fill_``       ``clk``       257/257  -7        -27       1/1      577     356     519     424
``cur_``        ``clk``       257/257  -19       -53       1/1      608     389     424     519
``res_``        ``clk``       1/1      -71       -78       116/129  593     364     472     471
``ring_in_``    ``ring_clk``  17/17    538       257       1/1      383     188     2000    3000
``ring_out_``   ``ring_clk``  1/1      440       213       17/17    411     204     2000    3000
``scan_``       ``clk``       16/18    -52       -75       16/16    557     316     472     471
``scan_ring_``  ``ring_clk``  1/1      55        25        1/1      181     99      2500    2500
resets          both          2/2      672       324       0/0
==============  ============  =======  ========  ========  =======  ======  ======  ======  ======

A setup is negative where the block's clock tree is longer than the input's
path to its register. An input meets its budget when its setup, the arrival
at the port registers of section 4 and the 28 ps of setup uncertainty together
stay within the inside share. An output meets it when its clock-to-output less
that arrival, plus the uncertainty, does. For ``cur_`` at SS this gives
-19 + 301 + 28 = 310 ps for the inputs and 608 - 301 + 28 = 335 ps for the
ready output, both within 519 ps. The ports without an arc are the reserved
bits ``seed_data[7:5]`` (unread) and ``res_data[127:115]`` (tied low), and
``scan_en`` and ``scan_mode``, which ``func`` holds at 0.

Every port of the views of both modes is compared with the block's own
extracted timing in that mode at SS, TT and FF by ``make status-handoff-check``
(run X6). Each output's clock-to-output and each input's setup and hold
agree within 1% or 5 ps on 766 of the 786 ports at each corner in each mode.
The 18 ports above have no arc, in ``shift`` with ``scan_en`` and
``scan_mode`` held at 1. The two resets differ, since the block bounds them by
a maximum delay from the port with the clock latency ignored (section 5),
which a timing view cannot hold. The chip should take their bound from the
SDC and not from the views' setup arcs.

A Liberty arc cannot depend on the load of another pin. Where an output is
reached through another output's port net, the view times its late arc with
that net at the net's maximum capacitance (92 fF) and its early arc with no
outside load there. In every layout of release 1.6 the port is the only load
of each of the 167 output port nets (the specification, section 14.6.6), as
the port load check finds, so every output arc sees its own port's load
alone.

8 Power
=======

The block's power and supply figures are given below, from run X6. The power
is that of the testbench's workload run at TT (0.70 V), with every SRAM charged
2.5 mW (the specification, section 11.2). The drops of the chip's levels add,
so the block's own drop is counted against the chip's budget of 3% of the
supply on each rail.

====================================  ==========================================
Item                                  Figure
====================================  ==========================================
Run                                   X6
Block at TT, planned                  about 50 mW
Block at TT, workload run             101.0 mW, of which the SRAMs 45.0 mW
Own static drop, ``VDD``              2.62% (18.3 mV)
Own static drop, ``VSS``              2.56% (18.0 mV)
Share of the chip's 3% on ``VDD``     87%
Share of the chip's 3% on ``VSS``     85%
====================================  ==========================================

The drop is computed with the grid fed at flip-chip bumps on an assumed pitch
of 50 um for each rail, each bump a 16 um pad on the block's M9 straps. Both
rails have their bump columns at the same x, starting over the west outer
macro column, and the ``VSS`` rows lie half a pitch above the ``VDD`` rows.
The bump centres are given below, from the block's lower left corner.

========  ================================  ==============================
Rail      Bump centres (um)                 Bumps
========  ================================  ==============================
``VDD``   x = 8.2 + 50 i, y = 25 + 50 j     28, for i = 0 to 6, j = 0 to 3
``VSS``   x = 8.2 + 50 i, y = 50 + 50 j     28, for i = 0 to 6, j = 0 to 3
========  ================================  ==============================

Every instance must be placed unmirrored, with its origin on the chip's bump
grid so that these positions fall on the chip's ``VDD`` and ``VSS`` bumps. A
mirrored or shifted instance puts other straps under the bumps, and its drop
must then be computed again. The block's sign-off holds its own drop to 3% on
each rail (the specification, section 11.2). Where an instance stands, the
chip's own grid and bumps must keep their drop within the part of the 3% that
the shares above leave.

9 Spare Cells
=============

``nowra_ime-status`` holds 70 groups of spare cells for fixes made in metal
alone, 840 cells in all. Each group contains the cells of the specification,
section 14.4, with every input on the group's own tie net ``spare_gNN_tie_lo``
and no output connected. The groups stand on a staggered grid over the
standard-cell area (rows 20 um apart, groups 40 um apart along a row,
alternate rows offset by 20 um), ten in the west SRAM channel and nine in the
east (one of each in an M6 band), and more where the grid alone leaves a cell
out of reach, such as along the core's top and bottom rows. Every logic cell
has a whole group within 27.97 um by Manhattan distance to the group's
farthest cell (15.45 um on average). Their places are those of the cells
``spare_g*`` in the final DEF. A fix is made as follows.

* A spare gate is used by moving its inputs from the tie net to the signal
  nets of the fix and connecting its output, in the metal and via layers
  only. Inputs that the fix does not use stay on the tie net.
* A spare flop (``SDFHx1``, output ``QN``) is no sink of the clock tree, so
  its clock pin is moved to the nearest ungated leaf net of ``clk``, its scan
  enable to ``scan_en``'s net, and its scan input and output into a chain of
  ``clk`` between two of the chain's flops. The chain then grows by one flop,
  and the leaf's arrival changes by the flop's pin load.
* The fix moves the connection of the ``REVISION`` bits that it changes to
  the other tie cell of their pairs (the specification, section 14.3).

The spares draw only leakage and are counted apart from the design's cells in
the size, the SLVT share and the scan checks.

Release 1.6 uses no spare cell, so all 70 groups are whole.

10 Estimates
============

The SRAM has a typical view only, so the figures below rest on that view, with
10% of derate at every corner, or on the estimates of the specification, sections
11.3 and 12.1.

* Every path through an SRAM in all three timing models, and so the models'
  minimum period (889 ps at SS, 502 ps at FF). No port arc passes through an
  SRAM, since every SRAM input and output is registered inside the block.
* The SRAM clock lead and the 55 ps of setup and hold at the SRAM inputs,
  the library's 50 ps with the derate, which the constraints apply to the
  SRAM's checks as to its delays (the specification, sections 12.1 and 12.2).
* The block's power and drop of section 8. Each SRAM is charged 2.5 mW, the
  estimate for an SRAM accessed in every cycle (0.1 mW when idle).

The GDS holds no layout for the SRAMs, because the kit's ``fakeram7_64x256``
has none. The chip merges the memory's own layout in their place.

11 Compact Derivative
=====================

``nowra_ime-compact`` is the netlist of release 1.6 laid out afresh on a 3:2
outline at 60% utilization (the specification, sections 14.6 and 14.8), with
the function, ports, registers, clocks, resets and port budgets of
``nowra_ime-status``. The rules of sections 3 to 10 hold for the derivative.
Their figures are those of ``nowra_ime-status``, and the derivative's own are
given in this section. Eight instances of the derivative take 70,076 um2 less
than eight of ``nowra_ime-status``.

11.1 Outline
------------

The outline of the derivative is given below with that of ``nowra_ime-status``
(release 1.3's), from the block's lower left corner. Both have the same macro
arrangement, with 20 um channels, and the derivative's centre region between
the inner columns is 119.84 um wide instead of 141.28 um.

========================  ======================================  ======================================
Item                      ``nowra_ime-status``                    Derivative
========================  ======================================  ======================================
Die                       316.44 x 211.68 um, 66,984 um2          295.002 x 197.370 um, 58,224.5 um2
Core                      314.28 x 209.52 um at (1.08, 1.08)      292.842 x 195.210 um at (1.08, 1.08)
Macro columns, west edge  x = 1.08, 54.33, 228.86 and 282.11 um   x = 1.08, 54.33, 207.42 and 260.67 um
Macro rows, south edge    y = 10.66, 58.51, 106.42 and 154.27 um  y = 3.50, 51.36, 99.26 and 147.12 um
========================  ======================================  ======================================

11.2 Pins
---------

The pins keep the sides, layers, shapes and bit order of section 3. Only their
spans follow the shorter edges, as given below. ``clk`` stays at the centre of
the south edge and the ``fill_`` and ``seed_`` pins over the centre region.

=======  =====  ===============================================  ======  ==========================
Edge     Layer  Ports                                            Pins    Span along the edge
=======  =====  ===============================================  ======  ==========================
north    M5     ``fill_``                                        258     x = 87.8 to 207.3 um
north    M5     ``seed_``                                        66      x = 129.8 to 164.2 um
west     M6     ``cur_``                                         258     y = 74.0 to 123.3 um
east     M6     ``res_``                                         130     y = 86.3 to 111.1 um
south    M5     ``ring_in_``                                     18      x = 112.9 to 140.5 um
south    M5     ``ring_rst_n``, ``ring_clk``                     2       x = 142.1 and 143.7 um
south    M5     ``clk``                                          1       x = 147.52 um
south    M5     ``rst_n``, ``scan_en``, ``scan_mode``            3       x = 151.2 to 154.0 um
south    M5     ``scan_ring_in``, ``scan_ring_out``              2       x = 155.4 and 156.8 um
south    M5     ``ring_out_``                                    18      x = 158.2 to 182.2 um
south    M5     ``scan_in``, ``scan_out``                        32      x = 7.4 to 287.6 um
top      M9     ``VDD``, ``VSS``                                 56      pieces of the straps under
                                                                         the bumps (section 11.3)
=======  =====  ===============================================  ======  ==========================

The 56 supply pieces are those of the lattice of section 11.3 on the
derivative's grid (24 on ``VDD`` and 32 on ``VSS``). Each ``VDD`` bump covers
one strap of its net, and the 8 ``VSS`` bumps of the columns at x = 170 and
220 um each cover two.

11.3 Bumps
----------

The derivative has a bump lattice of its own, with the pitch and pads of
section 8, placed so that each rail has 24 bumps and each macro column a
column of bumps above it. The bump centres are given below, from the block's
lower left corner.

========  ================================  ==============================
Rail      Bump centres (um)                 Bumps
========  ================================  ==============================
``VDD``   x = 20 + 50 i, y = 12.5 + 50 j    24, for i = 0 to 5, j = 0 to 3
``VSS``   x = 20 + 50 i, y = 37.5 + 50 j    24, for i = 0 to 5, j = 0 to 3
========  ================================  ==============================

The columns stand at x = 20, 70, 120, 170, 220 and 270 um. ``VSS`` again lies
half a pitch above ``VDD``, so the chip's bump grid serves both layouts. On
that grid a derivative instance has its origin 11.8 um further west and
12.5 um further north than an instance of ``nowra_ime-status`` would, modulo
the 50 um pitch. It must also be placed unmirrored. The block's own drop on
the routed derivative is 2.41% on ``VDD`` and 2.65% on ``VSS`` at 101.3 mW
(run X7), and it counts against the chip's 3% on each rail as in section 8.

11.4 Views
----------

The views of the derivative are written from its final layout into
``build/compact/handoff/`` by ``make compact-handoff`` and are never
committed. They are read as those of section 2 and are listed below.

=========================  ==================================================================
File                       Content
=========================  ==================================================================
``nowra_ime.gds``          layout with the standard cells' layouts merged
``nowra_ime.lef``          abstract with the derivative's outline, pins and obstructions
``nowra_ime_SS.lib``       timing model of ``func`` at SS (0.63 V, 100 C)
``nowra_ime_TT.lib``       timing model of ``func`` at TT (0.70 V, 25 C)
``nowra_ime_FF.lib``       timing model of ``func`` at FF (0.77 V, 0 C)
``nowra_ime_shift_*.lib``  timing models of ``shift`` at SS, TT and FF
``nowra_ime.v``            final netlist, without fill and tap cells
``nowra_ime.spef``         parasitics of the final layout
``nowra_ime_func.sdc``     constraints of ``func`` as the chip reads them
``nowra_ime_shift.sdc``    constraints of ``shift`` as the chip reads them
``clock_report.rpt``       clock insertion, skew and slew per sink class at SS and FF
``port_timing.txt``        setup and clock-to-output of the models per interface
=========================  ==================================================================

The clock nominal of section 4 holds for the derivative. Its port registers
see the clock at 287.7 to 308.3 ps at SS and 185.3 to 200.9 ps at FF, with
insertion at most 308.3 ps and 203.5 ps (run X6). In both modes
``make compact-handoff-check`` finds 766 of the 786 ports in agreement with
the block's own timing at SS, TT and FF, the two resets listed as in section
7, and 18 ports without an arc. The worst clock-to-output per interface at SS
is 703 ps on ``seed_``, 563 ps on ``fill_``, 628 ps on ``cur_`` and 599 ps on
``res_`` (``port_timing.txt``).

The derivative's spare groups follow section 9 and the specification, section
14.6.7. It has 54 groups, and every logic cell lies within 28.00 um of a whole
group (14.81 um on average).

12 1.2 GHz Grade
================

``nowra_ime-fast`` is release 1.6's RTL with the grade's patch, synthesized
and laid out afresh. It has the function, ports, registers, resets and port
budgets of ``nowra_ime-status``, cycle for cycle, with ``clk`` at 833 ps
(1.2 GHz) in ``func`` (the specification, sections 14.7 and 14.8).
``ring_clk`` and scan shift are as in section 4. The grade can take the place
of ``nowra_ime-status`` on the chip with no change to the chip's floorplan or
bumps, and the rules of sections 3 to 10 hold for it. Only the items below
differ.

12.1 Swapping the grade for ``nowra_ime-status``
------------------------------------------------

The chip must know the following when it places the grade where
``nowra_ime-status`` stands.

* The outline, the signal pins (places, layers, sides and bit order) and the
  bump lattice of section 8 are those of ``nowra_ime-status``. The check of
  the grade's abstract against that of ``nowra_ime-status``
  (``make fast-lef-check``) passes on its header, outline and all 788 signal
  pins.
* Each supply pin has the 28 pieces of ``nowra_ime-status`` and 4 more, on
  the extra M9 strap of the grid under the same bumps (``VDD`` at x = 50.5 to
  51.5 um under the column at x = 58.2 um, ``VSS`` at x = 265.1 to 266.1 um
  under the column at x = 258.2 um). The chip's bump vias must land on these
  pieces too.
* ``clk`` is timed at 833 ps, and the neighbours' budgets stay in ps as in
  section 7, so the ports' own figures change (section 12.2). The scan ports
  are timed at 417 ps in ``func``, half the period.
* The block draws about 13% more dynamic power. Its own drop is 2.60% on
  ``VDD`` and 2.69% on ``VSS`` at 112.6 mW (run X6), with every SRAM charged
  2.83 mW, and it counts against the chip's 3% on each rail as in section 8.
* ``REVISION`` reads 0x16, as on ``nowra_ime-status``, since the function is
  the same. The grade has its own spare groups (71), placed by the spare stage
  of release 1.2 on its routed layout.

12.2 Views
----------

The views of the grade are written from its final layout into
``build/fast/handoff/`` by ``make fast-handoff``, with the files of section
11.4, and are never committed. The ``func`` timing models are written from
the grade's own constraints, so ``clk`` is at 833 ps. The port registers see
the clock at 276.2 to 300.3 ps at SS and 178.7 to 194.6 ps at FF, with
insertion at most 305.2 ps and 196.4 ps and skew 70.3 ps and 50.0 ps
(run X6). In both modes ``make fast-handoff-check`` finds 766 of the 786
ports in agreement with the block's own timing at SS, TT and FF, the two
resets listed as in section 7, and 18 ports without an arc. The worst
clock-to-output per interface at SS is 609 ps on ``seed_``, 509 ps on
``fill_``, 576 ps on ``cur_`` and 540 ps on ``res_`` (``port_timing.txt``).

13 Not Checked
==============

The items below were not checked, for the reasons given.

==================================================  ==================================================================
Item                                                Reason
==================================================  ==================================================================
Models against flat timing of an instance in the    no chip top exists yet
chip
Abstract in a chip placement, route or DRC          no chip top exists yet. The signal pins of each abstract are
                                                    checked against its final DEF when the views are written.
Die, pins, macros, rows and grid of                 no target of make compares them. The placed DEFs of
``nowra_ime-status`` against release 1.3            ``nowra_ime-status`` and release 1.0, whose die, pins, macros,
                                                    rows and grid release 1.3 kept, were compared once by hand
                                                    and agree text for text.
Antenna rules at the block's pins                   ASAP7 has no antenna rules, so the abstract carries no antenna
                                                    figures
Parasitic corners                                   the kit has one set of extraction rules
``ring_clk`` tree figures                           the clock report covers ``clk`` only
==================================================  ==================================================================

.. ============================================================================
.. placement.rst
.. Record of the floorplan and placement runs of nowra_ime
.. ============================================================================

=====================
Placement Run Record
=====================

1 Result
========

The block is placed flat on a core of 314.7 x 209.8 um with 18 SRAM macros
in the columns of the specification's section 9.2. At the start of placement
cells, taps and macros fill 51.9% of the core. After repair and legalization
the setup slack at SS in ``func`` is +52 ps with no failing endpoint, against
a target of -47 ps. Global routing at a 25% capacity reduction on M2 to M7
leaves 89 gcell edges over the reduced capacity by one or two tracks, and
none over the full capacity. The floorplan and scan checks pass (15 of 15).

Every figure below comes from ``make place`` or ``make flow-ci`` at 8
threads, with ideal clocks and parasitics estimated from placement. The
netlist changed three times during these runs, so each table names its
netlist. Netlist A had 33,042 standard cells and 5,921 flops, netlist B
6,183 flops, and netlist C 36,312 standard cells and 7,170 flops.

2 Floorplan
===========

2.1 Outline
-----------

The outline is derived by the floorplan stage from the netlist. Flops are
counted at the area of their scan twins, and the taps are estimated from the
row length left beside the macro columns. The numbers for netlist C are given
below.

==========================================  ======================
Item                                        Value
==========================================  ======================
Standard cells, flops as scan flops         6,086.5 um2
18 macros of 33.25 x 46.8 um                28,009.8 um2
Taps and end caps (6,424)                   187.3 um2
Core                                        314.712 x 209.790 um
Rows x sites                                777 x 5,828
Die (1.08 um margin)                        316.872 x 211.950 um
Utilization at the start of placement       51.93%
==========================================  ======================

2.2 Macros and keep-outs
------------------------

The column positions follow from the core and a 20 um channel. The outer
columns hold reference 0 and the inner columns reference 1. The upper macro
of each bank holds set 0. The stack of four is centred in height with gaps of
1.08 um. The placed positions are listed below.

================  ===========  =====================  ===========
Column            Orientation  x (um)                 Pins
================  ===========  =====================  ===========
West outer        MY           1.08 to 34.33          east
West inner        R0           54.33 to 87.58         west
Current block     MY           88.66 to 121.91        east
East inner        MY           229.29 to 262.54       east
East outer        R0           282.54 to 315.79       west
================  ===========  =====================  ===========

The window rows start at y = 10.8, 58.7, 106.6 and 154.4 um, and the current
block macros stand level with the middle two rows (58.7 to 153.4 um). Fifteen hard
blockages fill the gaps between stacked macros and the 1.08 um gap between
the west inner column and the current block macros. A strip 5 um deep in
front of the current block macros' pins takes cells at 30% at most
(section 4.3).

2.3 Pins
--------

Pins are placed one by one by port name, in bit order. North pins lie over
the centre region (x 87.6 to 229.3 um), with ``fill_data[127:0]``, then the
seed and the fill handshakes, then ``fill_data[255:128]``. ``cur_`` and
``res_`` pins lie at mid-height at every second M6 track. On the south edge
the scan pairs take the outer stretches in chain order, the ring and
``ring_clk`` the stretch west of ``clk``, and the resets and modes the
stretch east of it. ``clk`` is 24 nm from the centre of the edge, the
nearest M5 track.

3 Runs
======

The runs changed one thing at a time. Overflow counts gcell edges over the
reduced routing capacity and the tracks they miss. Hold is at ideal clocks.

====  =======  ===============================================  ========  =========  =======  =========  ======
Run   Netlist  Change                                           WNS (ps)  TNS (ps)   Hold     Overflow   Area
====  =======  ===============================================  ========  =========  =======  =========  ======
1     A        first run, density 0.60                          -59.2     -2,155.7   -6.7     657 / 683  33,944
2     A        chains ordered as bands, not by x                +28.6     0          -9.3     105 / 105  33,853
3     B        same flow                                        +43.7     0          -9.7     143 / 150  33,732
4     C        density 0.45, pin-face strip                     +51.5     0          -10.5    70 / 72    33,730
5     C        SRAM stacks kept on one stripe pair in four      +10.4     0          -10.3    66 / 69    34,701
6     C        core 3:2, north pins over the centre             +57.0     0          -10.9    75 / 85    34,699
7     C        reset gates at their ports                       +57.0     0          -10.9    75 / 84    34,699
8     C        M9 pairs every 12.7 um, 1.0 um wide              +52.2     0          -10.9    83 / 89    34,699
9     C        scan outputs through the port buffers            +52.2     0          -10.9    89 / 98    34,698
====  =======  ===============================================  ========  =========  =======  =========  ======

Area is the design area in um2 after repair, macros and taps included. In
run 9 it fills 53% of the core with 41,741 standard cells besides taps and
macros, of which 3,601 (8.6%) are SLVT.

4 Causes and Fixes
==================

4.1 Scan chain order
--------------------

Run 1 missed by 59 ps on the row engines' adders. The launching aligner flop
drove, besides its logic, the scan input of its chain successor 86 um away,
which loaded it with 16 fF. The stitching script sorted each strip by x alone
where it meant to sort by band first. With the order fixed the mean link is
2.4 um (14 mm over all chains), and the slack rose to +28.6 ps.

4.2 Density
-----------

The cells take about 17% of the free core, so the target density sets how
tightly the logic clusters. The density was varied once with each setting
(seed 1) on netlists A and B, as shown below.

=======  ==============================  =========  =========
Netlist  Density                         WNS (ps)   Overflow
=======  ==============================  =========  =========
A        0.75                            +35.7      211 edges
A        0.60                            +28.6      105 edges
A        0.50, routability-driven        +30.9      73 edges
A        0.45                            +37.2      65 edges
B        0.60                            +43.7      143 edges
B        0.50                            -4.9       81 edges
B        0.45                            +7.6       59 edges
B        0.35                            +15.7      45 edges
=======  ==============================  =========  =========

Overflow falls steadily with density, while the slack moves by tens of ps
from one placement to the next. Routability-driven placement at 0.60 gave the
same placement as run 2. Below 0.45 the reset-to-ready paths, which run from
the south centre to the north and east edges, begin to limit. The flow uses
0.45.

4.3 Current block pin face
--------------------------

The engines packed against the 1,042 pins of the two current block macros,
and a fifth of the overflow of run 3 lay within 15 um of that pin edge. A
strip 5 um deep in front of those pins, open to cells at 30%, was tried at
density 0.45 over three seeds against no strip, as shown below.

======================  ===============  ===============
Seed                    No strip         Strip at 30%
======================  ===============  ===============
1                       +7.6 ps, 59      +91.3 ps, 51
2                       +39.9 ps, 81     +71.3 ps, 56
3                       +1.8 ps, 76      +69.2 ps, 64
======================  ===============  ===============

Each cell gives the slack and the overflowing edges. The strip cut the
overflow at that edge from 13 edges to 4 (seed 1). The same strip on the
window macros' channel faces changed nothing, and partial blockages of 10 to
40% over the channels, tried on netlist C, left the overflow as it was or
raised it (144 edges at 10%).

4.4 SRAM stacks in the crossing bands
-------------------------------------

Run 4 removed every SRAM supply stack in the M6 crossing bands. The drop
estimate then put 28% on the inner macros, because it feeds a macro's current
into the stripe nearest its centre, and those stripes had no via. Keeping the
stacks on one stripe pair in four brings the worst macro to 3.7% (2.1% with
the finer pitch of run 8), for a quarter of the M6 tracks that all stacks
would take in the bands.

4.5 Reset gates
---------------

The gates that force the ready and valid outputs low were placed 38 to 54 um
from their ports in run 6. Run 7 moves each, with the buffers between it and
its port, to the nearest row before legalization, as the specification's
section 9.3 asks. Setup on those paths stayed above +107 ps.

4.6 M8 straps
-------------

The specification's section 11.1 lays M8 straps over the whole grid. With
rails fed only by stacks to M9, this cannot be built over the rows. An M8
strap of one net covers rails of the other net, whose stacks would have to
pass through it, so those rails reach no strap. With 1.6 um M8 straps the
grid generator stopped on 48 such stretches of rail, for instance x 35.4 to
53.3 um, y 129.9 to 134.2 um on M2, and with 0.144 um straps between the
rails it still found them. M8 therefore lies over the SRAMs only, in their
macro grid, where it joins the M9 straps that cross each macro.

4.7 Strap pitch
---------------

With M9 pairs every 25.4 um the drop estimate was 21.7% on VDD and 23.5% on
VSS, at the rows of the engines. The estimate assumes 171 mW at SS with every
input toggling at 0.1, the whole M9 straps as sources, and 8.4e-3 and 8.9e-3
for M8 and M9, which the platform leaves without resistance. Pairs every
12.7 um of 1.0 um straps brought it to 8.7% and 9.8%, for 8 more overflowing
edges and 5 ps of slack. Scaled to the specification's 50 mW the two grids
give about 6.5% and 2.7%, so run 8 keeps the finer pitch. The figure at the
workload's power, fed at the bumps of the specification's section 11.2, is
still to be computed.

4.8 Scan outputs
----------------

Synthesis drives each scan output from the constant net through a port
buffer. Up to run 8 the stitching moved the port onto the last flop's output
net, which left 21 buffers driving nothing and put the port's load on a
functional net. From run 9 the port buffer takes the last flop's output in
place of the constant, and a tie cell left without loads is removed.

5 Timing of Run 9
=================

The worst setup slack of each path group is given below. The groups of SRAM
paths and ports are defined by the flow for this report only.

============  ==========  ========  ===========================================================
Group         WNS (ps)    TNS (ps)  Worst endpoint
============  ==========  ========  ===========================================================
clk           +52.2       0         ``g_column[1].u_row_engine_bank1.partial[9]``
inputs        +111.7      0         ``fill_valid`` to a window set's ``enable_q``
outputs       +109.1      0         ``cur_ready``
sram_read     +366.5      0         ``u_window_store.line_bank0[32]``
sram_write    +197.6      0         ``wd_in[229]`` of a bank 1 window macro
ring_clk      +4,281.4    0         ``u_ring_node.head_data[8]``
============  ==========  ========  ===========================================================

The latest core paths are all in the row engines. They start at a scan flop
of the aligner or engine input (``above``, ``ref_pixels``) that drives about
20 loads with a single x1 output, 150 to 260 ps of slew, and continue through
about twelve full adders. The flops keep the drive strength that synthesis
gave the plain flop, and placement does not resize for timing.

6 Congestion of Run 9
=====================

The global route of run 9 uses the layers as shown below, at a 25% capacity
reduction on M2 to M7.

=======  ============  ===============  ================
Layer    Usage         Missing tracks   Worst edge
=======  ============  ===============  ================
M2       16.9%         26               2 tracks
M3       20.9%         1                1 track
M4       28.1%         0
M5       13.7%         2                1 track
M6       28.1%         66               2 tracks
M7       15.9%         3                1 track
=======  ============  ===============  ================

The overflow gathers in the east channel at the pin edge of the east inner
column beside bank 0 (x 260 to 280 um, y 120 to 160 um), where the read select
and read register of that group are placed, and in front of the current
block pins. The fullest gcell (264.5, 118.6 um) is at 102% of what detailed
routing can fill, and 0.1% of the die is above 100%. Total wire is about
936 mm.

7 Checks
========

``make flow-ci`` runs the first five stages and the floorplan check in 17 s.
The flow itself stops on a constraint object that matches nothing, an
unconstrained or unclocked endpoint, a macro outside the core, off the grid,
unfixed or overlapping, and a supply pin on no net. Each of these stops was
seen once on a bad input: an SDC with an extra line naming ``no_such_port``,
an SDC without the ``res_`` budgets (115 unconstrained endpoints), a
floorplan with one macro moved onto another, and a grid with one cell's VDD
disconnected.

The floorplan check failed, as it should, on a copy of the placed DEF with
the west outer macro of reference 0, set 0, bank 0 turned from FN to N (macro
columns and pin faces), on a copy with one gap blockage removed, on a copy in
which the last flop of chain 0 was renamed as a synchronizer's first stage,
on settings with signals up to M8, and on a missing DEF.

The early sign-off run on ``5_stitch.def`` passed lock, placement (taps),
constrained and exceptions. Its sdc check failed, since the limits give no
port budget in ``func`` for ``scan_in``, ``scan_out``, ``scan_ring_in`` and
``scan_ring_out``, which have paths once the chains are stitched.

8 Not Checked
=============

Hold was not repaired, and it reads -10.9 ps at ideal clocks on input paths.
No clock tree, detailed routing or extraction was run, and the static drop
above is an estimate with assumed activity. The via spacing of the grid was
not checked against the design rules, since no routed database exists yet.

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

9 Overflow at the Pin Faces
===========================

9.1 Cause
---------

With the clock tree and the route stage in place, the global route before
detailed routing overflowed on 110 gcell edges (124 tracks), 117 of the
tracks on M6. Every cluster lay in the column of gcells just inside a macro
pin edge, as shown below for the starting run (run 10 of section 9.3).

==========================  ===============  ==============  ==========
Pin edge                    x (um)           y (um)          Edges
==========================  ===============  ==============  ==========
West outer column           32.5 to 33.6     113 to 116      4
West inner column           53.6 to 55.3     59 to 178       43
Current block macros        120.8 to 121.4   79 to 135       25
Centre                      155.6 to 159.6   117 to 155      6
East inner column           259.9 to 261.6   15 to 160       32
==========================  ===============  ==============  ==========

Over a macro only M6 carries horizontal routes, at 6 tracks a gcell after
the capacity reduction. The overflowing gcells had 3 or 4::

    violation type: Horizontal congestion
        comment: capacity:3 usage:5 congestion:2
        bbox = (120.8400, 79.8000) - (121.4100, 80.3700) on Layer -

Two causes were found. First, on four of the five pin edges an M9 strap lies
over the edge itself (the ground strap 0.36 um into the current block macros,
others 0.1 to 1.2 um inside), and the SRAM grid drops a stack onto every
supply pin under it, one every 0.768 um along the whole 46.8 um edge. Their
M5 to M7 pads take the tracks on which the 512 signal pins come up from M4.
The east outer column, whose nearest strap lies 1.25 um inside the edge, had
no overflow.

Second, the nets that arrived there came from behind the macros. The 256
registers that take ``cur_data`` were placed in the west channel at x 38 to
52 um, between the port and the macros, where any place gives the same wire
length. Each drives ``wd_in`` of both current block macros, so 256 nets
crossed the west inner column and the current block macros on M6 and came
down to the pins at the east edge over the macro. The same holds for the
window fill data, whose buffers were placed in the centre behind the inner
columns (x 227.6 and about 90 um), so that the write nets reached the pins
of the east inner column through its pin edge.

9.2 Changes
-----------

The changes below are in the flow.

1. No SRAM supply stack stands within 1.2 um of a macro's pin edge, two of
   the router's 0.57 um gcells (6,048 stack shapes). Every macro keeps stacks
   on at least two straps of each net, and the grid check passes.
2. The registers that take the ``cur_`` inputs and the inverters they drive
   (512 cells) are fenced at x 126.91 to 136.91 um, 5 um in front of the
   current block macros, between the write data pins of the lower macro
   (top at y 90.31 um) and of the upper one (bottom at y 125.95 um). The
   placer keeps all other cells out of a fence, so the fronts of the write
   pins stay open for the hold buffers on these nets.
3. The ``cur_`` and ``res_`` pins stand at every third M6 track in place of
   every second, over 49.4 and 24.8 um. The crossing bands of the grid
   follow them (y 81.15 to 130.53 and 93.44 to 118.24 um), within the space
   between the read bands that the specification's section 9.4 gives them.
4. The hold repair on extracted wires is followed by a slew repair. Its pads
   on ``cur_`` inputs landed at the port end of the 80 um wire to the fenced
   register and broke the sign-off's slew limit (16 pins, up to 0.454 ns
   against 0.32 ns).

9.3 Runs
--------

The runs were made on one netlist (36,064 cells from synthesis) with the
flow through the route stage at 8 threads. The first figure under overflow
is the global route after the clock tree, the second the route after repair
that the target judges. Slack is at SS and hold at FF in ``func``, after the
hold repair on extracted wires. Area is the design area after placement.

====  ==================================================  =========  ========  ======  =======  ======
Run   Change                                              Overflow   WNS (ps)  TNS     Hold     Area
====  ==================================================  =========  ========  ======  =======  ======
10    flow as committed, stacks of four columns           120 / 110  +32.7     0       +14.7    34,696
11    pin edges without stacks, fence level with the      84 / 58    +36.6     0       +13.1    -
      ``cur_`` pins
12    ``cur_`` and ``res_`` pins at three tracks          67 / 62    +34.4     0       +14.3    34,715
13    fence over the write pins of both macros            64 / 86    -         -       -        34,737
14    fence between the write pins                        34 / 63    +37.8     0       +12.7    34,711
15    fill registers fenced above the macro stacks        46 / 65    +47.7     0       +13.5    34,715
16    a fill tap buffer for each channel, fenced above    29 / 41    +27.4     0       +12.9    34,731
      its channel
17    run 16 with the taps kept                           40 / 83    +29.3     0       +12.5    34,827
18    run 14 with the slew repair after hold repair       34 / 63    +37.8     0       +12.7    34,711
====  ==================================================  =========  ========  ======  =======  ======

In run 12 the fence's lower edge met the write pins of the lower macro, and
its 256 hold buffers were packed below the fence: 25 vertical edges
overflowed there. Run 13 stopped at extraction after detailed routing, on
two nets whose metal touched another net. In run 15 one fence held all 256
fill registers, since each drives all sixteen window macros, and it raised
the overflow at the current block pins. Runs 15 to 17 were dropped. The
placer took the taps of run 16 out and buffered those nets itself, so its
fences stayed empty, and its lower overflow was not traced to a cause. Run 17
kept the taps, its placed setup slack fell to -4.5 ps, and its final
extraction also stopped on a short. Run 18 is the flow as it stands, with the placement of
run 14.

The figures of the starting run and of run 18 are compared below.

=====================================  ======================  ======================
Figure                                 Run 10                  Run 18
=====================================  ======================  ======================
Overflow after the clock tree          120 edges, 135 tracks   34 edges, 34 tracks
Overflow before detailed routing       110 edges, 124 tracks   63 edges, 63 tracks
Of which on M6                         117 tracks              57 tracks
Router violations                      0                       0
Setup WNS, flow, SS                    +32.7 ps                +37.8 ps
Hold WNS, flow, FF                     +14.7 ps                +12.7 ps
Sign-off slack, every mode and corner  not run                 +47.5 ps setup, +7.0 ps hold
Sign-off electrical                    not run                 passed (13 of 13)
Utilization at start of placement      52.05%                  52.05%
Standard cells, routed                 48,435                  47,027
Design area, routed                    35,256 um2              35,156 um2
Hold cells                             4,159, 3.94%            3,767, 3.51%
SLVT cells                             8.18%                   6.14%
Drop estimate, worst VDD and VSS       9.18%, 9.42%            9.65%, 11.25%
Drop estimate, worst SRAM              1.43%, 1.42%            1.55%, 3.62%
=====================================  ======================  ======================

The drop estimate is that of section 4.7, with the straps as sources. Its
worst SRAM figure is the upper current block macro on VSS. That macro lost
the stacks of the strap over its pin edge, and the wider band keeps one
stack pair in four over half of its height. At the specification's 50 mW the
estimate scales to about 1.1%. The floorplan check passes (15 of 15) on the
placed and on the routed layout.

In run 18 the overflow left before detailed routing is 1 track over on each
edge. It lies at the pin edges as shown below.

==========================  ======
Place                       Edges
==========================  ======
East inner column edge      22
West inner column edge      9
West channel                6
Over the west inner column  6
Over the east inner column  6
Current block macros        5
West outer column edge      4
East channel                3
Centre                      2
==========================  ======

The east inner edge clusters at the write pins of the second and third rows
(y 126 to 136 and 178 to 180 um)::

    violation type: Horizontal congestion
        comment: capacity:6 usage:7 congestion:1
        bbox = (261.0600, 129.3900) - (261.6300, 129.9600) on Layer -

Of the 226 nets on the overflowing edges at the pin edges in run 14, 118
were window fill data driven by buffers behind the inner columns.

9.4 Grid Stacks and M7 Width
----------------------------

The stacks from the rails and from the SRAM supply pins to the 1.0 um M9
straps now take four cut columns. In the routed DEF of run 18 the grid
draws M7 only in the via arrays listed below, with no M7 wire.

==============================  ==========  ======
Via                             M7 width    Count
==============================  ==========  ======
Rail stacks, V6 and V7          0.374 um    9,792
SRAM stacks, V6 and V7          0.374 um    2,652
==============================  ==========  ======

The deck's own M7.W.2 operation, an opening of 0.32 um in x, found no
marker on the M7 layer of the whole GDS of run 18 (24,364 polygons). The
sign-off's drc passed on run 16, whose grid in the routed DEF is the same,
on 141 of the 704 windows (3 of 3 items, 75,145 markers in rules that stock
blocks break too). The grid check found every shape of both nets connected.
A cut row of four in place of nine raises the resistance of each stack. Its
effect is inside the drop estimate above, which was not separated from that
of the stacks removed at the pin edges.

9.5 Not Met or Not Checked
--------------------------

The overflow before detailed routing is not zero, so the target is still
missed and the route stage still needs its overflow switch. The fill data
path is the next cause to remove, for instance with a write data tap for
each channel that the placer keeps, which run 17 did not yet do well. The
sign-off was run for drc on run 16 and for slack and electrical on run 18
only, and the drop at the bumps (section 11.2 of the specification) was not
computed. Equivalence of the placed netlist was not run. A repeat of the
starting run, made for the figures above, stopped at its final extraction on
an open net (``net16080``), which the first run had not. This was not traced.

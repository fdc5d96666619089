.. ============================================================================
.. synthesis.rst
.. Record of the synthesis runs of nowra_ime
.. ============================================================================

=====================
Synthesis Run Record
=====================

1 Result
========

The block synthesizes at ``COLUMNS = 8`` to about 30,000 standard cells and
4,700 um2 of cell area beside the 18 SRAM macros, and meets 943 ps by the
synthesis estimate of the layout. The netlist is proved equal to the RTL, and
the early sign-off run passes its constraint checks in both modes. Every run
below was made with ``make synth`` (or the same script with a parameter), at
4 threads, against the SS libraries and the functional-mode constraints.

The RTL was still being edited during these runs, so the figures of different
sections come from different RTL versions. Each table names the run it comes
from.

2 Runs
======

The runs below changed the script or the constraints one step at a time.
Slack is the synthesis estimate of the layout (wires, clock tree, port
buffers) against 943 ps.

====  ===================================  ========  ========  ==========  =======
Run   Change                               Cells     Flops     Cell area   Slack
====  ===================================  ========  ========  ==========  =======
1     first run, LVT and RVT               29,254    5,921     not taken   -22 ps
2     ideal clock of zero latency          31,369    5,921     not taken   +2 ps
3     late derate 1.10 (SRAM 1.15)         33,042    5,921     4,851 um2   +1 ps
4     same script, newer RTL               30,271    6,190     4,692 um2   +5 ps
5     LVT alone (RVT only for the ICG)     29,398    6,188     4,634 um2   +4 ps
6     same script, newest RTL              30,107    6,187     4,687 um2   +2 ps
====  ===================================  ========  ========  ==========  =======

2.1 Port paths charged with the clock tree
------------------------------------------

Run 1 missed by 22 ps on the path from the core reset synchronizer to
``fill_ready``, which is needed only 137 ps after the clock edge. The estimate
counted the port budgets from the clock port, so the whole depth of the tree
(162 ps by its figure) was taken from every output. The constraints count the
budgets from the mean clock arrival at the registers, where the sign-off puts
them once the tree is built. The synthesis script therefore sets an ideal clock
of zero latency after reading the constraints. The same path then had about
180 ps to spare, and the row engines' adders became the latest paths.

2.2 Margin for layout
---------------------

Synthesis trades all spare time for area, so every run ends within a few ps of
the clock. From run 3 on, the script adds 5% to the late derates of the
sign-off (1.10 on cells and nets, 1.15 on the SRAM) as room for placement and
routing. Cells rose by 5% and cell area by about 4% against run 2. The
constraints themselves keep the derates of the specification.

2.3 Threshold voltage
---------------------

With LVT and RVT both allowed, synthesis chose RVT wherever time allowed,
which left 84% of the cells RVT in run 4. The specification, section 12.3,
makes LVT the base flavour, and RVT costs 3% more cells here for the same
slack. From run 5 on, only LVT is mapped, and the 42 instantiated clock gates
stay RVT. A trial that also allowed SLVT (on the RTL of run 3) used 15% SLVT
cells and gained 1 ps, so SLVT is left to the layout's repair, within the 25%
cap.

3 Cell Counts by Columns
========================

The count was taken at each allowed ``COLUMNS`` with the script of run 5 and
the RTL of run 5, passing the parameter on the command line. The plan of the
specification, section 9.1, is about 50,000 standard cells.

=========  ==========  ========  ==========
COLUMNS    Cells       Flops     Cell area
=========  ==========  ========  ==========
7          28,141      5,937     4,375 um2
8          29,398      6,188     4,634 um2
9          33,822      6,952     5,250 um2
10         36,312      7,170     5,564 um2
=========  ==========  ========  ==========

``COLUMNS = 10`` comes nearest to the plan and is still 27% short of it.
Buffers make up about a fifth of each count, and the layout will add more for
the wide nets that synthesis leaves to it. The planned cell area of 7,000 um2
is likewise above every figure here.

4 The Netlist of Run 6
======================

The cells of the current netlist are listed below, from
``build/synth/cells.rpt``.

==========================  ==============
Kind                        Count
==========================  ==============
Standard cells              30,107
Flops                       6,187
Asynchronous-reset flops    4
Clock gates                 42
Buffers and inverters       6,053
Tie cells                   2
Other logic                 17,823
SRAM macros                 18
LVT cells                   30,065 (99.9%)
RVT cells                   42 (0.1%)
SLVT cells                  0
Cell area                   4,686.8 um2
Macro area (Liberty)        27,313.4 um2
==========================  ==============

The four asynchronous-reset flops are the two stages of each reset
synchronizer. The flops are DFFHQNx1 to x3 alone, each with an SDFH twin for
the scan swap.

The synthesis estimate leaves 2 ps on the row engine adders. Timed by
OpenSTA on the netlist (ideal clocks, no wires, SS, the sign-off's derates),
the worst slack of each path group is given below.

=====================  ==========  ==========  ===========  ===========
Group                  func setup  func hold   shift setup  shift hold
=====================  ==========  ==========  ===========  ===========
``clk``                +120.9 ps   -14.0 ps    +5,693 ps    -14.0 ps
``ring_clk``           +2,652 ps   +10.4 ps    +5,652 ps    +10.4 ps
bounded paths          +194.9 ps   none        +5,768 ps    none
=====================  ==========  ==========  ===========  ===========

The worst ``clk`` path runs from the core reset synchronizer to
``fill_ready``. The synchronizer's output reaches the ready gate through an
inverter that also drives 121 other loads of the domain reset, so the reset
buffer tree that the layout builds will lengthen it. The one hold miss is
``fill_data`` to ``u_fill_ctrl.block_write_data[0]``, an input with a
minimum delay of 0 straight into a flop, which hold repair in the layout
mends. About 300 nets, mostly the fill write data that fans out to the window
store's SRAMs, are over the slew and capacitance limits, since their buffers
are left to the layout.

5 Checks
========

The netlist of run 6 was proved equal to the RTL by the equivalence checker
(``make equiv``) in 11.2 s of wall time and 0.79 GB, with registers free,
both clocks listed and glitch checks off. The netlists of runs 3 and 5 took
11.0 s and 11.5 s.

The check was seen to fail. A netlist of run 3 with one NOR2 changed to an OR2
gave no answer after 76 s, and ``make equiv`` failed with it. On a small test
design the same change gave a plain difference (exit 1).

The early sign-off run on the netlist of run 6 passed lock, sdc, constrained
and exceptions in both modes, with a note that ``rst_n`` and ``ring_rst_n``
are timed by their maximum delays alone. Placement was not applicable to a
netlist.

6 Not Checked
=============

* Hold, slew and capacitance are left to the layout, and no timing here has
  wires or a clock tree.
* In ``shift``, OpenSTA alone reports 192 unconstrained endpoints: the row
  sums behind the row engines' clock gates, whose test enable is held at 1,
  so the timer passes no clock through them. The sign-off times these
  registers and reported none.
* The netlist with scan chains has not been proved, since the chains are
  stitched in the layout. Its path through the equivalence target (scan
  outputs removed, ``scan_en`` held at 0) was tried only on a small test
  design.
* The run of section 2.3 with SLVT was made once, on older RTL, and is not
  repeated here.

7 Choice of COLUMNS
===================

``COLUMNS`` was set to 10 after the counts of section 3, since that value
comes nearest the planned size. The block then runs 5 passes, a reference costs
680 cycles, and a two-reference block costs 1,360 of the 2,165 cycles allowed.
Nothing was added to the design to approach 50,000 cells, so the design stays
about a quarter short of the plan, and the outline follows the synthesized
area (the specification, section 9.1).

.. ============================================================================
.. fast.rst
.. Record of the release 1.5 speed grade
.. ============================================================================

==============================
Release 1.5 Speed Grade Record
==============================

1 Method
========

The speed grade ``nowra_ime-fast`` runs ``clk`` at 833 ps. Its RTL is
release 1.3's with ``eco/fast_rtl.patch`` (``make fast-sources`` writes the
copies in ``build/fast``), and it is synthesized at 833 ps with the
constraints of ``fast/constraints`` and laid out afresh by the stages of
release 1.0 on ``build/fast`` with the settings of ``fast/settings.tcl``
(specification, section 14.7). Its own stages are those of release 1.4: the
output port stage after the tree stage, and the spare stage of release 1.2 on
the routed grade (``fast/spares.mk``). The checks, views and CI targets are in
``fast/checks.mk``, ``fast/area.mk`` and ``fast/fast.mk``.

Every layout run below went from the floorplan to the global route, or on to
the routed database, with 8 threads, in about six minutes. Overflow is the
count of gcell edges over the flow's 25%-reduced capacity after the first
global route and again before detailed routing, as for release 1.0 (38 edges,
run G5). Slack is the flow's own figure at SS for setup and FF for hold after
repair on global routes, or after the finish stage where the run was routed.
The drop is the sign-off's (``--only ir``) on the routed database before the
spare stage, with feed points written from that database.

2 Starting Point (H1, H2)
=========================

Run H1 timed the routed release 1.3 layout at 833 ps with its own parasitics
(``fast/start_timing.tcl``). Setup failed by 78.8 ps at SS on 343 endpoints,
with hold unchanged (+19.3 ps at SS, +12.1 ps at FF). The groups are given in
the specification, section 14.7.2. The worst paths read as follows::

    u_best_select.s3_column[10] -> lane_bottom[47]           -78.8 ps
    g_column[9].u_row_engine_bank1.above[5] -> partial[18]    -72.4 ps
    fill_valid -> u_window_store...g_half[1].enable_q         -61.4 ps
    fill_valid -> u_fill_ctrl.filled[0]                       -49.2 ps
    u_search_seq.pipe_seventh[7] -> u_best_select.copy_top    -34.0 ps

Run H2 synthesized release 1.3's RTL unchanged at 833 ps, four ways. The
synthesis trades spare time for area, so each build meets its own estimate
by a few ps, and the cost shows in the area.

================================  ============  ============  ==================
Synthesis at 833 ps               Cell area     SLVT cells    Estimate
================================  ============  ============  ==================
LVT, 5% late margin (default)     5,807.5 um2   0             met, 10 ps spare
LVT, no margin                    5,710.2 um2   0             met, 3 ps spare
LVT and SLVT, 5% margin           5,660.3 um2   11.5%         met, 19 ps spare
LVT and SLVT, no margin           5,577.5 um2   7.1%          met, 3 ps spare
Release 1.3 at 943 ps             5,571.6 um2   0             met, 1 ps spare
================================  ============  ============  ==================

At 5,807.5 um2 the unpatched netlist starts at 52.44% on release 1.3's core,
over the 52.05% of the outline. The patch, not the synthesis options, was
taken to pay for the period, and the grade is synthesized as the releases
before it (LVT, 5% late margin).

3 Runs
======

The runs are listed below in the order in which they were made. Runs H3 to
H8 carry the netlists of earlier steps of the patch, H3 none of it.

====  ===================================================  =========  =========  ===============  ===========================
Run   Change                                               Overflow   Setup /    Drop VDD / VSS   Result
                                                           (edges)    hold (ps)  (sign-off)
====  ===================================================  =========  =========  ===============  ===========================
H3    unpatched netlist, release 1.3's core and grid       47 / 46    +7 / +13   3.19% / 4.16%    drop fails; sign-off slack
                                                                                                  +17.9 / +10.5 ps
H4    extra straps of the far net 2 um from three pin      70 / 111   +18 / +13  3.12% / 1.88%    overflow, 58 router markers
      edges, stacks on every rail
H5    extra straps about 5 um from the pin edges           45 / 91    +21 / +12  -                overflow at the current-
                                                                                                  block macros
H6    SRAM clock buffers on their pairs, one strap east    45 / 76    +45 / +13  3.34% / 3.69%    drop fails
      of the current-block macros with stacks in a
      window
H7    first patched netlist (51.60%), channel straps at    74 / 87    +18 / +13  2.80% / 2.40%    drop met; 58 VDD-VSS
      5 um, window straps east of the macros                                                      shorts at the west channel
H8    H7 with a keep-out at the mouth of the gap between   58 / 132   +5 / +12   -                worse, taken out
      the current-block macros in place of the window
      straps
H9    patched netlist; channel straps under the bump       112 / 106  +39 / +9   2.24% / 2.57%    drop met, routed clean;
      columns, out of the mesh; window of 2 um                                                    sign-off slack +38.6 / +6.9
H10   the fill phase register taken out (final RTL)        74 / 91    +18 / +14  -                the route stage's reroute
                                                                                                  left 5 nets open
H11   H10, markers left to the finish stage                74 / 91    +18 / +14  -                one port net left open
H12   H11, cells of a marked net moved 8 and 12 rows       74 / 91    +18 / +14  -                the same cell moved, the
      as well                                                                                     same net left open
H13   H11 with six rounds of the finish stage's reroute;   74 / 91    +18 / +14  2.60% / 2.86%    sign-off: two V0 faults of
      spare stage with channel groups clear of M1 to M3                                           the deck (section 5)
====  ===================================================  =========  =========  ===============  ===========================

3.1 Grid (H3 to H9)
-------------------

The first routed grade (H3) met timing, +17.9 ps setup and +10.5 ps hold at
sign-off, on the unpatched netlist, but its drop failed on both rails::

    fail drop/VDD: 3.1864 % (at most 3), 22.3 mV at rebuffer15774 (53.082, 156.33)
    fail drop/VSS: 4.1629 % (at most 3), 29.1 mV at rebuffer15499 (123.471, 105.84)

A map of the drop from the sign-off's voltages put every peak on rails far
from the pair's strap of their net: ``VDD`` at the east side of the west
channel and ``VSS`` at the west side of the east channel, each by an SRAM
clock buffer (BUFx12f) at its macro's pin, 8 to 12 um from that strap, and
``VSS`` on the rows that leave the gap between the current-block macros,
where the repair buffers of the nets that cross through the gap gather, and
no strap of either net stacks within 9 um. Straps of the far net 2 um from
these pin edges (H4) held the drop under 2% at each peak but put a stack on
every rail along the pin edges, where the macros' pins escape, and the
overflow rose to 111 edges. At 5 um (H5) it was 91, 45 of them at the
current-block macros. With the SRAM clock buffers on their pairs (H6) the
channel peaks moved to other large cells, 3.34% at a slew buffer. H7 drew
the channel straps into the mesh, whose straps then crossed the other net's
SRAM strap bridges, and the router left 58 ``VDD``-``VSS`` shorts there. In
H9 the channel straps stand under the bump columns, which feed them, and
join no mesh strap, and the straps by the current-block macros keep stacks
on the rows around the gap alone. The drop was 2.24% and 2.57%.

3.2 Route and finish (H10 to H13)
---------------------------------

Taking out the fill phase register (section 4) left the route stage's
reroute of marked nets with 5 open nets after its three rounds (H10), at the
west outer column's pin edge and among the hold buffers of the seed ports on
the core's top rows. With the markers left to the finish stage (H11) one
port net stayed marked: its hold buffer, moved two and four rows down,
kept a pin that the router could not reach. Moving it further (H12) changed
nothing, since the first free place was taken each time. Six rounds cleared
it (H13)::

    eco: round 6 reroutes 3 nets for 2 marked: net17319 port_343_net15470
    eco: 0 marked nets left after 6 rounds

The spare stage then stopped on one net that it had cleared off the pins of a
channel group placed clear of M1 and M2 alone. The net crosses the east inner
column, and the router left a cut spacing fault at that column's pin edge
through three rounds. Channel groups now search 30 um, not 18 um, for a site
clear of M1 to M3 before they take one clear of M1 and M2 alone, and the
stage routed all 522 nets that it cleared.


4 RTL, Area and Proofs
======================

The patch (specification, section 14.7.3) was written in two parts, the row
engines with the fill path and the best select with the mode decision, and
joined with the frame accumulators taken out, which best select no longer
read. Synthesized at 833 ps, each part and the whole gave the figures below.
Cells are counted with every flop at its scan twin's area, as the outline
rule counts them (``make fast-area-check``).

==========================================  ==========  ======  ===============  ============
Netlist at 833 ps                           Cell area   Flops   Outline count    Start
==========================================  ==========  ======  ===============  ============
Release 1.3's RTL unchanged                 5,807.5     7,205   6,332.4 um2      52.44%
Row engines and fill path                   5,409.6     7,739   5,973.5 um2      51.89%
Best select and mode decision               5,582.5     6,853   6,082.1 um2      52.06%
Whole patch (final)                         5,247.4     7,373   5,784.6 um2      51.61%
Release 1.3 at 943 ps                       5,571.6     7,205   6,096.6 um2      52.08%
==========================================  ==========  ======  ===============  ============

The check passes with 312.0 um2 to spare against release 1.3's netlist and
0.44 points under 52.05%. It fails on a copy with 64 more flops, on release
1.3's own netlist against the 52.05% limit, and on netlists with an unknown
cell or an unreadable line (``make fast-area-check-bad``).

The locked testbench passes 12 of 12 runs on the patched RTL at 943 ps and at
833 ps (``make fast-bench``, ``make fast-bench-833``). The function groups of
the sign-off (``make fast-function``) pass with line and branch coverage at
100% and mutants at 27 of 30 and 18 of 20. The five surviving mutants all lie
in the new key compare tree of best select (``key_less``), in the less and
equal flags of the tie-break bits below the SAD, which the cases of the
locked testbench do not reach with keys that differ there alone. The
testbench and its cases are locked, so the better test is a proof of the
function: ``key_less``, taken out of best select with its result registered,
is proved equal to release 1.3's ``<`` on 34-bit keys (``make
fast-equiv-key``, part of ``make fast-equiv-units``). The sign-off's lines
give four distinct edits of the function (two of the survivors are the same
edit at the top and frame calls), and ``make fast-equiv-key-bad`` applies
each to the first level's node at bit 8, the bit that the first survivor
names. Each proof ends not equivalent. The sign-off's own count is still 27
of 30 and 18 of 20, since its mutants run on the locked testbench alone.

The first fill path of the patch kept the decoded select in a register of its
own (``fill_phase``). The proof of the whole design then found a difference
at the SRAM pins: that register could power up with two bits set, and the
grade then wrote two window macros in one cycle where release 1.3 writes one.
The select is now decoded from ``fill_ready`` and the word count, both
release 1.3's registers, early in the cycle, and the fill path proves.

=======================================  =========================================  ==========
Proof (``make fast-equiv-units``)        Result                                     Wall
=======================================  =========================================  ==========
10 unchanged modules                     the same text as release 1.3               -
Fill control with window store           equivalent, 16 SRAMs compared at pins      1 s
Cost accumulate, frame output taken off  equivalent                                 1 s
Mode decision                            equivalent                                 1 s
Key compare against release 1.3's ``<``  equivalent; four faulty copies not         1 s
                                         equivalent (``make fast-equiv-key-bad``)
Whole design (``make fast-equiv-rtl``)   no answer (exit 2): 872 registers without  92 s
                                         a partner, the group sums and the frame
                                         copies
=======================================  =========================================  ==========

The units that hold the group sums and the frame SAD end without an answer
in the equivalence tool too, in mode settled with 4, 8 and 16 ticks unseen,
in mode replace and with the search for moved registers (``make
fast-equiv-align-pairing``, ``make fast-equiv-select-rtl``; the longest,
mode replace on best select, gave up after 1,239 s). Both were then proved
by k-induction in the open formal tools, with the conditions of the
specification, section 14.7.8. The times below are those of the working
build at 4 threads or fewer.

====================================  ============================================  ============
Proof                                 Result                                        Wall
====================================  ============================================  ============
Cost accumulate and best select       pass by k-induction (depth 2, base case to 4  326 s
                                      steps), ``make fast-equiv-select``
Clear before load in the sequencer    pass (PDR)                                    1 s
Partial sum lemma, one engine pair    pass                                          399 to 875 s
Aligners and row engines              pass by k-induction (depth 2), ``make         301 to 328 s
                                      fast-equiv-align``
Row sums from the first edge on       fails at step 3 with ``scan_en`` high at      43 s
                                      power-up, which the claim excepts
Faulty best select and sequencer      no pass, and a counterexample at the ports    167 s in all
                                      or start for a frame sum bit, a tie-break
                                      node and a sequencer that starts at pair 1,
                                      ``make fast-equiv-select-bad``
Faulty aligner                        a counterexample of the row sums at step 5    301 to 323 s
                                      for the constant 7 and a wrong group, ``make  in all
                                      fast-equiv-align-bad``
====================================  ============================================  ============

The lemma of the aligner proof, the identity ``|a - b| = a + b - 2 min(a,
b)`` summed over four pixels, ran out of time in every bit-level solver
tried (Yices, Z3 and ABC's PDR and iprove, 300 to 600 s each on one group).
cvc5 proves it with its integer encoding of bit-vector sums, and the
induction takes it as an assumption for all 20 engine pairs. CI runs the
best-select proof and its bad run. The aligner proof, at about 20 minutes,
runs in ``make signoff`` alone.

The job of each proof has free registers in mode settled, and a script checks
first that the registers that differ by name between the two designs are
exactly those named in the setup, each with its reason. It refused a toy copy
whose list left out a duplicated register, and the proof itself failed (exit
1) on a copy with one adder bit inverted.

5 The Grade
===========

Run H13 is the routed grade with its spare stage, from commit
``8c805ac``. Its first whole sign-off failed on two faults of the
deck, beside the record that only a ``--record`` run writes::

    fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along
    the direction perpendicular to the M1 length' at (156.79, 128.39) in
    nowra_ime, (181.99, 81.14) in nowra_ime; stock blocks have none

At both places a routed M1 wire with the router's patches meets a cell's pin
over a V0 cut, which the router's checker does not read. The finish stage of
the routed grade now routes those two nets again from a file of markers
(``fast/signoff_markers.txt``, ``BACKEND_ECO_MARKERS``). The first reroute
left them marked by the router, so the second round moved five cells beside
them, all before the spare stage, which then moved none. Runs H14 and
H15 are the ``--record`` and ``--release`` runs on that layout, built from
commit ``9a0f3e0``. Both ended at SIGNOFF PASS, with 28 checks and the
record written in run H14 and 29 checks with the release bars in run H15.
The deck of run H14 passed 258 rules on the windows that
it drew (141 of 704), as for every release.

The table below sets the grade's figures against release 1.3's.

==================================  ==========================  ==========================
Figure                              Release 1.3 (run X4)        Grade (run H14)
==================================  ==========================  ==========================
Period of ``clk``                   943 ps                      833 ps
Setup / hold slack (sign-off)       +42.1 / +8.2 ps             +17.0 / +12.9 ps
Synthesized cells                   36,155                      33,811
Counted cells, start of placement   6,096.6 um2, 52.08%         5,784.6 um2, 51.61%
Power (workload, TT)                101.3 mW                    112.3 mW
Static drop ``VDD`` / ``VSS``       2.74% / 2.65%               2.60% / 2.86%
Clock insertion SS / FF             319.5 / 200.3 ps            317.9 / 203.9 ps
Clock skew SS / FF                  73.2 / 48.4 ps              71.3 / 48.8 ps
Port registers SS / FF              285.8 to 306.2 /            285.5 to 312.4 /
                                    186.8 to 200.3 ps           186.1 to 202.5 ps
SRAM lead SS / FF                   41.2 / 26.0 ps              32.6 / 21.1 ps
Hold buffers                        3.6%                        3.03%
SLVT cells                          7.6%                        5.96%
Spare groups, reach                 60 after the fix, 30.37 um  70, 27.65 um
Overflow before detailed routing    16 (release 1.2)            91
==================================  ==========================  ==========================

The own checks of the grade (``make fast-own-checks``) pass on the final
layout: floorplan and scan 15 of 15, the clock report, hold buffers, SLVT,
scan shift of all 17 chains, the four-state check, 167 of 167 output ports
alone on their nets, the feed points against the final DEF and the overflow
count, which is listed. The spares check passes 7 of 7 and the check that the
stage kept the routed grade 2 of 2 (522 nets routed by the stage, no clock
net, no cell moved). The views agree with the block's own timing on 766 of
786 ports in both modes, and the abstract's check passes with the supply
pieces noted in the integration notes, section 12.1. Each own check was seen
to fail on its faulty copies (``make fast-checks-bad``,
``fast-spares-check-bad``, ``fast-lef-check-bad``, ``fast-area-check-bad``).

6 Continuous Integration
========================

CI runs both chains side by side, the releases' on 8 threads and the grade's
on 6. A clean checkout of ``bb13195`` passed ``.ci/run`` in 836 s, against
904 s for release 1.4 with one chain. The grade's chain ended after 239 s,
well inside the other. The times of each part were these.

==========================  ======  ==========================  ======
Release chain               Time    Grade chain                 Time
==========================  ======  ==========================  ======
model-check                 25 s    metal-synth                 7 s
signoff-function            175 s   fast-function-ci            76 s
eco-function                177 s   fast-synth                  8 s
spares-ci                   73 s    fast-area-check             5 s
metal-ci                    71 s    fast-flow-ci                21 s
metal-bench-old             84 s    fast-equiv-units            14 s
flow-ci                     18 s    fast-equiv-placed           21 s
equiv-placed                24 s    fast-early                  87 s
early                       81 s
check-floorplan             3 s
compact-ci                  103 s
==========================  ======  ==========================  ======

A clean checkout of ``91f3db2``, which adds the finish stage's markers and
records, passed ``.ci/run`` in 890 s with run H15 beside it.

A clean checkout of ``eaba341``, whose grade chain adds the bad run of the
key compare proof, the induction proof of best select and its bad run,
passed ``.ci/run`` in 857 s. The grade's chain took 761 s beside the
release chain's 855 s, and its parts took these times.

==========================  ======
Grade chain part            Time
==========================  ======
metal-synth                 8 s
fast-function-ci            83 s
fast-synth                  8 s
fast-area-check             6 s
fast-flow-ci                20 s
fast-equiv-units            23 s
fast-equiv-key-bad          18 s
fast-equiv-select           338 s
fast-equiv-select-bad       142 s
fast-equiv-placed           24 s
fast-early                  91 s
==========================  ======

The first CI run of the grade's chain (on ``8c805ac``) failed its placed
equivalence, since the floorplan takes the revision tie cells out and the
proof found their nets undriven. The proof now puts them back in a copy of
the placed netlist first.

7 Open and Not Checked
======================

* The overflow before detailed routing, 91 gcell edges, is above release
  1.0's 38 and stays listed in ``signoff/pending``. Detailed routing started
  above that figure. The attempts at its cause, the straps' stacks at the
  pin edges (H4, H5), a keep-out at the gap between the current-block macros
  (H8) and straps off the pin edges (H9), each gave 91 to 132 edges. The
  unpatched netlist on release 1.3's grid gave 46 (H3), which failed the
  drop.
* The top of the grade is not proved against release 1.3's, since the
  proof of the whole design ends without an answer. Its changed units are
  proved one by one (section 4), the aligners' only after the first engine
  edge that follows power-up.
* Five mutants survive the locked testbench, in the key compare tree
  (section 4). The proof of the key compare refuses each of their edits.
* Not checked: the grade in a chip-level run, and a metal fix made with its
  spares.

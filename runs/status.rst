.. ============================================================================
.. status.rst
.. Record of release 1.6
.. ============================================================================

==================
Release 1.6 Record
==================

1 Method
========

Release 1.6 is release 1.3's RTL with ``eco/status_rtl.patch`` and its bench
with ``eco/status_tb.patch`` (``make status-sources`` writes the copies in
``build/status``). Its netlist is laid out afresh three times: on release
1.3's outline at 943 ps by the stages of release 1.0 with the settings of
``status/settings.tcl``, as the compact derivative by the stages of release
1.4, and, with the grade's patch on top, as the 1.2 GHz grade by the stages
of release 1.5 (specification, section 14.8). Each layout gets the output
port stage after the tree stage and the spare stage of release 1.2 on its
routed database, which puts the revision pairs back at 0x16.

The build folder was empty when these runs started, and every layout went
from synthesis to GDS with 8 threads. Overflow is the count of gcell edges
over the flow's 25%-reduced capacity before detailed routing, as for release
1.0 (38 edges, run G5). Slack in the table is the flow's own figure after
the finish stage, setup at SS and hold at FF, unless the row names the
sign-off.

2 Function
==========

A ring reset clears the ring's status seen flop and the ring's synchronizer
of the core's status toggle, but the core keeps its toggle and held count.
Where the core's toggle differed from the cleared flops, release 1.3 loaded
that held count, a count sent before the reset, at the third ``ring_clk``
edge after the release, and the count asked for by the status request came
about three cycles later. The patch adds a two-bit counter on the ring side
that blocks the load until the fourth edge. The seen flop still follows the
synchronizer, so the acknowledgement returns and the core answers the
request with its current count.

The bench's ``ring_reset`` run now also holds the ring reset over results
and reads ``STATUS`` in every ``ring_clk`` cycle from the release, in two
forms: one result before the reset and two during it, then sixty before and a
hundred during. It fails on any nonzero reply before the current count, on
any other value after it, and when the count has not arrived by the 13th
read, one more than the 12 cycles of the handshake. The same check runs
alone as ``+test=ring_reset_status``. The replies were these::

    release 1.3, 1 then 3       0 0 0 1 1 1 3 3 3 ...        BENCH FAIL
    release 1.3, 60 then 160    0 0 0 60 60 60 160 160 ...   BENCH FAIL
    release 1.6, 1 then 3       0 0 0 0 0 0 3 3 3 ...        pass
    release 1.6, 60 then 160    0 0 0 0 0 0 160 160 ...      pass

``make status-bench-old`` runs ``ring_reset_status`` and the four runs that
read register 3 on the release 1.3 RTL and passes only when each fails, the
first at its ``STATUS`` check. With the release 1.6 RTL in its place it
fails on all five. The sign-off's limit of 12 bench runs is why the check
sits inside the ``ring_reset`` run rather than in a run of its own, so every
run of release 1.3's list stays.

3 Constraints
=============

``constraints/common.sdc`` derated the SRAM's delays by 10% but not its
checks, so every layout up to release 1.5 was timed and repaired against the
library's 50 ps of setup and hold at the SRAM inputs. The SRAM's cell checks
now take 1.10 early and late, 55 ps each, in every mode, corner, repair stage
and sign-off of the three layouts. On the first layout of each (runs N1 and
N6) the sign-off's slack group passed with them, +67.3 ps / +11.9 ps and
+35.8 ps / +10.9 ps of setup and hold.

4 Runs
======

====  =====================================================  ========  ===============  ==========================================
Run   Change                                                 Overflow  Setup / hold     Result
                                                             (edges)   (ps)
====  =====================================================  ========  ===============  ==========================================
N1    release 1.6 layout on release 1.3's outline            21        +57.4 / +12.4    a port register at 272.1 ps at SS, beyond
                                                                                        300 +- 25 ps
N2    the trunk aimed 26 ps above the nominal                24        +21.0 / +12.2    port registers 285.9 to 318.5 ps; the
                                                                                        sign-off's port buffer check fails at
                                                                                        ``cur_ready``
N3    compact derivative from the release 1.6 netlist        114       -                one M1 marker left after three reroute
                                                                                        rounds
N4    N3 with six reroute rounds                             114       -                routed; the spare stage leaves two nets
                                                                                        open
N5    N4, grid groups searched up to 24 um for a site        114       -                the same two nets open, taken out
      clear of M1 to M3
N6    grade from the release 1.6 RTL and its patch           99        +24.6 / +12.3    sign-off slack and electrical pass
N7    N6 again after the settings of N2                      99        +24.6 / +12.3    the same layout
N8    placement's port buffers held from the repairs         21        +54.0 / +8.7     own checks pass; the sign-off's deck marks
                                                                                        one V0 cut (V0.M1.AUX.3), hold +1.7 ps
N9    compact with the held port buffers                     102       +61.2 / +11.8    a spare stage net left with a spacing fault
                                                                                        beside a blocked spare pin
N10   spare pins 90 nm from other cells' pins                102       +61.2 / +12.5    own checks pass
N11   grade with the held port buffers                       122       +27.7 / +12.1    own checks pass
N12   N8 with the marked net routed again by the finish      21        +53.9 / +8.8     the deck passes; sign-off hold +1.5 ps
N13   N11 with the marked nets routed again by the finish    122       +27.7 / +12.1    the deck passes
====  =====================================================  ========  ===============  ==========================================

4.1 Port register arrival (N1, N2)
----------------------------------

The tree stage pads the trunk until the port registers' mean arrival at SS,
by the placement estimate, stands 12 ps above the nominal 300 ps, since the
routed trees of releases 1.0 to 1.5 came out about that much faster than the
estimate. In run N1 the routed and extracted tree came out 27 ps faster at
the port registers (313.5 ps by the estimate, 286.1 ps by the clock report),
and the earliest stood at 272.1 ps, 2.9 ps beyond the window. The aim above
the nominal is now a setting, 26 ps for this layout, and run N2 read 285.9,
300.5 and 318.5 ps for the earliest, mean and latest port register at SS.
Trunk padding delays every sink alike, so skew stayed at 78 ps.

4.2 Port buffers (N2, N8)
-------------------------

The sign-off's electrical group of run N2 failed its port buffer item at
``cur_ready``, which an ``AND2x2`` drove with no buffer between. Placement had
left a buffer at that port, so the tree stage's port loop found the port
buffered and inserted none, and the setup repair after the tree then merged
that buffer into the AND gate before it (``remap18193``). The loop now holds
the buffers that it finds at ports from the repairs, as it does those it
inserts, and run N8 passed the group.

4.3 Compact derivative (N3 to N5, N9, N10)
------------------------------------------

Run N3 left one corner spacing marker on M1 by the east inner column
through the three rounds of the route stage's reroute, and with six rounds
(N4, the grade's setting) the route closed. The spare stage of N4 then left
two nets open after rerouting the nets that passed over spare pins; both had
M3 wires over a group that stood clear of M1 and M2 alone. Searching grid
groups further for a site clear of M1 to M3 (N5) moved other groups but not
those, and left the same two nets open, so that option was taken out again.
With the tree stage's change of section 4.2 the layout differed (N9), and
the spare stage left a spacing fault between a rerouted net and the blocked
area of a spare pin: a spare ``BUFx4`` abutted an inverter whose input pin
lay within that area. The site search now keeps every spare pin 90 nm from
the signal pins of placed cells (``--cell-pin-clearance``), and run N10 routed
the spare stage clean with 54 groups.

4.4 Overflow
------------

The overflow before detailed routing is 21 edges on release 1.3's outline,
below release 1.0's 38, but 102 on the derivative and 122 on the grade,
against 70 and 91 for their release 1.4 and 1.5 layouts. The derivative's
edges lie at the pin faces of the east inner column and of the current-block
macros, as in release 1.4. No change was tried against them in this release,
and the count stays in ``signoff/pending``.

5 Floorplan of the Layout on Release 1.3's Outline
==================================================

Release 1.3 kept release 1.0's die, pins, macros, rows and grid through its
ECOs. The placed DEF of release 1.0, rebuilt from the commit before this
release (``231a4a3``, ``make flow-ci``), and that of run N8 have the same
``DIEAREA``, ``PINS``, macro placements, ``ROW`` statements and
``SPECIALNETS`` section, text for text. This comparison was run once by hand
and is no target of the project's make.

6 Sign-off
==========

The first whole sign-off of the layout on release 1.3's outline (run N8)
passed every group but two. Its deck marked one V0 cut whose M1 is not of
its width (V0.M1.AUX.3 at 158.19, 29.02 um), where the routed M1 wire of
``_37651_`` meets a cell's pin, a fault that the router's checker does not
read. The record group failed because ``runs/signoff.csv`` had no row for
the new configuration. The DRC group of the grade's layout (run N11, ``--only
drc``) marked two such cuts, on ``_16762_`` and ``_18021_``. As for release
1.5, each layout now names its faults' nets in a file of markers
(``status/signoff_markers.txt``, ``fast/signoff_markers.txt``) that the
finish stage of the routed layout routes again ahead of the spare stage.
The finish stage moved eight and nine cells beside the nets in its second
round, and the deck then passed on both (runs N12 and N13, ``--only
drc,slack``). The derivative's deck passed at once (run N10).

Run X6 built and signed off the three layouts from a clean checkout of
``d6d435e`` (``git archive`` of the commit, with ``build`` a link to an
empty cache folder, ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record``),
which also wrote the record rows of ``runs/signoff.csv``.

====  ===============================================================  ========  ==========================================
Run   Command                                                          Time      Verdict
====  ===============================================================  ========  ==========================================
X6    ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record``, commit      145 min   ``nowra_ime-status`` and ``nowra_ime-fast``:
      ``d6d435e``                                                                SIGNOFF PASS, 28 passed each, the records
                                                                                 written; ``make signoff: failed:
                                                                                 signoff-compact fast-equiv-align`` (below)
X7    ``signoff run signoff/nowra_ime_compact.toml --record -j 6`` on  39 min    SIGNOFF PASS, 28 passed, the record
      the build of run X6, with the configuration of ``44af616``                 written
X8    ``make fast-equiv-align`` on the build of run X6, with cvc5      33 min    PASS (lemma 1,433 s, induction 548 s)
      installed
====  ===============================================================  ========  ==========================================

Two parts of run X6 failed for reasons outside the layouts. The derivative's
configuration still named release 1.3's design and netlist, and its RTL group
found 12 of 7,223 registers unlike release 1.3's RTL: the bits of
``REVISION`` that release 1.6 changes, the status load and the two counter
flops of section 2. Its run was stopped, the configuration was corrected
(``44af616``), and run X7 signed off the same layout. Run X7 ran beside the
grade's sign-off of run X6, the one time in this release that two whole
sign-offs overlapped. The aligner proof stopped at once because the machine
had no cvc5, which its lemma needs; once the Debian package was installed,
run X8 ran the proof on the same build. Every other own check of the three
layouts passed in run X6: the floorplan and scan checks (15 of 15 on each),
the clock reports, hold buffers, SLVT shares, scan shift of all 17 chains,
four-state checks, port loads, power feeds, the spare and frozen checks, the
views of both modes (766 of 786 ports in agreement, the 2 resets listed and
18 ports without an arc, on each layout), ``make status-bench-old``, the
grade's counted area, unit proofs, best-select proof and LEF footprint (5 of
5). The DEFs of run X6 are those of the working build (runs N10, N12 and
N13)::

    4296bb2aa4ae  build/status/layout/final.def
    85fa776a73be  build/compact/layout/final.def
    ba03dd7db72e  build/fast/layout/final.def


The worst hold path of the layout on release 1.3's outline runs from the
``cur_data[186]`` port to its fill control register at FF, where the
sign-off reads +1.5 ps and the flow's finish stage read 8.8 ps. The
flow repairs hold to 12 ps on global routes and again on the extracted
wires, and the sign-off's extraction reads this path about 7 ps worse. No
further pad was added.

7 Open and Not Checked
======================

* The overflow before detailed routing (section 4.4) is open, as listed in
  ``signoff/pending``.
* The hold margin of section 6 is positive but under the flow's 12 ps.
* The comparison of the floorplan with release 1.3's (section 5) was run
  once by hand and is no target of the project's make.
* Not checked: the layouts in a chip-level run, a metal fix made with the
  spares of any of the three layouts, the DRC windows that the deck did not
  draw, and the release bars (``--release``) of the three configurations.

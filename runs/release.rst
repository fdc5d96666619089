.. ============================================================================
.. release.rst
.. Record of the release runs of nowra_ime
.. ============================================================================

===============
Release 1.0
===============

1 Runs
======

RTL freeze was declared at commit ``2f50a94``, and ``rtl/`` and the released
bench are locked as release 1.0. Releases 1.1 to 1.3 change them only
through the patches in ``eco/``, of which those of releases 1.1 and 1.2 are
locked.

Release 1.0 is commit ``b00f218``. It was built from a clean checkout of that
commit (``git archive``, with ``build`` a link to an empty cache folder), in
three runs, one after the other.

====  ===========================================================  ========  ===============================
Run   Command                                                      Time      Verdict
====  ===========================================================  ========  ===============================
R1    ``make signoff THREADS=8``                                   24 min    SIGNOFF PASS, 29 passed;
                                                                             ``make signoff: all passed``
R2    ``signoff run signoff/nowra_ime.toml --record -j 12``        15 min    SIGNOFF PASS, 28 passed; the
                                                                             record written
R3    ``signoff run signoff/nowra_ime.toml --release -j 12``       13 min    SIGNOFF PASS, 29 passed,
                                                                             release bars
====  ===========================================================  ========  ===============================

Run R1 is the one command that rebuilds every result from the committed
files: synthesis, the layout to GDS, the hand-off views, the project's own
checks, the four-state check and the whole sign-off. Its layout is the same
as that of run G6 (the final DEF has the same SHA-256 digest), so the drc
draws with seeds 2 and 3 of ``runs/closure.rst``, section 6, apply to it.
``runs/signoff.csv`` is the record written by run R2. A first try of run R3
with ``--record`` as well was refused by the command, which writes the record
only in a run of its own.

Run R3 ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nowra_ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and its report gives the verdict PASS with the release bars applied. The
pending list holds only the overflow row, which names no check of the
command.

2 Figures
=========

The figures of run R1 are given below. Those marked as estimates rest on the
SRAM's typical-only timing view or on the specification's SRAM power
estimates.

=======================================  ==========================================
Figure                                   Run R1
=======================================  ==========================================
Setup slack, every mode and corner       +43.5 ps (``func``, SS), SRAM paths an
                                         estimate
Hold slack, every mode and corner        +8.4 ps (``func``, FF)
Static drop, VDD and VSS                 2.74% and 2.65%, an estimate
Power at TT, workload                    101.2 mW, SRAMs 60.4 mW, an estimate
DRC                                      0 judged markers on 141 of 704 windows
LVS, routing, electrical, crossings       pass
Equivalence, gate simulation             pass
Mutants                                  30 of 30 and 20 of 20
Coverage                                 100% of lines and branches
Clock insertion, SS and FF (own)         321.4 ps and 197.5 ps
Clock skew, SS and FF (own)              69.8 ps and 48.7 ps
Port registers, SS and FF (own)          290.6 to 310.4 ps, 182.3 to 197.3 ps
Hold buffers (own)                       3.67% of the logic area
SLVT share (own)                         7.56% of the cells
Floorplan and scan check (own)           15 of 15
Scan shift simulation (own)              17 chains
Synthesized cells, placed cells          36,064 and 47,528
Die area                                 66,984 um2 (goal at most 67,000)
=======================================  ==========================================

3 Open and Not Checked
======================

The global route overflow before detailed routing, 38 gcell edges of one
track each, stays open in ``signoff/pending`` (``runs/closure.rst``,
section 2). It is a target of the flow and not a check of the sign-off
command. The drc check covered 141 of the die's 704 windows in each run, and
the three draws together 252. The clock-to-output of ``res_data[14]`` and
``res_data[15]`` in the timing views was not explained in release 1.0; it is
traced in ``runs/eco.rst``, section 4. The views were not tried in a chip.

4 Release 1.1
=============

Release 1.1 is commit ``05034a9``. It was built from a clean checkout of that
commit (``git archive``, with ``build`` a link to an empty cache folder), in
three runs, one after the other. Run E1, on the ECO layout of the working
build, had written the first record of ``nowra_ime-bias`` (29 checks passed),
which the record check of run E2 compares with.

====  ===========================================================  ========  ===============================
Run   Command                                                      Time      Verdict
====  ===========================================================  ========  ===============================
E2    ``make signoff THREADS=8``                                   51 min    SIGNOFF PASS for both
                                                                             configurations (29 and 30
                                                                             passed); ``make signoff: all
                                                                             passed``
E3    ``signoff run signoff/nowra_ime_eco.toml --record -j 8``     19 min    SIGNOFF PASS, 29 passed; the
                                                                             record written
E4    ``signoff run signoff/nowra_ime_eco.toml --release -j 8``    18 min    SIGNOFF PASS, 30 passed,
                                                                             release bars
====  ===========================================================  ========  ===============================

Run E2 builds both layouts from the committed files: release 1.0 from the
released RTL and flow, and the ECO from the patches on its routed database.
It writes the ECO's hand-off views and runs on both layouts the project's own
checks and the whole sign-off of their configuration. Its release 1.0 layout
is the same as that of runs G6 and R1 (the final DEF has the same SHA-256
digest), and so is its ECO layout as that of run E1. The record that run E3
wrote equals the committed one, figure for figure.

Run E4 ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nowra_ime-bias: 30 passed; not applicable: antenna, rebuilt, levels, faults

and its report gives the verdict PASS with the release bars applied. In run
E2 the project's own checks of the ECO layout all passed: the clock report,
hold-buffer area (3.66%), SLVT share (7.59%), the floorplan and scan check
(17 chains of 66 to 449 flops), the scan shift simulation of all 17 chains,
the four-state check of the patched bench, the output port loads (167 of
167), the views check at SS, TT and FF, and the check of the frozen
exceptions against the ECO's records. The release 1.0 configuration and its
checks passed in the same run as in run R1. Later commits changed only
records and documents, a banner comment, where the four-state target of the
patched bench is defined, and how the views check receives the reason of the
two listed resets, which its report had printed with the option repeated
inside; its verdict was the same. A clean checkout of the last of them
passed CI (``.ci/run``) in 9 minutes.

The figures of release 1.1 and their comparison with release 1.0 are in
``runs/eco.rst``, section 3.

5 Release 1.2
=============

Release 1.2 is commit ``433b264``. A first clean checkout, of commit
``b675bb5``, was built in run V5, and run V6 wrote the first record of
``nowra_ime-spares`` on that build. Release 1.2 itself was then built from a
clean checkout (``git archive``, with ``build`` a link to an empty cache
folder) in runs V7 and V8, one after the other. The commits between them
change no layout stage's output: the release 1.2 DEF of runs V5 and V7 and of
the working build at each commit has the same SHA-256 digest
(``4d22f8b4...``), and so have the DEFs of release 1.0 and 1.1 with those of
run E2.

====  ============================================================  ========  ===============================
Run   Command                                                       Time      Verdict
====  ============================================================  ========  ===============================
V5    ``make signoff THREADS=8``                                    69 min    SIGNOFF PASS for releases 1.0
                                                                              and 1.1 (29 and 30 passed);
                                                                              release 1.2 passed 29 checks
                                                                              and failed the record, which
                                                                              had no row
V6    ``signoff run signoff/nowra_ime_spares.toml --record -j 8``   16 min    SIGNOFF PASS, 29 passed; the
                                                                              record written (17 figures)
V7    ``make signoff THREADS=8``, commit ``433b264``                67 min    SIGNOFF PASS for all three
                                                                              configurations (29, 30 and 30
                                                                              passed); ``make signoff: all
                                                                              passed``
V8    ``signoff run signoff/nowra_ime_spares.toml --release -j 8``  16 min    SIGNOFF PASS, 30 passed,
                                                                              release bars
====  ============================================================  ========  ===============================

Run V5 builds the three layouts from the committed files. Its release 1.0
layout is the same as that of runs G6, R1 and E2, and its release 1.1 layout
the same as that of run E2 (the final DEFs have the same SHA-256 digests).
Its project's own checks all passed on every layout: for release 1.2 the
spare groups, reach, ties, revision pairs and size of the change, the clock
report and the arrival change at every sink against release 1.1, hold-buffer
area (3.62%), SLVT share (7.59%), the floorplan and scan check (17 chains of
66 to 449 flops, 61 spare flops in none), the scan shift simulation of all
17 chains, the four-state check of the patched bench, the output port loads
(167 of 167), the views check of both modes at SS, TT and FF, and the check
of the frozen exceptions against the ECO's records. The only failure of the
run was the record check of ``nowra_ime-spares``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for nowra_ime-spares: run once with --record, and commit it
    SIGNOFF FAIL nowra_ime-spares (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Run V6, on the same build, wrote the record of ``nowra_ime-spares`` into
``runs/signoff.csv``. Run V7 repeated run V5 from a clean checkout of
release 1.2, with the record committed, and every configuration, the record
checks included, and every own check passed. Run V8 ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nowra_ime-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

and its report gives the verdict PASS with the release bars applied.

The figures of release 1.2 and their comparison with release 1.1 are in
``runs/spares.rst``, section 5.

6 Release 1.3
=============

Release 1.3 is commit ``435ca04``, built on the release 1.2 layout that make
rebuilds. Run W1, the whole sign-off of the first release 1.3 layout in the
working build, passed every check of ``nowra_ime-metal`` but the record,
which had no row::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for nowra_ime-metal: run once with --record, and commit it
    SIGNOFF FAIL nowra_ime-metal (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Run W2, on the same build, wrote the record of ``nowra_ime-metal`` into
``runs/signoff.csv``. Run W3 built commit ``4afe660`` from a clean checkout
(``git archive``, with ``build`` a link to an empty cache folder). It made
all four layouts, and releases 1.0 to 1.2 passed, but the sign-off of
release 1.3 failed size, equivalence, gate simulation and the record, since
no target made the netlist synthesized from the release 1.3 RTL::

    ERROR equiv        0 of 1 items passed, 45 s
            error run: files.synth: there is no file build/metal/synth/nowra_ime.synth.v
    SIGNOFF FAIL nowra_ime-metal (not signed off): 26 passed; failed: gatesim, size, equiv, record; not applicable: antenna, rebuilt, levels, faults

The release 1.3 layout starts from release 1.2 and needs no synthesis of its
own, so the working build had it only from an earlier ``make metal-synth``.
Commit ``435ca04`` makes ``make signoff`` and ``make metal-signoff`` build it
first. Run W4 applied the release bars to the working build, and run W5
repeated run W3 from a clean checkout of ``435ca04``.

====  ============================================================  ========  ===============================
Run   Command                                                       Time      Verdict
====  ============================================================  ========  ===============================
W1    ``signoff run signoff/nowra_ime_metal.toml -j 8``             16 min    SIGNOFF FAIL, 29 passed; the
                                                                              record had no row
W2    ``signoff run signoff/nowra_ime_metal.toml --record -j 6``    21 min    SIGNOFF PASS, 29 passed; the
                                                                              record written (16 figures)
W3    ``make signoff THREADS=8``, commit ``4afe660``                103 min   SIGNOFF PASS for releases 1.0
                                                                              to 1.2 (29, 30 and 30 passed);
                                                                              release 1.3 failed for want of
                                                                              its synthesized netlist
W4    ``signoff run signoff/nowra_ime_metal.toml --release -j 6``   24 min    SIGNOFF PASS, 30 passed,
                                                                              release bars
W5    ``make signoff THREADS=8``, commit ``435ca04``                104 min   SIGNOFF PASS for all four
                                                                              configurations (29, 30, 30 and
                                                                              30 passed); ``make signoff: all
                                                                              passed``
====  ============================================================  ========  ===============================

Run W4 ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nowra_ime-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

and its report gives the verdict PASS with the release bars applied. In run
W5 every own check of the four layouts passed as well, among them the fix
check (8 of 8), the clock arrival change against release 1.2 (-0.06 to 0.00
ps at SS) and the views check of both modes of release 1.3.

The release 1.3 DEF of runs W1, W3 and W5 has the same SHA-256 digest
(``1d9fcf65...``), and so have the DEFs of releases 1.1 and 1.2 with those of
run V7 (``b1c926b8...`` and ``4d22f8b4...``). The figures of release 1.3 and
their comparison with release 1.2 are in ``runs/metal.rst``, section 5.

7 Release 1.4
=============

Release 1.4 is commit ``7e67adf``. It adds the compact derivative
``nowra_ime-compact`` (``runs/compact.rst``) and changes no layout of
releases 1.0 to 1.3. Run C12, the whole sign-off of the derivative in the
working build, passed 28 checks and failed the record, which had no row for
the new configuration. Run C13 wrote that row into ``runs/signoff.csv``, and
run C14 applied the release bars to the same build.

The derivative has the function and netlist of release 1.3, laid out afresh
on a 3:2 outline at 60% utilization. Its die of 58,224.5 um2 is 13.1% under
the 66,984 um2 of release 1.3, and it has its own floorplan, grid, bump
lattice, clock tree, output port stage, spares, sign-off and hand-off views
(``compact/``). Both layouts of release 1.4 read ``REVISION`` 0x13, since the
register numbers the function.

Four clean builds were started (``git archive`` of the commit, with
``build`` a link to an empty cache folder, ``make signoff THREADS=8``). Run X1
(``084f8a0``) stopped at once, since the route stage's start was exported as
an absolute path that no rule matched::

    make: *** No rule to make target '/work/rel14/build/backend/5_cts.odb', needed by 'build/backend/route.sha256'.  Stop.

Run X2 (``1153a40``) was stopped once release 1.0's final DEF came out with
a new digest (``a17036b4...``): its router leaves 2 markers after the first
detailed route, which the finish stage mends, and the route stage's new
reroute had mended them first. The reroute became a setting that only the
derivative sets. Run X3 (``ae357f6``) rebuilt releases 1.0 to 1.3 with their
old digests, but was stopped when the derivative's routed stages ran again
and again: its routed files depended on a phony target that the make of the
routed GDS also reached. Run X4 (``7e67adf``) built and signed off all
five layouts.

====  ==============================================================  ========  ===============================
Run   Command                                                         Time      Verdict
====  ==============================================================  ========  ===============================
C12   ``signoff run signoff/nowra_ime_compact.toml -j 8``             19 min    SIGNOFF FAIL, 28 passed; the
                                                                                record had no row
C13   ``signoff run signoff/nowra_ime_compact.toml --record -j 8``    22 min    SIGNOFF PASS, 28 passed; the
                                                                                record written (16 figures)
C14   ``signoff run signoff/nowra_ime_compact.toml --release -j 6``   21 min    SIGNOFF PASS, 29 passed,
                                                                                release bars
X1    ``make signoff THREADS=8``, commit ``084f8a0``                  1 s       stopped, no rule for the
                                                                                route stage's start
X2    ``make signoff THREADS=8``, commit ``1153a40``                  9 min     stopped, release 1.0's DEF
                                                                                changed
X3    ``make signoff THREADS=8``, commit ``ae357f6``                  38 min    stopped, the routed stages
                                                                                of the derivative repeated
X4    ``make signoff THREADS=8``, commit ``7e67adf``                  137 min   SIGNOFF PASS for all five
                                                                                configurations (29, 30, 30, 30 and 29 passed);
                                                                                ``make signoff: all passed``
====  ==============================================================  ========  ===============================

Run C13 ended::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nowra_ime-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In run X4 the DEFs have the digests of those of run W5: release 1.0
``58faf108...``, release 1.1 ``b1c926b8...``, release 1.2 ``4d22f8b4...`` and
release 1.3 ``1d9fcf65...``, found with the ring reset leaf by query. The
derivative's DEF has that of runs C12 to C14 (``d03dbda1...``). A clean
checkout of ``ae357f6`` passed ``.ci/run`` in 904 s (15.1 min), with run X3
alongside; commit ``7e67adf`` changes no CI target.

From a clean checkout of release 1.4, ``make signoff`` builds the five
layouts in turn: release 1.0 from the released RTL and flow, release 1.1
(commit ``05034a9``) on release 1.0, release 1.2 (commit ``433b264``) on
release 1.1, release 1.3 (commit ``435ca04``) on release 1.2, and the
derivative from the release 1.3 netlist. In run X4 releases 1.0 to 1.3
passed their configurations and own checks again, and runs X4, C13 and C14
closed on the derivative:

* function with the locked bench of release 1.3 on its netlist (bench, gate
  simulation, coverage, mutants),
* logic (equivalence with the release 1.3 netlist and RTL, structure,
  crossings),
* timing in both modes at SS, TT and FF with extracted parasitics, clocks,
  electrical, placement, grid, routing, power, static drop with the
  derivative's own bump lattice, DRC, LVS, the goal on the die area and the
  record,
* the project's own checks: floorplan and scan at 60% with the edge strips
  kept out, clock report per sink class, hold-buffer area, SLVT share, spares
  with their reach, tie wires, pin clearance and revision pairs at 0x13,
  every cell and wire of the routed derivative kept by the spare stage, scan
  shift simulation of all 17 chains, four-state check, output port loads, the
  views of both modes against the block's own timing port by port, and the
  feed points against the final DEF.

The clock report of every release now runs on the place-and-route tool. Its
extraction equals the finish stage's SPEF, and it annotates both corners,
where the open timer had read the SPEF for the slow corner alone and timed
FF without wire parasitics. Run K1 ran it by hand on the final DEFs of the
four released layouts in the working build, which have the digests of those
of run W5, and on the open timer again for comparison, and run X4 gave the
same figures. The release 1.3 figures move by up to 5 ps, as below. Releases
1.1 and 1.2 read the same within 0.1 ps, and every figure stays within its
limit.

=========================  ==========================  ==========================
Figure                     Open timer (run W5)         Place-and-route tool (K1)
=========================  ==========================  ==========================
Insertion SS / FF          321.4 / 197.8 ps            319.5 / 200.3 ps
Skew SS / FF               69.7 / 48.8 ps              73.2 / 48.4 ps
SRAM lead SS / FF          40.0 / 23.7 ps              41.2 / 26.0 ps
Port registers SS          290.5 to 311.1 ps           285.8 to 306.2 ps
Port registers FF          183.2 to 197.4 ps           186.8 to 200.3 ps
=========================  ==========================  ==========================

On the new tool the clock arrival change of release 1.3 against release 1.2
reads 0.00 to +0.02 ps at SS, and that of release 1.2 against 1.1 -0.10 to
+0.44 ps.

8 Release 1.5
=============

Release 1.5 adds the 1.2 GHz grade ``nowra_ime-fast``, release 1.3's function
at 833 ps on release 1.3's outline, pins and bumps, synthesized from its RTL
with ``eco/fast_rtl.patch`` and laid out afresh (``fast/``,
``runs/fast.rst``). Its sign-off passed with the record (run H14, 28
checks) and with the release bars (run H15, 29 checks) on the build of the
working tree at commit ``9a0f3e0``. CI passed on clean checkouts of
``bb13195`` (836 s) and ``91f3db2`` (890 s).

The flow changes of the release are settings that keep releases 1.0 to 1.4
as they were: a core given in sites and rows, extra M9 straps, SRAM clock
buffers on strap pairs, the rounds of the marker reroute, markers of the
sign-off's deck for the finish stage, the mode constraints of the checks and
views, the search radii of channel spare groups, and synthesis with another
mode file. A clean checkout of ``dfa6c13``, which holds all of them but the
last three, built the five earlier layouts to GDS with ``make backend
eco-timing spares-timing metal-timing metal-synth compact-spares-layout``,
and their DEFs kept the digests of run X4::

    58faf108a3e4  build/flow/final.def
    b1c926b81dcf  build/eco/layout/final.def
    4d22f8b47a1e  build/spares/layout/final.def
    1d9fcf65f707  build/metal/layout/final.def
    d03dbda188b8  build/compact/layout/final.def

The same build, brought to ``8c805ac`` (the spare sites' option) and then to
``9a0f3e0`` (the finish stage's markers), rebuilt the spare stages of
release 1.2 and the derivative and the finish of release 1.0, with the same
digests. Release 1.0's synthesis at the new script also gave its netlist byte
for byte.

Run X5 built and signed off all six layouts from a clean checkout of
``2fb0c7d`` (``git archive`` of the commit, with ``build`` a link to an empty
cache folder, ``make signoff THREADS=8``), in 155 minutes.

====  ==============================================================  ========  ===============================
Run   Command                                                         Time      Verdict
====  ==============================================================  ========  ===============================
X5    ``make signoff THREADS=8``, commit ``2fb0c7d``                  155 min   SIGNOFF PASS for all six
                                                                                configurations (29, 30, 30, 30, 29 and 29
                                                                                passed); ``make signoff: all passed``
====  ==============================================================  ========  ===============================

Every own check of the six layouts passed in the same run: the floorplan
and scan checks (15 of 15 on each layout), the spares checks, the frozen
checks of releases 1.1 and 1.2, the metal fix's checks, the views of both
modes, the four-state checks, the grade's counted area, its unit proofs and
its LEF footprint check (5 of 5). The log holds none of the "overriding
recipe" or "ignoring old recipe" lines. The DEFs have these digests, those
of run X4 for releases 1.0 to 1.4, and that of the working build of run H14
for the grade::

    58faf108a3e4  build/flow/final.def
    b1c926b81dcf  build/eco/layout/final.def
    4d22f8b47a1e  build/spares/layout/final.def
    1d9fcf65f707  build/metal/layout/final.def
    d03dbda188b8  build/compact/layout/final.def
    7aaee7fdae9e  build/fast/layout/final.def

The grade's sign-off in run X5 gave the figures of run H14 (for example
112.3 mW) and passed its record check, 18 of 18. The commits after
``2fb0c7d`` add the grade's proofs of the key compare, of cost accumulate
with best select, and of the aligners with the row engines, and change no
layout. Those proofs were run on their own (``runs/fast.rst``, section 4),
and not inside a ``make signoff``.

The make files of releases 1.1 to 1.4 no longer read two rules for one file.
A dry run of every target that ``make signoff`` names, and of the makes that
their recipes start, prints the same commands as before and none of the 198
"overriding recipe" lines, nor those of the derivative.

9 Release 1.6
=============

Release 1.6 mends the status crossing after a ring reset, reads 0x16 in
``REVISION`` and gives the SRAM's setup and hold checks their 10%
(``runs/status.rst``). Its function is carried by three layouts, each laid
out afresh from its netlist: ``nowra_ime-status`` on release 1.3's outline,
the compact derivative and the 1.2 GHz grade. They replace the layouts of
releases 1.3 to 1.5 in the build, in CI and in ``make signoff``.

The layouts of releases 1.0 to 1.5, the ECO, spare and metal stages that
made them and their sign-off configurations stay in the tree, but the flow
and constraints that they read changed in this release (the tree stage's
port buffers and aim, the SRAM's check derate), so they no longer give the
released layouts at later commits. Commit ``231a4a3`` rebuilds and signs
off all six with ``make signoff``, as run X5 did at ``2fb0c7d``.

Run X6 built the three layouts from a clean checkout of ``d6d435e`` with
``make signoff THREADS=8 SIGNOFF_OPTIONS=--record``, which also wrote their
record rows (``runs/status.rst``, section 6). The sign-off of the layout on
release 1.3's outline passed there, and that of the grade passed too, 28 checks each. The
derivative's configuration still named release 1.3's design, so its run was
stopped and run X7 signed off the same layout after the fix (SIGNOFF PASS,
28 passed), and the aligner proof, which needs cvc5, ran once the package
was installed (run X8). CI passed on a clean checkout of ``1da26a5`` in
1,351 s, on seven cores beside run X6. The commits after ``d6d435e`` change
the derivative's configuration, the faulty copies of the spare checks and
the documents, and no layout.

.. ============================================================================
.. verification.rst
.. Record of the mutant and coverage checks of nowra_ime
.. ============================================================================

==========================
Verification Run Record
==========================

1 Result
========

The sign-off's mutant check first passed its bars with nine survivors. Five of
them change the block's behaviour at its ports, and each is now caught by a
new check in the testbench. The other four only add SRAM reads whose data no
port ever shows, and they remain survivors. Line and branch coverage was
complete before the changes and still is. The bench keeps its ten runs, and
no run was added.

The mutant check was run with the sign-off command's default draw, 4 threads,
before and after the bench changes. Its figures are given below.

=========================  =============  ============  ======
Draw                       Before         After         Bar
=========================  =============  ============  ======
All modules (30)           26 (86.7%)     28 (93.3%)    85%
Control logic (20)         15 (75.0%)     18 (90.0%)    70%
=========================  =============  ============  ======

The sign-off command reported the following after the changes::

    93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

2 Survivors
===========

The survivors, the change each makes at the ports and the check that answers
it are listed below. Numbers are those of the mutant check's draw, and a
window macro is named by its reference, set, bank and half.

======  ======================================  ==================================  ==============  ==========
Number  Mutant                                  Change at the ports                 Check           Verdict
======  ======================================  ==================================  ==============  ==========
5       result buffer head never loaded         result offered one cycle late when  ``weights``     caught
        directly                                the buffer is empty
20      configuration request sent without      no reload after a core reset that   ``core_reset``  caught
        waiting for its acknowledgement         the ring does not see
98      status pending held set                 a count sent alone can be skipped   ``order``       caught
103     ring node always started                ``STATUS`` not reloaded after a     ``ring_reset``  caught
                                                ring reset
105     held count copied every cycle           a count sent alone is skipped       ``order``       caught
6       window macro 0/0/1/1 always enabled     none, idle reads only               none            survives
90      window macro 0/1/0/1 always enabled     none, idle reads only               none            survives
92      window macro 1/0/1/1 read for either    none, idle reads only               none            survives
        set
11      current block macro 1 always enabled    none, idle reads only               none            survives
======  ======================================  ==================================  ==============  ==========

2.1 Result latency (5)
----------------------

With the mutant a result that reaches an empty result buffer goes to the spare
entry and is moved to the head on the next cycle, so it is offered 19 cycles
after the last read instead of 18. Results that meet an occupied head are not
affected, and back-to-back results stay 680 cycles apart, which is why the
workload run did not see it.

The weights run now checks every reference that it starts alone (11 of them)
for an exact latency from its last fill word to its result. The last fill
word is written into its macro one edge after it transfers, and the reference
issues its first read on the next edge (the specification, section 6.3). The
last read follows 679 edges later, the result is offered 18 cycles after it
(section 6.5) and transfers on the edge after, which gives
``PASSES x 136 + 20`` = 700 cycles. The mutant fails with::

    BENCH FAIL weights: last fill word to result 701 cycles for ordinal 1 started alone, expected 700

2.2 Configuration request after a core reset (20)
-------------------------------------------------

A core reset clears the core's configuration request toggle. The ring sees the
cleared toggle, flips the configuration toggle, and the core reloads its
configuration. With the mutant the core sets the toggle again 3 cycles after
release without waiting for the ring to acknowledge the cleared value. If the
ring samples neither edge, it never flips the configuration toggle, the core's
configuration stays invalid and no reference starts until the next register
write. At the functional clocks the cleared toggle lasts at least 9 core
cycles (7 with the synchronizers bypassed), which is longer than a ring
period, so the ring always sees it and the mutant is invisible.

The core_reset run now ends with the ring clock slowed to 12 ns, which keeps
to the crossing's rule of section 7.3 (a ring period above four core periods
and the crossing delay). A minimum core reset is started on the first core
edge after a ring edge, so the cleared toggle falls between two ring edges. A
workload block must then return its result within the handshake time, its
fill and its search. ``STATUS`` is quiet before the reset, so no status toggle
is cut by it. The mutant fails with::

    BENCH FAIL core_reset: no result by 961 cycles after a core reset with the ring clock at 12.0 ns

2.3 Counts sent alone (98 and 105)
----------------------------------

Section 7.3 sends together only the references completed while a status
handshake is in progress. Once the handshake is quiet, a completed reference
is copied and sent on its own, so ``STATUS`` must take its count before any
later one. With mutant 98 the core sends the count again whenever the last
handshake ends, so a handshake is nearly always in progress and two results
taken in quick succession are usually sent together. With mutant 105 the held
word follows the count in every cycle, so the ring loads whichever count is
current when it samples, and the first of two close results is lost.

The order run's stall now releases its buffered results a pair at a time, four
times. Before each release the status handshake has been quiet for at least
880 cycles. The two results transfer two cycles apart, and ``STATUS`` is read
in every ring cycle from 4 ring cycles before the release, 36 reads in all.
The reads must rise by at most one at a time and end two above the count
before the release.
Both mutants failed all four pairs, with for example::

    BENCH FAIL order: STATUS read 15 15 15 15 15 15 15 17 across two results taken from a count of 15

The same loop now checks that each pair's second result follows the release
within 8 cycles and that each later result is offered at least 680 cycles
after the result two before it was taken. These replace the single checks of
the first pair.

2.4 STATUS after a ring reset (103)
-----------------------------------

With the mutant the ring node never flips its status request toggle after a
ring reset, so the core does not send its count. The ring reloads ``STATUS``
after the reset only if the core's status toggle happens to stand at 1, and
it otherwise reads 0 until the next result. The missing flip of the
configuration toggle is masked at the ports, because the ring's
resynchronization of the core's configuration request toggle flips it after
every ring reset alone.

By the count of status handshakes, the core's status toggle stood at 1 at the
ring resets of both existing rounds of the ring_reset run, so the mutant
passed. Two rounds were added, each after a lone one-reference block, which
changes the number of status handshakes between ring resets by one. The
existing ``STATUS`` check after the ring reset then fails in round three::

    BENCH FAIL ring_reset: after a ring reset alone (STATUS): register 2 reads 00, expected 09

2.5 Idle SRAM reads (6, 11, 90 and 92)
--------------------------------------

Each macro has its own registered write strobe, set only for a fill or current
block word addressed to it, and a write takes the macro's address over a read.
An enable stuck high or a read select that ignores the set therefore adds
reads and never a write, and a fill into a set while the other set of its
reference index is searched is written as before. The order run sends three
one-reference blocks of index 1 in a row, whose fills fall in such searches.

The extra read data reaches the read register only through the 4:1 select,
which picks the set of the running search, and the current block select picks
the block of the running search. Whenever these selects pick the mutated
macro it is read anyway, except in the window passes that do not read its
half (pass 0 for half 1). The aligner takes only columns 0 to 24 in pass 0,
so that half's data is not used. No port can show these mutants. They only
exceed the five reads a cycle of the power estimate in section 11.3, which the
bench cannot see without reaching inside the design.

3 Bad Inputs
============

Each new check was seen to fail once. The mutant checks above failed on their
mutants. The other new failure paths were tried on altered copies of the RTL
or case files in a scratch folder, none of which was kept. The results are
given below.

================================================  ==========================================  ============
Check                                             Bad input                                   Result
================================================  ==========================================  ============
second result of a pair within 8 cycles           one result entry in use at most             fails (703)
later result offered 680 cycles after another     three result entries in use at most         fails (444)
``STATUS`` ends two above the count               status acknowledgement delayed 256 cycles   fails
one-reference block present in the directed case  weights case in place of the directed case  fails
================================================  ==========================================  ============

4 Coverage
==========

The sign-off's coverage check counts all runs together. It reached every line
and branch of the RTL before the changes, and its list of uncovered items is
empty, so no test was added for coverage. The results are given below.

==========  ==============  ==============  ======
Measure     Before          After           Bar
==========  ==============  ==============  ======
Lines       445 of 445      445 of 445      90%
Branches    201 of 201      201 of 201      90%
==========  ==============  ==============  ======

5 Run Times
===========

The times of the ten runs under Verilator on this machine are given below, in
ms, from ``make bench``.

================  ======  =====
Run               Before  After
================  ======  =====
workload          429     297
random, seed 1    261     280
random, seed 2    254     250
directed          190     174
weights           167     146
order             264     225
core_reset        258     172
ring              106     115
ring_reset        80      113
both_resets       272     312
Total             2,399   2,214
================  ======  =====

The order run is now about 2,500 cycles shorter, because each stall waits one
search rather than 5,000 cycles. The core_reset run is about 2,000 cycles
longer and the ring_reset run about 5,700. The mutant check took 275 s before
the changes and 204 s and 184 s in two runs after them. The coverage check
took 34 s before and 40 to 44 s after.

6 Checked and Not Checked
=========================

All ten runs pass under Verilator, under the sign-off's design and bench
checks, and from random start states (at least three seeds for each run).
All ten also pass in four states under the simulator. The gate-level
simulation and the sign-off's remaining checks were not run.

The new checks have these weaknesses:

* The exact latency of section 2.1 rests on reading section 6.3 as starting a
  reference on the edge after its window is written. A design one cycle later
  to start and one cycle sooner to offer would pass.
* The check of section 2.2 runs the ring clock at 12 ns, which the crossing's
  rule allows but the functional mode's table does not list. At 5 ns the
  mutant cannot be seen at all.
* Mutant 98 is caught through the phase of a repeating handshake, which by
  estimate takes about 20 core cycles (three ring edges and two core edges).
  A pair of results misses the mutant when the handshake ends in the 2 cycles
  between its counts. All four pairs caught it here, but a change of the
  bench's timing moves the phase.
* The four survivors of section 2.5 stay survivors. Only a power or activity
  check could catch them.

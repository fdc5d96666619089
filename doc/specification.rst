.. ============================================================================
.. specification.rst
.. Nowra-IME block specification
.. ============================================================================

==========================
Nowra-IME Specification
==========================

1 Design
========

Nowra-IME is the integer motion refiner of an MPEG-2 to HEVC transcoder. For
each 16x16 luma block and each of its one or two reference pictures it takes an
MPEG-2 seed vector, a 64-pixel by 32-line reference window and the current
block, and returns the best frame vector, the best vector of each field and the
frame or field decision. The transcoder chip carries eight instances for
sixteen 1080i channels. The block is implemented flat in ASAP7 as the single
level ``nowra_ime`` at 1.06 GHz.

The search covers 48 horizontal offsets (dx from -24 to +23) and 17 vertical
offsets (dy from -8 to +8 frame lines) around a window centre that is derived
from the seed. One current line pair is compared in each cycle with one
reference line pair at one dy and ``COLUMNS`` horizontal offsets. ``COLUMNS``
is the sizing parameter (8 planned, 7 to 10 allowed) and
``PASSES = ceil(48 / COLUMNS)``. A reference costs ``PASSES x 17 x 8`` cycles.
Results never depend on ``COLUMNS``. The block is built with ``COLUMNS = 10``,
the value whose synthesized size comes nearest the planned 50,000 cells
(section 13), so it runs 5 passes and a reference costs 680 cycles.

Two 1080i60 channels need 489,600 blocks a second, which allows 2,165 cycles
per two-reference block at 1.06 GHz. The design spends 1,360, so 37% of the
clock is in hand.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The clocks below are listed with their periods by mode.

============  ==============================  ===========  ===========
Clock         Domain                          ``func``     ``shift``
============  ==============================  ===========  ===========
``clk``       core                            0.943 ns     10 ns
``ring_clk``  register ring, asynchronous     5.0 ns       10 ns
============  ==============================  ===========  ===========

2.2 Modes
---------

The block has two modes, set by two static inputs.

=========  ===========  =============  ==================================
Mode       ``scan_en``  ``scan_mode``  Use
=========  ===========  =============  ==================================
``func``   0            0              normal operation
``shift``  1            1              scan shift, both clocks at 100 MHz
=========  ===========  =============  ==================================

2.3 Resets
----------

Each clock has its own active-low reset. A reset synchronizer asserts its
output at once when the reset input falls and releases it after two rising
edges of its clock. Every other register has a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset. In ``scan_mode`` the
synchronizers are bypassed and the reset inputs drive the domains directly.

Every ready output (``seed_ready``, ``fill_ready``, ``cur_ready``,
``ring_in_ready``) and every valid output (``res_valid``,
``ring_out_valid``) is forced low by the asynchronously asserted synchronizer
output of its domain. No port therefore accepts or offers a transfer while the
logic behind it is in reset. An output falls within two periods of its
domain's clock after the reset input, counting the outside delay of its
interface, which leaves it low for at least the last two edges of a reset of
minimum length.

The reset lengths and their effects are given in the table below. The clock of
the domain must run during its reset.

==============  ============================  ========================================================
Reset           Minimum length                Effect
==============  ============================  ========================================================
``rst_n``       4 periods of ``clk``          Clears the seed queue, fill state, window and current
                                              block state, the search, the result buffer, the
                                              completed-reference count and the core's configuration
                                              valid flag. The core's copy of the configuration words
                                              is not reset; it is reloaded (section 7.3).
``ring_rst_n``  4 periods of ``ring_clk``     Drops every packet in the node, restores the registers
                                              to their defaults and reloads the status copy from the
                                              core (section 7.3).
==============  ============================  ========================================================

``rst_n`` is the reset of the whole core clock domain of the chip. The seed
source, the frame-store fetcher, the front end and the encoder are reset with
it, so every stream restarts at a block boundary and every reference in flight
is dropped. ``ring_rst_n`` is the reset of the whole register ring of the chip,
asserted to the ring controller and to every node together, so a packet in
flight anywhere on the ring is dropped and must be issued again. At power-up
both resets are asserted before either is released, and either may be
released first.

The first transfer after a reset can be offered in the first cycle after the
reset input rises. It is held by its source until the ready output rises,
which happens within 4 cycles of the domain's clock, and for ``fill_ready``
within 4 cycles of the transfer of its reference's seed.

3 Interfaces
============

All data interfaces, the ring included, use valid and ready. A beat transfers
on a rising edge of its clock when valid and ready are both high. Once valid
is high, it and its data hold until the beat transfers. Ready may rise and
fall freely. Port signals, word layouts and order rules are in the document
"Nowra-IME Interface".

Per block and reference the block takes one seed word and 64 window fill words
and returns one result word. Each block also takes 8 current block words, one
line pair each. A reference's seed transfers before its first fill word.
Results leave in the order of the seeds.

4 Search
========

4.1 Window and candidates
-------------------------

The window of a reference is 64 columns by 32 rows of luma pixels (8 bits,
unsigned). Row 0 and column 0 lie 8 frame lines above and 24 pixels left of
the window centre's position of the block's top-left pixel. The current block
has 16 lines of 16 pixels. Current line ``2k`` is the top line of pair ``k``
and line ``2k + 1`` the bottom line, for ``k`` from 0 to 7.

A candidate is an offset ``(dx, dy)`` with ``dx`` from -24 to +23 and ``dy``
from -8 to +8. Current pixel ``(line l, column i)`` meets window pixel
``(row l + dy + 8, column i + dx + 24)``.

4.2 Costs
---------

For each candidate three sums of absolute differences are formed::

    SAD_top    = sum over k = 0..7, i = 0..15 of |cur(2k, i)     - win(2k + dy + 8, i + dx + 24)|
    SAD_bottom = sum over k = 0..7, i = 0..15 of |cur(2k + 1, i) - win(2k + dy + 9, i + dx + 24)|
    SAD_frame  = SAD_top + SAD_bottom

Each search ``s`` (top, bottom, frame) scores its candidates as::

    J_s = SAD_s + weight x (|dx| + |dy|)

``weight`` is the 8-bit vector-cost weight of the reference's context. The
largest frame cost is 65,280 + 255 x 32 = 73,440, so ``J`` is held in 17
bits. A field SAD fits in 15 bits and a frame SAD in 16.

4.3 Best candidate
------------------

Each search keeps the candidate with the least ``J``. Ties go to the least
``|dx| + |dy|``, then the least ``dy``, then the least ``dx``. This order is
total, so the winner does not depend on the order in which candidates are
scored. A flat block therefore returns ``(0, 0)`` at every weight.

4.4 Mode decision
-----------------

With ``J_top``, ``J_bottom`` and ``J_frame`` the costs of the three winners
and ``FIELD_BIAS`` the bias in the reference's context (section 6.3), the
reference is coded in field mode when::

    J_top + J_bottom + 4 x FIELD_BIAS < J_frame

and in frame mode otherwise. A tie gives frame mode. A field cost is at most
32,640 + 255 x 32 = 40,800, so the left side is at most 2 x 40,800 + 4 x 127
= 82,108. The RTL forms it in 19 bits, which hold any sum of two 17-bit costs
and 508, so it never wraps. With ``FIELD_BIAS`` at 0 every result equals that
of release 1.0 (section 14).

4.5 Search order
----------------

The search runs ``PASSES`` horizontal passes. Pass ``p`` covers the candidate
columns ``c = p x COLUMNS + j`` for ``j`` from 0 to ``COLUMNS - 1``, which give
``dx = c - 24``. Within a pass, ``dy`` runs from -8 to +8, and within each
``dy`` the pair index ``k`` runs from 0 to 7, one pair a cycle::

    for p in 0 .. PASSES - 1
      for dy in -8 .. +8
        for k in 0 .. 7
          one cycle: pair k against the window at dy, columns p x COLUMNS .. p x COLUMNS + COLUMNS + 14

Candidates with ``c`` of 48 or more are masked. They never update a best
candidate, and window columns beyond 63 read as zero. At ``COLUMNS = 10``
the last pass masks columns 48 and 49 and reads window column 64 as zero.

4.6 Banks and the odd-offset swap
---------------------------------

The window store holds even window rows in bank 0 and odd rows in bank 1, 16
words each, one word being one half (32 pixels) of one row. Word ``n`` of a
bank holds row ``2n + bank``. For pair ``k`` at offset ``dy`` the reads are:

==========  ==========================  ==========================  ==========================
``dy``      Bank 0 word                 Bank 1 word                 Bank 0 pairs with
==========  ==========================  ==========================  ==========================
even        ``k + (dy + 8) / 2``        ``k + (dy + 8) / 2``        top current line
odd         ``k + (dy + 9) / 2``        ``k + (dy + 7) / 2``        bottom current line
==========  ==========================  ==========================  ==========================

Each bank's aligner and row engines always take that bank's data. At odd
``dy`` the two current lines are swapped at the engine inputs, and so are the
top and bottom accumulator targets, so only the two 128-bit current lines
cross between the bank halves of the array.

5 Seed Conversion
=================

The seed gives either one frame vector or two field vectors, in half-pel units
(section "Seed word" of the interface). The converter places them on the frame
grid as one window centre ``(cx, cy)`` in whole pixels and frame lines. All
arithmetic is exact in 16-bit two's complement, and ``>>>`` is an arithmetic
shift right, which rounds towards minus infinity.

5.1 Frame prediction
--------------------

``vx`` and ``vy`` are vector 0 in half pixels and half frame lines::

    cx = (vx + 1) >>> 1
    cy = (vy + 1) >>> 1

A half-pel position is rounded to the nearest whole position, and a half is
rounded towards plus infinity.

5.2 Field prediction
--------------------

Vector 0 predicts the top field and vector 1 the bottom field. Each has a field
select ``sel`` (0 for the top reference field, 1 for the bottom one). A
vertical field vector in half field lines equals the same number of whole frame
lines. A field vector into the opposite-parity field moves one frame line, down
from top into bottom and up from bottom into top::

    y0 = vy0 + sel0            (top field: +1 into the bottom field)
    y1 = vy1 + sel1 - 1        (bottom field: -1 into the top field)
    cx = (vx0 + vx1 + 2) >>> 2
    cy = (y0 + y1 + 1) >>> 1

The centre is the mean of the two field positions, rounded to the nearest whole
pixel and frame line with halves towards plus infinity.

5.3 Examples
------------

The examples below are also test cases of the testbench.

=========  ==========================================  ============
Type       Seed (half-pel)                             Centre
=========  ==========================================  ============
frame      vx = -3, vy = 5                             (-1, 3)
frame      vx = 3, vy = -5                             (2, -2)
frame      vx = -4, vy = -1                            (-2, 0)
field      vx0 = 6, vy0 = 2, sel0 = 1;                 (3, 4)
           vx1 = 6, vy1 = 4, sel1 = 1
field      vx0 = -3, vy0 = -2, sel0 = 0;               (-1, -2)
           vx1 = -2, vy1 = -2, sel1 = 0
=========  ==========================================  ============

In the fourth row ``y0 = 3`` and ``y1 = 4``, and in the fifth ``y0 = -2`` and
``y1 = -3``.

6 Units and Pipeline
====================

6.1 Units
---------

The RTL has one module per file. SRAMs, clock gates and synchronizers sit behind
wrappers. The units are listed below in data-flow order.

=====================  ==========================================================================
Module                 Function
=====================  ==========================================================================
``ime_seed_conv``      Converts each seed to a window centre (section 5) as it enters the seed
                       queue of four entries.
``ime_fill_ctrl``      Writes fill words into the free ping-pong set of the window store, one
                       word a cycle, and current block words into the free half of the current
                       block store.
``ime_window_store``   16 ``ime_sram_64x256`` (2 references x 2 sets x 2 banks x 2 halves) and
                       the 4:1 read select of each bank and half.
``ime_cur_store``      2 ``ime_sram_64x256``, one block each, one line pair a word.
``ime_search_seq``     Starts references, counts pass, dy and pair, and drives the read addresses
                       of both stores. Holds the reference contexts.
``ime_ref_align``      One per bank. Selects the ``COLUMNS + 15`` pixels of the pass from the
                       bank's 64-pixel line.
``ime_row_engine``     ``2 x COLUMNS`` engines. Each forms 16 absolute differences of one line at
                       one candidate and sums them to a 12-bit row sum.
``ime_cost_acc``       For each candidate column the top, bottom and frame sums, each a 16-bit
                       accumulate with clear.
``ime_best_select``    For each search the best candidate by the key of section 4.3, one
                       candidate column a cycle.
``ime_mode_decide``    The mode decision and the 128-bit result in a two-entry result buffer.
``ime_ring_node``      Ring node and configuration registers in the ``ring_clk`` domain.
``ime_cfg_sync``       Carries the configuration to the core and the status back.
``ime_sram_64x256``    Wrapper of ``fakeram7_64x256`` with its clock gate.
``ime_clock_gate``     Wrapper of the ``ICGx1_ASAP7_75t_R`` clock gate.
``ime_sync2``          Two-flop synchronizer.
``ime_reset_sync``     Reset synchronizer with scan bypass.
=====================  ==========================================================================

Release 1.1 adds the 35 registers below for the field bias (section 4.4), 7
on ``ring_clk`` and 28 on ``clk``.

=====================  ========================  ============  =====  ==========================================
Module                 Register                  Clock         Bits   Content
=====================  ========================  ============  =====  ==========================================
``ime_ring_node``      ``field_bias``            ``ring_clk``  7      ``CONTROL`` bits 7 to 1
``ime_cfg_sync``       ``field_bias_copy``       ``clk``       7      core copy of the held word
``ime_search_seq``     ``context_field_bias``    ``clk``       14     bias of each of the two contexts
``ime_mode_decide``    ``field_bias``            ``clk``       7      bias of the ending reference
=====================  ========================  ============  =====  ==========================================

Release 1.2 adds ``ime_revision`` inside ``ime_ring_node``. It wraps the 16
tie cells of ``REVISION`` (section 14.3) and holds no register.

6.2 Window store sets
---------------------

Reference index ``r`` (0 or 1) has two window sets. The fill of each reference
goes to the set of its index that was filled least recently, and the search of
a reference reads the set that its fill wrote. A set is free when the last read
of its search has been issued. Up to four windows are therefore held: the one
being searched and three filled ahead. A seed leaves the queue when its
reference starts, and the queue holds four seeds, those still being converted
included. The current block store alternates between its two macros by
block, and a macro is free when the last read of the block's last reference
has been issued.

6.3 Starting a reference
------------------------

A reference starts when all of the following hold:

* its seed is at the head of the seed queue and converted,
* its window set is complete (64 words written),
* its block's 8 current block words are written,
* a result buffer entry is free,
* the core's configuration is valid (section 7.3) and the enable bit is set.

At its start the reference captures a context: the weight, the field bias, the
window centre, the reference index, the last flag and the result buffer entry.
The weight and the bias come from the core's copy of the held words (section
7.3). The context's tag travels with the pass, dy and pair down the pipeline,
and best select and mode decision use the context of the data that they hold.
Mode decision selects the centre (``cx``, ``cy``), index, last flag and bias
of the ending reference by the ending tag and registers them on the same edge.
At ``COLUMNS = 8`` best select has one lane, and the ending tag can already
name the next reference in the cycle in which the winners are complete, so the
bias is registered with the centre and not selected in that cycle. A weight or
bias written while a reference runs is first used by the next reference to
start (section 7.1).

Once started, a reference runs to its end without a stall. Each condition is
sampled at a rising edge: it holds at an edge when it held in the cycle that
ends there. A window set and a block's current words are complete from the
edge at which their last word transfers, and a result buffer entry is taken
from its reference's start until the edge after the one at which its result
transfers. When every condition holds at an edge that registers the running
reference's last read address, or at an edge while no reference runs, the
next reference registers its first read address at the following edge, so
back-to-back references take exactly ``PASSES x 136`` cycles each.

6.4 Latencies
-------------

The latencies below are counted in rising edges of ``clk``. Edge 0 registers a
read address at the store inputs.

==========================================  ======  ================================================
Step                                        Edge    Register
==========================================  ======  ================================================
Read address at the SRAM inputs             0       address register of ``ime_search_seq``
SRAM read                                   1       inside the macro
4:1 select                                  2       read register of ``ime_window_store``
Pixel selection                             3       aligner register of ``ime_ref_align``
Engine inputs, with the odd-``dy`` swap     4       engine input register
Partial sums of four differences            5       ``ime_row_engine``
Row sum (12 bits)                           6       ``ime_row_engine``
Accumulate with clear at pair 0             7       ``ime_cost_acc``
==========================================  ======  ================================================

The current line pair is read from ``ime_cur_store`` with the same address
timing, so it reaches the engine input register on edge 4. Each row sum enters
its accumulator in one cycle, as a 16-bit add that clears at pair 0. The frame
sum accumulates the sum of the two row sums of its column.

The costs of one ``dy`` are complete at edge 7 of pair 7. Best select copies
them on the next edge and scores them within the 8 cycles before the next
``dy`` completes, one candidate column a cycle at ``COLUMNS = 8`` and two
where ``COLUMNS`` exceeds 8. The result of a reference enters the result
buffer a fixed number of cycles after its last read (section 6.5).

6.5 Result latency
------------------

The result of a reference is offered on ``res_data`` no later than 24 cycles
after the edge that registers the reference's last read address, provided that
``res_ready`` has been high. The design offers it after 19 cycles at
``COLUMNS = 7``, 20 at 8, and 18 at 9 and at 10, the built value.

6.6 SRAM accesses
-----------------

A macro is accessed at a rising edge of ``clk`` at which its ``ce_in`` is
high, as a write when ``we_in`` is high and as a read otherwise. Its clock
gate passes only those edges. Window macro ``r/s/b/h`` holds set ``s`` of
reference index ``r``, bank ``b`` and half ``h``. After a core reset the
references of each index are filled into set 0 and set 1 in turn, starting
with set 0, and the blocks go to current block macro 0 and 1 in turn,
starting with macro 0.

The search of a reference reads the macros at ``PASSES x 136`` consecutive
edges, one for each step of section 4.5, at edge 1 of the step (section 6.4).
Its first read comes after the last write of its window and of its block's
current block words. Each macro is accessed at the edges given below and at no
other.

==================  =================================================  =================================================
Macro               Read                                               Written
==================  =================================================  =================================================
window r/s/b/h      at every step of the search of a reference of      at the edge after the transfer of each fill word
                    index ``r`` whose window is in set ``s``, in the   ``w`` of such a reference with ``w mod 4`` equal
                    passes that read half ``h``                        to ``2b + h``
current block i     at every step of the searches of the references    at the edge after the transfer of each current
                    of the blocks held in macro ``i``                  block word of those blocks
==================  =================================================  =================================================

Pass ``p`` reads half 0 when its first column ``p x COLUMNS`` is below 32,
and half 1 when its last column ``p x COLUMNS + COLUMNS + 14`` is 32 or more.
The passes of the built design read the macros below at each step.

=====  ============  ============  ===============================
Pass   Columns       Halves        Macros read at each step
=====  ============  ============  ===============================
0      0 to 24       0             3
1      10 to 34      0 and 1       5
2      20 to 44      0 and 1       5
3      30 to 54      0 and 1       5
4      40 to 64      1             3
=====  ============  ============  ===============================

At most 5 macros are therefore read at one edge, and at most 2 are written,
because fill words and current block words each transfer at most one a cycle.
The first edge with ``rst_n`` low still carries the accesses registered
before it, and no macro is accessed at an edge that follows an edge with
``rst_n`` low.

The testbench checks these rules and both totals at every edge of every run,
at the pins of each SRAM model. It does not use instance names, which differ
between the RTL and the netlist. Each model is named by its writes, as the one
model written at every edge at which that macro is due a word, and the steps
of a search are counted from its first read.

7 Configuration and the Ring
============================

7.1 Registers
-------------

The registers below sit in the ring node and are reached by ring packets.

=======  ============  ======  =======  ===============================================
Address  Name          Access  Default  Content
=======  ============  ======  =======  ===============================================
0        ``WEIGHT``    RW      16       vector-cost weight, 8 bits
1        ``CONTROL``   RW      1        enable and ``FIELD_BIAS``
2        ``STATUS``    RO      0        completed references, modulo 256
3        ``REVISION``  RO      0x16     function release, fixed in the layout
=======  ============  ======  =======  ===============================================

The fields of ``CONTROL`` are given below.

=====  ==============  ======  =======  ==========================================
Bits   Field           Access  Default  Content
=====  ==============  ======  =======  ==========================================
0      enable          RW      1        references start only while it is set
7:1    ``FIELD_BIAS``  RW      0        bias against field mode, unsigned, in
                                        steps of 4 cost units (section 4.4)
=====  ==============  ======  =======  ==========================================

A reference is completed when its result transfers. Clearing the enable bit
lets the running reference finish and stops new ones from starting.

A reference uses the weight and ``FIELD_BIAS`` of its context, which it
captures at its start (section 6.3). A write of either while a reference runs
leaves that reference unchanged. The next reference to start uses the new
value if the core copied the held word before that start (section 7.3).

Release 1.0 is the same RTL without the release 1.1 change (section 14). It
does not store ``CONTROL`` bits 7 to 1, which read as zero, and a write
returns them as zero. Releases 1.0 to 1.2 reset ``WEIGHT`` to 4 (section 14.5).

The fields of ``REVISION`` are given below.

=====  =======  ======  =====  ==========================================
Bits   Field    Access  Value  Content
=====  =======  ======  =====  ==========================================
7:4    major    RO      1      major number of the function release
3:0    minor    RO      6      minor number of the function release
=====  =======  ======  =====  ==========================================

``REVISION`` holds no state. Its bits come from tie cells (section 14.3), so a
write to it is ignored and its reply carries ``REVISION``, and neither reset
affects it. Releases 1.0 and 1.1 have no ``REVISION`` and read zero at address
3, so software can tell them from release 1.2 and later. Release 1.2 reads
0x12, and release 1.3 and its layouts of releases 1.4 and 1.5 read 0x13.

``REVISION`` numbers the release of the function that software sees, not the
layout that carries it. Release 1.6 has three layouts of its function, on
release 1.3's outline, the compact derivative (section 14.6) and the 1.2 GHz
grade (section 14.7), and all three read 0x16 (section 14.8).

7.2 Packets
-----------

A packet is one 16-bit beat (the interface, section 3.1). A node
claims a request whose hop count is zero. It replaces the request by a reply
in the same place of the stream: a read returns the register's value, and a
write updates the register and returns its new value. A write to a read-only
address changes nothing and returns the register's value. Every other request
passes with its hop count decreased by one. A reply passes every node
unchanged, whatever its hop count, and only the ring controller consumes it.
The node holds packets in a two-entry buffer, so ``ring_in_ready`` and
``ring_out_valid`` come from registers, and it keeps their order. A packet that
the node accepts while it holds no packet, or while its only packet leaves, is
offered on ``ring_out_`` from the edge that accepts it, so the node passes one
packet a cycle.

7.3 Crossing between the clocks
-------------------------------

The configuration reaches the core as held words (``WEIGHT`` and ``CONTROL``)
qualified by a toggle, and the status returns the same way. Each toggle
crosses through a two-flop synchronizer, and a held word is copied only in the
cycle after its synchronized toggle changes, when the word has been stable for
at least two cycles of the receiving clock. The core copies the weight, the
enable and ``FIELD_BIAS`` together in that cycle. ``CONTROL`` crosses as 8
bits, from the ring node's ``enable`` and ``field_bias`` registers, and the
bias reaches ``clk`` by no other path. In release 1.0 only the enable crosses,
since bits 7 to 1 are constant.

================================================  ========================================================================
Event                                             Action
================================================  ========================================================================
Register write                                    The ring flips the configuration toggle with the new words.

First ``ring_clk`` cycle after a ring reset       The ring flips the configuration toggle, so the core takes the defaults,
                                                  and flips the status request toggle.

Configuration request toggle changes in the ring  The ring flips the configuration toggle.

Completed reference                               The core increments the count. Once the ring has acknowledged the last
                                                  status toggle, the core copies the count to the held word and flips the
                                                  toggle. References completed meanwhile are sent together.

Status request toggle changes in the core         The core sends the count as for a completed reference.

Core reset                                        Clears the count and both core toggles. The core ignores toggle changes
                                                  for 3 cycles after release, then flips the configuration request toggle
                                                  once it is acknowledged. It sends the count (0) 24 cycles after release,
                                                  when any toggle change cut by the reset has left the ring's synchronizer.
================================================  ========================================================================

The ring returns the status and configuration request toggles that it has
seen to the core through two-flop synchronizers, as acknowledgements. The core
changes neither toggle while its acknowledgement differs, so two results that
transfer two cycles apart never flip the status toggle faster than the ring
can follow. The configuration words are not acknowledged and can change
once a ``ring_clk`` cycle, and the 24 cycles that the core waits after a core
reset must cover four ``ring_clk`` periods. The ``ring_clk`` period must
therefore exceed four ``clk`` periods plus the crossing's path delay and must
not exceed 5.0 ns. Both bounds hold in ``func``.

The core's configuration copy has no reset. A core reset clears a valid flag,
which is set when the copy is next loaded, and no reference starts while it is
clear. The core therefore reloads the held words before its first reference.
After a core reset alone the ring's ``STATUS`` keeps the last count that the
core sent before the reset, and reads 0 once the handshake has completed.
``FIELD_BIAS`` keeps its value in the ring, and the core reloads it with the
weight through the configuration request, so every reference after the reset
uses the value last written. After a ring reset alone the registers read their
defaults (``FIELD_BIAS`` reads 0), the core takes the defaults, and ``STATUS``
reads 0 until the status handshake completes and then the core's count. The
ring takes the first status toggle that it samples after its reset as seen and
does not load the held word, which can hold a count sent before the reset. The
core takes the default weight and bias only through the held words, so a
reference that starts before the copy uses the earlier ones. Each handshake
completes within 12 cycles of ``ring_clk`` in ``func``, counted from the
``ring_clk`` edge that accepts the write, or from the event in the table
above. Core resets repeated less than about 26 ``clk`` cycles apart delay the
``STATUS`` update until they stop.

8 Test Structures
=================

Full scan has 16 chains on ``clk`` through ``scan_in[15:0]`` and
``scan_out[15:0]``, and one chain on ``ring_clk`` through ``scan_ring_in`` and
``scan_ring_out``. No chain holds more than 800 flops, and no chain ends on a
synchronizer's first stage. Scan flops are ``SDFHx*``, which have only QN, so
a chain may invert. Clock gates with a test enable (``ICGx1_ASAP7_75t_R``, SE
from ``scan_en``) sit on the row engines, the cost accumulators and each SRAM
clock. The reset synchronizers are bypassed by ``scan_mode``. The scan ports
stand in the RTL, with ``scan_out`` and ``scan_ring_out`` tied low until the
chains are stitched after placement.

In ``func`` the scan ports carry no test data, but the first and last flops of
each chain still reach them. Their outside delay in ``func`` is half the period
of their chain's clock, 472 ps on ``clk`` and 2.5 ns on ``ring_clk``, so these
paths stay timed. In ``shift`` every port has 4.0 ns.

9 Floorplan
===========

9.1 Outline
-----------

The core is a 3:2 rectangle sized for a utilization of 52%, with standard
cells, taps and macros counted over the core at the start of placement. The
plan rested on an estimate of about 50,000 cells and 7,000 um2. At RTL freeze
the synthesized netlist at ``COLUMNS = 10`` replaces it, with each flop
counted at the area of its scan twin, as given below.

========================================  ============  ================
Item                                      Count         Area
========================================  ============  ================
``fakeram7_64x256``, 33.25 x 46.8 um      18            28,009.8 um2
Standard cells, flops as scan flops       36,064        6,074.9 um2
Well taps                                 6,416         about 0.3%
========================================  ============  ================

At 52% the core needs about 65,850 um2. A 3:2 rectangle of that area, on the
row and site grid, is 314.280 um wide and 209.520 um high (776 rows of 5,820
sites), and the die with its margin is 316.440 x 211.680 um. Utilization at
the start of placement is 52.05%.

9.2 Macros
----------

The signal and supply pins of ``fakeram7_64x256`` lie on one 46.8 um edge on
M4, and M1 to M4 are blocked over the macro. M5 and M7 run vertically, so M6 is
the only layer on which a route can cross a column of macros. The macros
therefore stand with the pin edge vertical, in four columns of four, and every
column turns its pins towards a channel.

The two columns at each side face each other across a channel of about 20 um,
so a side takes 2 x 33.25 + 20 = 86.5 um and the centre region between the
sides is 314.3 - 2 x 86.5 = 141.3 um wide. Four stacked macros take 187.2 um of
the 209.5 um height. The placement of the macros is given below. In ``R0`` the
pins are on the west edge of the macro and in ``MY`` on the east edge.

==================  ===========  =========  ==============================================
Column              Orientation  Pins face  Macros
==================  ===========  =========  ==============================================
West outer          ``MY``       east       window store, half 0
West inner          ``R0``       west       window store, half 0
East inner          ``MY``       east       window store, half 1
East outer          ``R0``       west       window store, half 1
Centre, west side   ``MY``       east       current block store, both macros at mid-height
==================  ===========  =========  ==============================================

In every window column the upper two macros hold bank 0 and the lower two bank
1. The four macros of one bank and half (two references and two sets) form a
group of two rows in the outer and inner column of a side, and the channel
between them holds the group's 4:1 read select, read register and write data
taps. Which of the four positions holds which reference and set is free.

Only the 256 selected bits of each group cross its inner column, on M6. Bank 0
crosses at the height of the top macro row and bank 1 at the height of the
bottom row, each in a band at least 16.4 um high (256 tracks at the 64 nm M6
pitch). The current block macros stand between these bands, so the crossing
buses pass clear of them, and the backs of the inner columns face the centre.

9.3 Logic
---------

The centre region holds the logic in data-flow order. Seed conversion and fill
control lie under the north pins. The bank 0 aligner with its row engines and
cost accumulators lies in the north half, and that of bank 1 in the south half.
Best select and mode decision lie in the east near the result pins, and the
ring node and the configuration crossing in the south. The gates that force
the ready and valid outputs low in reset are placed in the rows nearest their
ports.

9.4 Pins
--------

Pins on the north and south edges are on M5. Pins on the west and east edges
are on M6, so that their routes pass over the macro columns. The pin placement
is given below.

============================================  ======  =====  ==================================
Ports                                         Edge    Layer  Span
============================================  ======  =====  ==================================
``seed_``, ``fill_``                          north   M5     over the centre region
``cur_``                                      west    M6     between the crossing bands
``res_``                                      east    M6     between the crossing bands
``ring_``, ``scan_``, resets, ``ring_clk``    south   M5     either side of ``clk``
``clk``                                       south   M5     centre of the edge
============================================  ======  =====  ==================================

9.5 Blockages
-------------

The gaps between stacked macros carry hard placement blockages, because the
short rows there get no well taps. The channels stay open to placement, since
they hold the select and registers of each group.

10 Clock Distribution
=====================

10.1 Core clock tree
--------------------

``clk`` enters at the port in the centre of the south edge. A trunk runs from
there to the centre of the die, where an H-tree on M5 to M7, routed with a
non-default width and spacing, spreads to leaf buffers in each region. The
SRAM clock pins are driven by their own branches through their clock gates.
The clock gates of the row engines and cost accumulators sit at the leaf level
of their regions.

The sinks are held to the figures below at the slow and the fast corner.

================================================  ====================  ====================
Quantity                                          SS                    FF
================================================  ====================  ====================
Insertion delay to every flop and SRAM clock pin  at most 350 ps        at most 350 ps
Skew over all sinks                               at most 80 ps         at most 80 ps
Arrival at the port registers                     300 ps within 25 ps   190 ps within 25 ps
SRAM clock pins ahead of the flops                at most 45 ps         about 25 ps
================================================  ====================  ====================

The port registers are those that launch or capture a path to a port of the
``seed_``, ``fill_``, ``cur_`` or ``res_`` interfaces. Their nominal arrival
is common to the block and the neighbouring stages on ``clk``, which build
their own trees to the same figure, so a hand-off between the stages carries
no skew budget. The port constraints count from the mean arrival at these
registers, and a script of the project checks their least and greatest
arrival against the nominal.

The early SRAM clock serves hold at the SRAM inputs (section 12.2). It lies
within the 80 ps skew window. The routed tree gives 300 to 320 ps of insertion
at SS, so it has little margin under the 350 ps cap.

The root, the tree's branch buffers and its taps stand in the middle of an M9
strap pair (section 11.1), where their rails are fed from both sides within
1.7 um. The branch buffers lie 5.6 um off the midpoint of their arms for this,
which the leaf trees absorb.

10.2 Ring clock and scan shift
------------------------------

``ring_clk`` drives its own small tree to the ring node and the ring side of
the configuration crossing. In ``shift`` both clocks run at 100 MHz through
their functional trees.

11 Power
========

11.1 Grid
---------

The power grid uses the layers below. No strap lies on M3 to M7, and no signal
lies above M7.

==========  ==========  ===============================================  ========  ==============
Layer       Direction   Use                                              Width     Pitch per net
==========  ==========  ===============================================  ========  ==============
M1, M2      along rows  rails of the standard cell rows                  0.018 um  0.54 um
M8          horizontal  mesh over the rows, each strap on a rail         0.36 um   2.16 um
M8          horizontal  straps over the SRAMs                            1.0 um    12.5 um
M9          vertical    straps in pairs, 2.4 um apart, and bump pads     1.0 um    12.654 um
==========  ==========  ===============================================  ========  ==============

The M9 pairs are placed so that one pair stands in the middle of each channel
between two macro columns. Each rail is joined by a via stack to every M9
strap of its net that it crosses. The M8 mesh joins every M9 strap of its net
that it crosses, so that the straps that no bump reaches are fed from the
bumps through M8 and not through the rails. A mesh strap is centred on a rail
of its own net and must leave 0.04 um to the 0.08 um stack pads on the rails
0.27 um either side of it, which limits it to 0.38 um. The rail beneath a
mesh strap ends its stack in the strap. The mesh stops 1.5 um from the SRAMs,
whose own M8 straps join the M9 straps over them. In each channel, the SRAM
straps of the column on the side of the channel's strap of their net are
drawn on to that strap, without crossing the strap of the other net, and end
in a mesh strap piece on a rail.

The widths and pitches follow from the drop of section 11.2. At 101 mW the
28 bumps of each rail carry 5.2 mA each. With the extraction rules' 0.401 ohm
a square on M8 and M9, the M9 straps give 5.1 ohm a square along y and the
mesh 2.4 ohm a square along x. A resistor mesh of these, with a uniform load
and each bump feeding the strap beneath its pad, drops 7.3 mV (1.05%). A rail
(M1 and M2, 28 ohm/um together) carries 0.59 uA/um at the block's mean power
density and has a stack every 12.654 um, which adds 0.3 mV, and a stack (about
29 ohm) adds 0.2 mV. Large cells at the end of a row segment are the
exception. The clock tree's buffers therefore stand in the middle of a strap
pair (section 10). The rest of the 3% is left to the uneven load of the SRAMs
and the channels. M8 and M9 carry no signals, and the mesh adds no via below
M8, so it takes no signal track.

The M4 supply pins of the SRAMs join M8 and M9 through via stacks. In the M6
crossing bands of section 9.2 one strap pair in four keeps its stacks, since
the inner SRAMs would otherwise lose most of their feed.

11.2 Supply and drop
--------------------

The static drop is computed with the grid fed at the chip's flip-chip bumps.
These are assumed on a 50 um pitch for each rail, with VDD and VSS offset by
half a pitch along y, each bump a 16 um pad on the M9 straps. The bump columns
of both rails start at x = 8.2 um from the die's lower left corner, so that
every macro column has a column of both rails above it. A bump feeds each M9
strap of its net beneath its pad along the 16 um that the pad covers, at a
point for each micron. The drop must not exceed 3% of the supply on each rail,
at the power of the testbench's workload run. Every SRAM is charged 2.5 mW on
top of its Liberty power, as if it were accessed in every cycle, which is no
less than the estimates of section 11.3 give for any one of them.

11.3 Estimate
-------------

The block was estimated at about 50 mW at TT, SRAMs included. The SRAM
figures below are estimates as well, since the SRAM view is typical-only.

============================================  ============================================
Item                                          Figure
============================================  ============================================
SRAM accessed in a cycle                      2.5 mW
SRAM idle                                     0.1 mW
Accesses in one cycle                         at most 5 reads and 2 writes
All 18 SRAMs at the most                      7 x 2.5 + 11 x 0.1 = 18.6 mW
============================================  ============================================

The five reads are the four window banks and halves of the running search and
the current block. The two writes are one fill word and one current block word.
Section 6.6 gives the edges at which each macro is accessed.

The routed block of run G6 draws 101.2 mW at TT over the testbench's workload
run, with every SRAM charged 2.5 mW as section 11.2 states. The SRAMs take
60.4 mW of it (45 mW of the charge and their Liberty power), the clock tree
7.7 mW and the rest of the logic 33.1 mW. Since only the seven SRAMs accessed
in a cycle draw 2.5 mW, the figure is high by up to 26.4 mW (45 mW against 18.6 mW), and the SRAM
part remains an estimate.

12 Budgets
==========

12.1 Setup
----------

Each core path is given the period of 943 ps less 28 ps of uncertainty, the
setup of the capturing register and the planned skew, and then 5% less for
OCV. A flop's setup is taken as 25 ps at SS. The SRAM view is characterized
at the typical corner only, so its arcs carry a 10% derate, which makes the
clock-to-output 240 ps and the setup and hold 55 ps. Every figure that rests
on these arcs is an estimate. The budgets, rounded to the nearest 5 ps, are
given below.

==================================  ========================================================  ============
Path                                Main terms                                                Budget
==================================  ========================================================  ============
Flop to flop across regions         25 ps setup, up to 80 ps skew                             770 ps

SRAM read to read register          25 ps setup, 240 ps SRAM clock-to-output, then the        620 ps after
                                    channel wire and the 4:1 select                           the SRAM

Read register to aligner register   25 ps setup, 80 ps skew, the crossing of the inner        770 ps
                                    column, a 5:1 select over 25 pixels at COLUMNS = 10

Aligner register to engine inputs   25 ps setup, 80 ps skew, fan-out of 8 over up to 100 um   770 ps

Accumulate loop                     25 ps setup, a 16-bit add with clear, local               845 ps

Register to SRAM inputs             55 ps SRAM setup, SRAM clock up to 45 ps early            775 ps
==================================  ========================================================  ============

The budgets follow from the arithmetic below::

    flop to flop, aligner, engines   (943 - 28 - 25 - 80) x 0.95        = 769.5
    SRAM read to read register       (943 - 28 - 25 - 240) x 0.95       = 617.5
    accumulate loop                  (943 - 28 - 25) x 0.95             = 845.5
    register to SRAM inputs          (943 - 28 - 55 - 45) x 0.95        = 774.25

The SRAM read path takes no skew term. Its launch clock arrives before the
read register's clock, and no credit is taken for the difference. The SRAM
arc already carries its own derate, so the 5% applies to the rest of the path.
The accumulate loop starts and ends at the same register, so it has no skew.

12.2 Hold at the SRAM inputs
----------------------------

The SRAM inputs need 55 ps of hold at every corner, and a flop's
clock-to-output at FF is only about 31 ps. A direct path from a flop is
therefore 55 + 8 - 31 = 32 ps short at FF, about 50 ps with OCV. Skew alone
cannot close this, since an SRAM clock 50 ps early at FF would be about 85 ps
early at SS, beyond the skew window. Nor can buffers alone, because delaying
all 4,752 SRAM inputs would take 1,100 to 1,390 um2 of hold buffers.

The SRAM clocks are therefore built to arrive about 25 ps before the flops at
FF and at most 45 ps before them at SS (section 10.1). Every SRAM input
(address, enables, fill data and current block data) is launched from a
register at least three buffer stages away, so the path itself supplies the
remaining 25 ps or so. Hold buffers, those added for scan shift included,
must stay under 10% of the cell area, which is about 700 um2 on the estimate
of section 9.1.

12.3 Threshold voltage
----------------------

LVT is the base flavour, and RVT may be used where it serves. SLVT cells must
not exceed 25% of the cells.

13 Targets
==========

The block is signed off against the targets below. A check named in the last
column is either a check of the sign-off command or one of the project's own
checks, which run with ``make status-own-checks`` on the release 1.6 layout.
The clock report measures the final layout with its extracted parasitics at SS
and FF, and the floorplan check reads both the placed and the final DEF.

==========================  ====================================================  ========================================
Target                      Value                                                 Check
==========================  ====================================================  ========================================
Core clock                  0.943 ns (1.06 GHz) in ``func`` at SS, 0.63 V, 100 C  sign-off (sdc, slack)

Ring clock                  5.0 ns in ``func``, asynchronous to ``clk``           sign-off (sdc, slack, crossings)

Scan shift                  10 ns on both clocks in ``shift``                     sign-off (sdc, slack)

Clock uncertainty           28 ps for setup, 8 ps for hold                        sign-off (sdc)

Setup and hold              no negative slack in either mode at SS and FF, with   sign-off (corners, slack)
                            5% OCV and 10% on the SRAM view

Timing exceptions           each with a written reason, none a blanket            sign-off (exceptions)

Port delays outside         ``seed_`` 377 ps, ``cur_`` 424 ps, ``fill_`` 519 ps,  sign-off (sdc)
                            ``res_`` 472 ps, ``ring_`` 2.0 ns, all ports 4.0 ns
                            in ``shift``

Port driver and load        ``BUFx4_ASAP7_75t_L``, 5 fF                           sign-off (sdc, electrical)

Port register arrival       300 ps at SS and 190 ps at FF, each within 25 ps      clock report, least and greatest
                                                                                  arrival, sign-off (clocks) for the
                                                                                  spread

Insertion delay             at most 350 ps to every flop and SRAM clock pin at    clock report per sink class
                            SS and FF

Skew                        at most 80 ps                                         clock report per sink class

Hold buffers                under 10% of the cell area, scan shift included       hold-area check

SLVT cells                  at most 25% of the cells                              SLVT check

Outline                     3:2, 52% utilization at the start of placement        floorplan check

Pins, macros, blockages     sections 9.2, 9.4 and 9.5                             floorplan check

Routing layers              signals on M1 to M7, supplies on M8 and M9            sign-off (routing), floorplan check

Static IR drop              at most 3% on each rail                               sign-off (ir)

DRC and LVS                 no class of error beyond that of a stock ASAP7 block  sign-off (drc, lvs)

Throughput                  at most 2,165 cycles a two-reference block, and the   sign-off (goals) and the testbench's
                            sustained workload within 2% of ``PASSES x 136``      workload run
                            cycles a reference

Scan chains                 16 on ``clk`` and 1 on ``ring_clk``, at most 800      floorplan check, scan shift
                            flops each, none ending on a synchronizer's first     simulation of the final netlist
                            stage                                                 through all 17 chains

Reset                       no control output unknown after reset                 four-state check

Size                        about 50,000 standard cells planned, ``COLUMNS``      synthesis record; 36,064 cells at
                            from 7 to 10 chosen to come nearest                   ``COLUMNS = 10``, the nearest value
==========================  ====================================================  ========================================

14 Releases
===========

Release 1.0 is built from the RTL as it stands. Release 1.1 adds the field
bias of section 4.4 and is made as a functional ECO on the routed database of
release 1.0. Release 1.2 adds the ``REVISION`` register and spare cells, and is
made in the same way on the routed database of release 1.1. Release 1.3 raises
the default weight and is made with those spares in metal alone on the routed
database of release 1.2. Release 1.4 keeps the layout of release 1.3 and adds
a second, smaller layout of the same function, laid out afresh from the
netlist of release 1.3 (section 14.6). Release 1.5 adds a speed grade of
release 1.3's function at 1.2 GHz on release 1.3's outline, synthesized from
its RTL with one more patch and laid out afresh (section 14.7). Release 1.6
mends the status crossing after a ring reset, gives the SRAM's setup and
hold checks their 10%, and lays out all three layouts afresh from its netlist
(section 14.8). The RTL of each release is a patch applied by make to a copy,
after those of the releases before it. The layouts of releases 1.0 to 1.5,
with the ECO, spare and metal stages that made them, are no longer built, and
the release record names the commit at which they rebuild.

14.1 Release 1.1
----------------

Releases 1.0 and 1.1 differ as given below.

=====================  ==========================================  ==========================================
Item                   Release 1.0                                 Release 1.1
=====================  ==========================================  ==========================================
``CONTROL`` bits 7:1   not stored, read as zero                    ``FIELD_BIAS``, RW, default 0
                                                                   (section 7.1)

Mode decision          field mode when ``J_top + J_bottom <        field mode when ``J_top + J_bottom +
                       J_frame``, an 18-bit compare                4 x FIELD_BIAS < J_frame``, a 19-bit
                                                                   compare (section 4.4)

``CONTROL`` crossing   the enable, 1 bit                           the enable and ``FIELD_BIAS``, 8 bits
                                                                   (section 7.3)

Field bias registers   none                                        35 (section 6.1)

Output ports           34 output port nets also drive cells        the port is the only load of every
                       inside the block                            output port net
=====================  ==========================================  ==========================================

The 34 output port nets of release 1.0 are those of 17 ``res_data`` bits,
which also feed the result buffer's hold logic, of ``res_data[13]``, which
also feeds the buffers of ``res_data[14]`` and ``res_data[15]``, of 14
``ring_out_data`` bits, and of ``ring_in_ready`` and ``res_valid``. In release
1.1 the port is the only load of every output port net. Where the port already
has a port buffer (``res_valid`` and ``ring_in_ready``), the other loads move
to that buffer's input. Where the inside loads were part of the replaced
logic (``ring_out_data[1]`` to ``[7]``), they go with it. Every other such
port gets a new buffer of its own, placed as near its pin as the rule for the
SRAM channels below allows.

The ECO keeps the ports, the pin shapes and their order, the outline and the
placement of every cell of release 1.0 that it does not replace. It is held to
the rules below and to every target of section 13.

=====================  ===========================================================================
Item                   Rule
=====================  ===========================================================================
New cells              Placed beside their logic (ring node and crossing in the south, mode
                       decision in the east) in place of decaps and fillers, since the routed
                       database has no free site. None is placed in the SRAM channels, which
                       hold the drop margin of section 11.

Decaps and fillers     The decaps and fillers under new cells are listed, with their reason,
                       in the ECO's record. The sign-off's frozen check does not compare fill
                       cells, so only the replaced logic cells are its exceptions. Only plain
                       fillers are put back.

New flops              Each joins an ungated leaf buffer of its clock, a few to a leaf, and the
                       leaf's arrival is checked before routing. A flop behind a clock gate
                       would not capture while its unit is idle. The new flops join the scan
                       chains of their clock.

Size                   Cells added and removed together at most 1% of the placed logic cells,
                       fill, decaps and taps not counted. No logic cell of release 1.0 is moved.
=====================  ===========================================================================

14.2 Release 1.2
----------------

Releases 1.1 and 1.2 differ as given below.

=====================  ==========================================  ==========================================
Item                   Release 1.1                                 Release 1.2
=====================  ==========================================  ==========================================
Register 3             reserved, reads zero                        ``REVISION``, RO, reads 0x12 (section 7.1)

Write to register 3    ignored, the reply carries zero             ignored, the reply carries ``REVISION``

Ring reset             register 3 reads zero                       no effect on ``REVISION``

Tie cells              none                                        8 pairs in ``ime_revision``
                                                                   (section 14.3)

Spare cells            none                                        groups of 12 cells (section 14.4)
=====================  ==========================================  ==========================================

14.3 Revision tie cells
-----------------------

Each bit ``i`` of ``REVISION`` has its own pair of kit tie cells in
``ime_revision``, named ``u_tie_hi_i`` (``TIEHIx1_ASAP7_75t_L``, output ``H``)
and ``u_tie_lo_i`` (``TIELOx1_ASAP7_75t_L``, output ``L``), which flatten to
``u_ring_node.u_revision.u_tie_hi_i`` and ``u_ring_node.u_revision.u_tie_lo_i``.
The read path takes the bit from one cell of the pair, the tie-high cell where
the bit of 0x12 is 1 (bits 1 and 4) and the tie-low cell otherwise. The other
cell drives nothing. The two cells of a pair are placed side by side.

The cells are instanced rather than written as constants, so that synthesis
keeps all 16 by name, the unloaded ones too, and the read path reads each tie
net as a signal. No tie cell of ``REVISION`` drives any other constant, and no
other tie cell drives the read path. A later fix made in metal alone changes
a bit of ``REVISION`` by moving the read path's connection to the other cell
of its pair, so the base layers stay the same and the fix can be seen from
software. A new layout of an unchanged function keeps the value of that
function (section 7.1).

14.4 Spare cells
----------------

Spare cells are placed in groups, for fixes made in metal alone. A group
contains the 12 cells below, 1.44 um2 in all, all LVT (``_ASAP7_75t_L``). ``NN`` is the group's
number, for example ``spare_g07_nand2_0``.

===========  =====  ============================================
Cell         Count  Names
===========  =====  ============================================
``NAND2x1``  2      ``spare_gNN_nand2_0``, ``spare_gNN_nand2_1``
``NOR2x1``   2      ``spare_gNN_nor2_0``, ``spare_gNN_nor2_1``
``AOI22x1``  1      ``spare_gNN_aoi22``
``OAI22x1``  1      ``spare_gNN_oai22``
``XOR2x1``   1      ``spare_gNN_xor2``
``INVx2``    2      ``spare_gNN_inv_0``, ``spare_gNN_inv_1``
``BUFx4``    1      ``spare_gNN_buf``
``SDFHx1``   1      ``spare_gNN_flop``
``TIELOx1``  1      ``spare_gNN_tie``
===========  =====  ============================================

Every input of a group, the flop's clock, data, scan data and scan enable
included, is tied to the group's net ``spare_gNN_tie_lo``, which its
``TIELOx1`` drives, by wires inside the group's outline on M1 to M4. No output
is connected. The tie wires were first held to M1 and M2. Routed among the
held wires of release 1.1 on those two layers alone, the 61 tie nets left 87
shorts (run V4 of the release 1.2 record), so they use M1 to M4, which a fix
made with the spares changes anyway (section 14.5). The spare flop is no sink of the clock tree, so a fix that uses it
connects its clock by metal to the nearest ungated leaf net of its clock, and
its scan pins into a chain of that clock.

The groups take only sites that decaps and fillers hold in release 1.1, so no
cell of release 1.1 moves. They stand on a staggered grid over the
standard-cell area, rows 20 um apart and groups 40 um apart along a row with
alternate rows offset by half that, and in both SRAM channels, clear of the
macros and, where the reach allows, of the M6 crossing bands. Every logic cell
must lie within 30 um by Manhattan distance of the farthest cell of a whole
group. No other net's wire on M1 to M3 lies over or within 45 nm of a spare's
pin where such a site exists near the group's place. Spares are excluded from
every repair, and are counted apart from the design's cells in the size, the
SLVT share and the scan checks.

Release 1.2 holds 61 groups, 732 cells. Three of them stand in the M6
crossing bands, because a channel cell in the middle of a band is more than
30 um from any group outside it.

14.5 Release 1.3
----------------

Releases 1.2 and 1.3 differ as given below. The refiner starts from the
MPEG-2 encoder's vector, so a node that software has not programmed should
stay near that vector unless the picture clearly favours another.

=====================  ==========================================  ==========================================
Item                   Release 1.2                                 Release 1.3
=====================  ==========================================  ==========================================
``WEIGHT`` default     4                                           16

``REVISION``           0x12                                        0x13
=====================  ==========================================  ==========================================

A written weight, the field bias, their crossing, the result for a given
weight and every reset rule are as in release 1.2. The value 0x13 numbers
this function, which both layouts of release 1.4 carry (section 14.6). After a ring reset the core
copies the defaults (section 7.3), so a reference that starts before software
writes the weight is scored with 16.

Release 1.3 is made after the base layers of release 1.2 are on masks. Every
cell of release 1.2 keeps its master, place and orientation, fill and decaps
included, and only wires and vias on M1 to M4 and the cuts V1 to V3 change.
Every layer from V4 up is that of release 1.2, so the fix takes seven masks.
The RTL change is ``WEIGHT_DEFAULT`` and bit 0 of the revision, and the layout
makes it with the spare connections given below.

=========================  ===============================================================
Signal                     Connection in release 1.3
=========================  ===============================================================
``u_ring_node.weight[2]``  The net that drove the D pin in release 1.2 goes to
                           ``spare_g59_nand2_0`` with the ring reset, and
                           ``spare_g59_inv_0`` drives the D pin from the NAND's output.
                           The D pin takes D and not in reset, so the bit resets to 0.

``u_ring_node.weight[4]``  That net goes to ``spare_g59_inv_1``, whose output goes to
                           ``spare_g59_nand2_1`` with the ring reset, and the NAND drives
                           the D pin. The D pin takes D or in reset, so the bit resets
                           to 1.

``REVISION`` bit 0         The read path moves from ``u_tie_lo_0`` to ``u_tie_hi_0`` of
                           its pair, and the tie-low cell is left unloaded.
=========================  ===============================================================

Both fixes sit at the flop's D pin, after the logic that synthesis built for
the reset and the write enable, so a write stores what it stored before. The
ring reset is the synchronized reset, high out of reset, taken from the leaf
net ``net6831`` of its buffer tree beside the ring node, never from the
``ring_rst_n`` port. The scan data and scan enable pins are unchanged.
Group 59 is the whole group nearest the two flops, 13.5 um from their middle
to its farthest cell. Only the six pins that the fix uses leave its tie net,
and its other eight cells stay tied.

After the fix 60 groups are whole, 720 cells. Group 59 keeps its two
``NOR2x1``, the ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``BUFx4`` and ``SDFHx1``
tied, for a later fix near the ring node. The largest distance from a logic cell to
a whole group is given in the release record, since the used group no longer
counts.

14.6 Release 1.4, compact derivative
------------------------------------

Release 1.4 has two layouts of the function of release 1.3. One is the layout
of release 1.3, unchanged. The other, ``nowra_ime-compact``, is the netlist of
release 1.3 laid out afresh on a smaller outline, with its own floorplan,
grid, clock tree, spares, sign-off and hand-off views. The chip carries eight
instances, so the area of one instance counts eight times. From release 1.6
the derivative is laid out from the release 1.6 netlist by the same flow
(section 14.8). The rules of sections 14.6.1 to 14.6.8 hold for that layout,
while their figures are those of the release 1.4 layout, and section 14.8
gives the release 1.6 layout's.

The derivative has the ports, macro arrangement, pin sides and layers,
channel width, clocks, modes and budgets of release 1.3. Only the items of
sections 14.6.1 to 14.6.8 differ.

14.6.1 Outline
~~~~~~~~~~~~~~

The derivative is sized by the outline rule of section 9.1 at a utilization
of 60%. The macros, the synthesized cells with each flop counted at the area
of its scan twin, and the taps are counted over the core at the start of
placement. Spares are not counted. The two outlines are compared below, the
derivative's from its first floorplan run.

=======================================  ============================  ============================
Item                                     Release 1.3                   Derivative
=======================================  ============================  ============================
Netlist counted                          release 1.0 at RTL freeze,    release 1.3, 36,155 cells
                                         36,064 cells

Standard cells, flops as scan flops      6,074.9 um2                   6,096.6 um2

``fakeram7_64x256``, 18 macros           28,009.8 um2                  28,009.8 um2

Taps and end caps                        6,416                         5,583

Target utilization                       52%                           60%

Core                                     314.280 x 209.520 um,         292.842 x 195.210 um,
                                         776 rows of 5,820 sites       723 rows of 5,423 sites

Die                                      316.440 x 211.680 um,         295.002 x 197.370 um,
                                         66,984 um2                    58,224.5 um2

Utilization at the start of placement    52.05%                        59.95%

Keep-outs                                15 macro gaps                 15 macro gaps and 8 edge
                                                                       strips
=======================================  ============================  ============================

At 60%, less the tap share of about 0.3%, the core needs about 57,130 um2. A
3:2 rectangle of that area on the row and site grid is 723 rows by 5,423
sites, and the die is 13.1% smaller than that of release 1.3. The 16 revision
tie cells are counted with the netlist and then taken out for the spare stage
(section 14.6.7).

A stack of four macros with the three keep-out gaps between them (1.056,
1.104 and 1.056 um) is 190.416 um high. Release 1.3 leaves 9.58 um of core
below each stack and 9.53 um above it. The derivative leaves 2.42 um below
and 2.37 um above. These eight strips between the stacks and the core's top
and bottom edges lie under the floorplan's short-row limit of 14 um, so they
are kept out of placement like the gaps between stacked macros (section 9.5).
Their rows stay, because their rails join the grid across the columns, and
their 44 taps are removed.

14.6.2 Centre region
~~~~~~~~~~~~~~~~~~~~

A side still takes 86.5 um (section 9.2), so all of the 21.44 um that the core
loses in width comes out of the centre region between the inner columns. The
centre and its M6 crossing bands are given below. A band is sized for 256
wires at half of the M6 tracks (32.77 um) and stands above or below the
current block macros. Those macros stand 5.13 um east of the west inner
column, against 1.08 um in release 1.3 (section 14.6.4), and the gap is kept
out like the other macro gaps.

=================  ==========================  ==========================
Item               Release 1.3                 Derivative
=================  ==========================  ==========================
Centre region      x = 87.58 to 228.86 um      x = 87.58 to 207.42 um
Width              141.28 um                   119.84 um (15% less)
Bank 0 band        y = 153.22 to 185.98 um     y = 146.06 to 178.83 um
Bank 1 band        y = 25.74 to 58.51 um       y = 18.59 to 51.36 um
M9 straps over it  22 (11 pairs)               18 (9 pairs)
=================  ==========================  ==========================

The count below covers the vertical layers M5 and M7, of which the centre
loses 15% of the tracks with its width. M3, which the cells' local wiring
shares, is not counted. Each M9 strap has a via stack on every rail of its net
that it crosses, and the stack's pads on M5 and M7 (0.37 um wide) keep a
column of tracks free of signals. The tracks across the centre and those that
the stacks block are given below. A track counts as blocked where a supply
shape on its layer lies on it within 2 um of a cut line. In release 1.3 the
strap at x = 121.95 um lies over the pin edge of the current block macros,
where the grid leaves out its stacks, so 9 fewer M5 tracks and 7 fewer M7
tracks are blocked at mid-height.

=====  =====  ==================  ==================  ==================  ==================
Layer  Pitch  Tracks, 1.3         Blocked, 1.3        Tracks, derivative  Blocked, derivative
=====  =====  ==================  ==================  ==================  ==================
M5     48 nm  2,943               190 to 199          2,497               165
M7     64 nm  2,207               153 to 160          1,872               130
=====  =====  ==================  ==================  ==================  ==================

The need is taken from the routed layout of release 1.3, which has the same
netlist and arrangement. It is the number of tracks that vertical wires take
where they cross a horizontal cut line over the centre, counted at five
heights: midway between the bank 0 band and the core's top edge (north), in
the middle of each band, at the middle of the core, and midway between the
bank 1 band and the core's bottom edge (south). Each net is classed by the
first driver behind it that is no buffer. The fill class is the ``fill_data``
ports and the window write registers, the seed class the ``seed_`` ports and
the seed conversion registers. A clock net on its non-default rule takes three
tracks. The counts are given below, with the release 1.3 need as a share of
the derivative's free tracks at the same cut.

======  ======  ==========  ====  ====  =====  =====  ====  ====  ===========  ===========
Cut     y, 1.3  y, deriv.   Fill  Seed  Clock  Other  M5    M7    M5 use,      M7 use,
        (um)    (um)                                              derivative   derivative
======  ======  ==========  ====  ====  =====  =====  ====  ====  ===========  ===========
north   198.29  187.56      32    3     11     8      33    21    1%           1%
bank 0  169.60  162.45      20    9     18     18     41    24    2%           1%
middle  105.84  98.69       0     0     54     896    600   350   26%          20%
bank 1  42.13   34.98       0     0     60     537    455   142   20%          8%
south   13.41   9.84        0     0     9      46     38    17    2%           1%
======  ======  ==========  ====  ====  =====  =====  ====  ====  ===========  ===========

Between the bands the need of release 1.3 peaks at 965 tracks at y = 109.27
um, 629 on M5 and 336 on M7, which is 27% and 19% of the derivative's free
tracks. The vertical routes over the centre are the engines' traffic between
the two crossing bands. The fill bus takes 32 tracks at the north cut and
none at the middle and south cuts, since the routed layout brings it to the
lower macro rows outside the centre. The loss of 15% of the tracks is
therefore not expected to limit the vertical routes of the derivative. The
track counts are generated by ``scripts/centre_tracks.py`` from the final DEF
of release 1.3 and the DEF of the derivative's grid stage.

14.6.3 Bumps
~~~~~~~~~~~~

The drop of the derivative is computed with its own bump lattice, on the 50 um
pitch and with the 16 um pads of section 11.2. The lattice of release 1.3
would give the derivative's smaller die fewer ``VSS`` bumps than ``VDD``
bumps and no column over the east outer macro column, so its starts move as
given below. The starts are options of the script that writes the sign-off's
feed points.

=======  ====================================  =====  ====================================  =====
Rail     Lattice of release 1.3 (um)           Bumps  Lattice of the derivative (um)        Bumps
=======  ====================================  =====  ====================================  =====
``VDD``  x = 8.2 + 50 i, y = 25 + 50 j         24     x = 20 + 50 i, y = 12.5 + 50 j        24
``VSS``  x = 8.2 + 50 i, y = 50 + 50 j         18     x = 20 + 50 i, y = 37.5 + 50 j        24
=======  ====================================  =====  ====================================  =====

On the derivative ``i`` runs from 0 to 5 and ``j`` from 0 to 3. The
derivative's columns stand at x = 20, 70, 120, 170, 220 and 270 um, one over
each macro column and two over the centre. Release 1.3's columns would stand
at x = 8.2 to 258.2 um, the last in the east channel (the east outer column
starts at x = 260.67 um), and its fourth ``VSS`` row at y = 200 um would lie
off the die. At 101 mW each of the 24 bumps of a rail carries about 6.0 mA,
against 5.2 mA for the 28 bumps of release 1.3.

14.6.4 Power grid
~~~~~~~~~~~~~~~~~

The grid has the layers, widths and stacks of section 11.1. Its M9 pairs
still stand in the middle of both SRAM channels, at x = 44.33 and 250.67 um,
206.34 um apart. Rounding that distance over the 12.5 um strap pitch would
give 17 pairs at 12.138 um and put the die centre, where the clock root and
trunk stand (section 10.1), midway between two pairs. The derivative
therefore fixes the number of pairs at 16, by a setting of its own. The grid
of the two layouts is given below.

=================================  ==========================  ==========================
Item                               Release 1.3                 Derivative
=================================  ==========================  ==========================
Channel middles                    x = 44.33 and 272.11 um     x = 44.33 and 250.67 um
Pairs between them                 18, rounded                 16, fixed
M9 pair pitch                      12.654 um                   12.896 um
Pair middle at the die centre      x = 158.22 um, 9 pitches    x = 147.50 um, 8 pitches
=================================  ==========================  ==========================

The die centre lies midway between the channel middles, so a pair's middle
falls on it only for an even number of pairs. The pitches in the table are
counted from the west channel middle. The static drop is held to the limit of
section 11.2 on the routed derivative, at the power of its workload run at TT
(about 101 mW, as in release 1.3). A rail above about 2.7% needs more feed.
A narrower pitch with an even count, 18 pairs at 11.463 um, would put a
second strap of each net into both channels, where the grid joins exactly one
pair to the SRAM straps (section 11.1). The derivative therefore moves the
current-block macros, which the bump columns at x = 70 and 120 um miss. They
stand 5.13 um east of the west inner column (1.08 um in release 1.3), so
that the ``VSS`` strap at x = 123.41 um lies over them, 2.55 um inside their
pin edge and under the bump column at x = 120 um. With the macros 1.08 um
from the column the routed derivative read 3.51% on ``VDD`` and 5.46% on
``VSS`` at those macros. With the move it reads 2.20% and 2.50% at 100.6 mW,
and 1.95% and 1.16% at the clock root (run C12).

14.6.5 Clock tree
~~~~~~~~~~~~~~~~~

The ``clk`` tree has the structure of section 10.1 and is held to its figures
at SS and FF, the arrival at the port registers included. It is built to the
nominal arrival at the port registers and not to the least insertion that the
smaller die allows, because the neighbouring stages build their trees to the
same nominal. The root and the trunk stand in the middle of the M9 pair at the
die centre (section 14.6.4). The branch points take the strap pairs of the
centre region only. On the narrower die the pair nearest the west branch
positions is that of the west channel, 103 um from the root across the inner
column, and that arm came out 38 ps slower at FF once globally routed.

The tree of the derivative is given below (run C12).

======  ==========  ======  ==========  =====================  ============
Corner  Insertion   Skew    SRAM lead   Port registers         Nominal
======  ==========  ======  ==========  =====================  ============
SS      324.1 ps    69.4    33.8 ps     295.4 to 315.0 ps      300 ps
FF      205.0 ps    46.8    20.7 ps     187.8 to 205.0 ps      190 ps
======  ==========  ======  ==========  =====================  ============

14.6.6 Output ports
~~~~~~~~~~~~~~~~~~~

The flow of release 1.0 leaves output port nets that also drive cells inside
the block (section 14.1). The derivative applies the rule of release 1.1 as a
stage of its own flow, after the clock tree stage has given the ports their
buffers. Where a port buffer of the tree stage drives the port, the net's
other loads move to that buffer's input. Every other such port gets a
``BUFx4_ASAP7_75t_L`` of its own at its pin, and the old driver and loads keep
the old net. The stage stops if any output port net still drives a cell
inside the block.

In the derivative (run C10) the loads of 2 port nets (``res_valid`` and
``ring_in_ready``) moved ahead of their port buffers, and 34 ports got a
buffer of their own. The first run of the stage, on an earlier placement
(run C1), gave 38.

14.6.7 Spares and revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare stage of release 1.2 (section 14.4) runs on the routed derivative,
with the groups, cells and tie rule of that section. Its groups take only
fill sites where no other net's wire on M1 to M3 lies over or within 45 nm of
a spare's pin, and the tie wires of each group are routed inside the group on
M1 to M4 among the held wires of every other net. No placed cell moves.
Groups stand in every channel, at its two mouths, in its middle rows and in
each M6 band that crosses it. Every logic cell, the channel cells included,
must lie within 30 um of the farthest cell of a whole group.

The 16 revision tie cells are taken out at the floorplan, after the outline
has counted them, and the spare stage puts them back on the routed layout as
it placed them in release 1.2. Each output net keeps its loads meanwhile. The
two cells of a pair stand side by side, and no other net's wire lies over or
beside the pin of the unused cell. ``REVISION`` reads 0x13, as on the layout of
release 1.3 (section 7.1).

The stage placed 52 groups (624 cells), 8 in the west channel and 10 in the
east one, each channel with one group in an M6 band. Every one of the 48,334
logic cells lies within 28.00 um of a whole group, 15.33 um on average. Where
no site clear of M3 lay near enough (12 groups), a group stands on a site
clear of M1, M2 and clock nets' M3, and the other nets' M3 wires over its pins
are routed again with every spare pin kept clear. The stage routes 395 nets
in all, none of them a clock net, and every pin of the 52 groups and of the 8
unused tie cells is 45 nm clear of other nets' wires on M1 to M3 (run C12).

14.6.8 Targets
~~~~~~~~~~~~~~

The derivative is signed off against the targets of section 13, except those
given below.

=====================  ====================================================  ========================================
Target                 Value                                                 Check
=====================  ====================================================  ========================================
Outline                3:2, 60% utilization at the start of placement,       floorplan check
                       spares not counted

Keep-outs              the macro gaps and the 8 strips of section 14.6.1     floorplan check

Bumps                  the lattice of section 14.6.3                         sign-off (ir) with the derivative's
                                                                             feed points

M9 pairs               16, a pair's middle at the die centre                 grid stage, sign-off (ir) at the clock
                                                                             root

Static IR drop         as in section 13, and more feed where a rail is       sign-off (ir)
                       above about 2.7% (section 14.6.4)

Output ports           each port the only load of its net                    port stage, port load check, views check

Spares                 groups in every channel, every logic cell within      spares check (groups, reach, tie wires,
                       30 um of a whole group, no placed cell moved          pin clearance, change size)

``REVISION``           0x13, each pair side by side                          spares check (revision ties)

Global route overflow  counted as for release 1.0, listed while any edge     route log, listed in the release record
                       is over capacity
=====================  ====================================================  ========================================

14.7 Release 1.5, 1.2 GHz grade
-------------------------------

Release 1.5 adds a speed grade, ``nowra_ime-fast``, for a chip that runs its
core clock at 1.2 GHz. It has the function of release 1.3, cycle for cycle at
every port, and release 1.3's die, pins and bump lattice, so that it takes
release 1.3's place on the chip. Its RTL is that of release 1.3 with one more
patch, ``eco/fast_rtl.patch``, and it is synthesized and laid out afresh
through the whole flow with settings of its own (``fast/settings.tcl``).
From release 1.6 the grade's RTL is release 1.6's with the same patch, laid
out by the same flow (section 14.8). Where the sections below name release
1.3's function, RTL, units or netlist as the grade's reference, release
1.6's applies, whose units are release 1.3's apart from the configuration
crossing and the revision. Their figures are those of the release 1.5
layout, and section 14.8 gives the release 1.6 layout's.

14.7.1 Clocks and budgets
~~~~~~~~~~~~~~~~~~~~~~~~~

Only the period of ``clk`` in ``func`` changes. The table below gives the
grade's clocks and budgets against those of release 1.3.

======================================  ======================  ======================
Item                                    Release 1.3             Grade
======================================  ======================  ======================
``clk`` in ``func``, SS 0.63 V 100 C    943 ps                  833 ps (1.2 GHz)

``ring_clk``, scan shift                5.0 ns, 10 ns           the same

Uncertainty, OCV, SRAM derate           28 / 8 ps, 5%, 10%      the same

Port budgets                            section 3               the same, in ps

Scan ports in ``func``                  472 ps                  417 ps, half the period

Insertion, skew at SS and FF            at most 350 ps, 80 ps   the same

Port registers at SS and FF             300 and 190 ps          the same
                                        within 25 ps
======================================  ======================  ======================

The port budgets are the neighbours' clock-to-output and the wires across the
die, which do not shorten with the clock, so they stay in ps and the time
inside the block shrinks by the full 110 ps. The budgets inside the block,
counted as in section 12.1, are given below.

==================================  ==============  ==============
Path                                Release 1.3     Grade
==================================  ==============  ==============
``fill_`` input to register         396 ps          286 ps
``seed_`` input to register         538 ps          428 ps
``cur_`` input to register          491 ps          381 ps
Register to ``res_`` output         443 ps          333 ps
Flop to flop across regions         770 ps          665 ps
SRAM read to read register          620 ps          515 ps
Accumulate loop                     845 ps          740 ps
Register to SRAM inputs             775 ps          670 ps
==================================  ==============  ==============

A port path has the period less its outside delay and the 28 ps of
uncertainty. The core paths follow the arithmetic of section 12.1 at 833 ps,
for example (833 - 28 - 25 - 80) x 0.95 = 665 ps. The bounds that count in
periods of ``clk`` (the configuration crossings and the reset to ready and
valid bounds) shrink with the period.

14.7.2 Starting timing
~~~~~~~~~~~~~~~~~~~~~~

The routed layout of release 1.3, timed at 833 ps with its own extracted
parasitics and no other change (run H1), misses setup at SS by 78.8 ps on 343
endpoints, with a total of -9,638 ps. Hold is unchanged, +19.3 ps at SS and
+12.1 ps at FF. The failing endpoints fall into the groups below.

====================================================================================  ============  =========
Group                                                                                 Worst slack   Endpoints
====================================================================================  ============  =========
Best select lane compare (``lane_bottom``, ``lane_top``)                              -78.8 ps      15
Row engine partial sums (``partial``)                                                 -72.4 ps      185
Window store write enables and words, from ``fill_valid``                             -61.4 ps      82
Fill control (``filled``, ``set_full``, ``fill_word``, ``fill_set``, ``fill_entry``)  -49.2 ps      16
Best select copies, merges and penalty                                                -34.0 ps      38
Mode decision, cost accumulate                                                        -26.7 ps      7
====================================================================================  ============  =========

The worst row engine path starts at an ``above`` flop, whose inverters drive
27 and then 16 loads, and runs through eleven full adders. The worst lane
compare path is a 34-bit compare chain of about 17 cells behind
``s3_column``, and it ends in three hold buffers at the flop's D pin. The fill
port paths pass five levels of write select decode after ``fill_valid``.

14.7.3 RTL
~~~~~~~~~~

The patch changes the units of the groups above and leaves the ports, the
search sequencer, the stores' read paths and the ring node as they are. Every
register that keeps its function keeps its name. The changes are listed
below, each with the reason why every port, every SRAM pin and every latency
stay as in release 1.3.

Row engines
    Each absolute difference is formed as ``a + b - 2 min(a, b)`` in place of
    the larger value plus the inverted smaller one. A pixel then selects only
    the smaller value, 8 bits in place of 16, which halves the fan-out of its
    ``above`` flop and of each pixel bit. The sum of each group of four
    reference pixels, and of four current pixels, is the same for every
    engine that reads the group, so the aligner forms it once for each bank
    and registers it on edge 4 beside the pixels (``ref_sums``, 22 groups,
    and ``cur_sums``, 4 groups, in each ``ime_ref_align``). Each partial sum
    is then one tree of six operands with the constant 8, where it was eight
    operands with the constant 4. ``partial`` holds exactly the value of
    release 1.3, the sum of four absolute differences, for either value of
    ``above``, and edges 5 to 7 are unchanged. The group sums load on every
    edge, as the pixels do, so they equal the sums of the registered pixels
    from the first edge on.

Window store and fill control
    The write select of the window store was decoded after ``fill_valid``
    in five levels. It is now decoded from ``fill_ready``, the word count and
    the target set, all of them registers, early in the cycle
    (``window_write_slot``), so that after ``fill_valid`` only an AND gate
    and the word select remain. Every other fill register has its next value
    formed for both cases, with and without a fill word, and ``fill_valid``
    selects between them. ``enable_q``, ``write_q`` and ``word_q`` keep their
    D functions, so each macro is written at the edge after the transfer of
    each fill word, as section 6.6 requires, with the same address and data.
    A register of the decoded select was tried first, and the equivalence
    proof showed that it could power up with two bits set and write two
    macros in one cycle.

Cost accumulate and best select
    The frame SAD of a candidate equals the sum of its two field SADs modulo
    2^16: the accumulators add the same row sums, the odd-``dy`` swap only
    exchanges the fields, and all three clear together. Best select
    therefore copies only the field costs and forms the frame SAD in its
    stage 2, and the accumulators keep no frame sum. The frame copy
    (``copy_frame``, ``s1_frame``) and the ten frame accumulators are gone,
    and ``s2_frame`` holds the same value as in release 1.3 from the first
    reference on.

Key compare
    The lane compare and the merge compare of 34-bit keys are written as a
    tree of less and equal flags, six levels deep, in place of a compare
    chain of about 17 cells. The result is exactly ``a < b``.

Mode decision
    ``field_mode`` is the sign of one 20-bit difference,
    ``J_top + J_bottom + 4 x bias - J_frame``, in place of a 19-bit sum and
    a compare, and the window origin is formed once for the six vector
    adders. Both are exact identities.

No change adds a cycle anywhere, moves a ready, or changes when a result is
offered. The registers that the patch adds, moves or removes are named in the
equivalence proof's setup (``fast/equiv/registers.txt``) with their reasons.

14.7.4 Outline and area
~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.3's core, 776 rows of 5,820 sites, which a setting
of its own gives in place of the outline rule's size. The outline rule still
counts the grade's netlist, and that count must be no larger than release
1.3's, and the grade must start at 52.05% or less, the figure of release
1.3's core. A check of the synthesized
netlist compares both counts before the floorplan stage. The table below
gives the counts of the synthesized netlists, release 1.3's as its own
synthesis writes it (``make metal-synth``).

=======================================  ============  ============
Item                                     Release 1.3   Grade
=======================================  ============  ============
Standard cells                           36,155        33,811
Flops                                    7,205         7,373
Standard cells, flops as scan flops      6,096.6 um2   5,784.6 um2
``fakeram7_64x256``, 18 macros           28,009.8 um2  28,009.8 um2
Taps and end caps                        6,416         6,416
Utilization at the start of placement    52.08%        51.61%
=======================================  ============  ============

Synthesis at 833 ps of release 1.3's RTL as it stands gives 5,807.5 um2 of
cells, 236 um2 more than at 943 ps, which would start at 52.44%. The patch
pays for its added registers (the 520 group sum bits) and
faster structures by what it removes: the frame copies and accumulators (352
flops), the eight-operand trees of the row engines and the select bits of the
larger value.

14.7.5 Power grid
~~~~~~~~~~~~~~~~~

The grid has the layers, widths, M9 pairs and stacks of section 11.1, and the
bumps of section 11.2. Dynamic power rises with the clock by about 13%. The
SRAM charge of section 11.2 is an energy per access, 2.5 mW at 1.06 GHz,
which is 2.83 mW at 1.2 GHz, and the workload run that gives the activity
for power and drop runs at 833 ps. At about 114 mW release 1.3's grid would
drop about 3.1%.

On the first routed layout (run H3) the drop was 3.19% on ``VDD`` and 4.16%
on ``VSS``. Each peak lay on rails far from their pair's strap of that net:
``VDD`` on the east side of the west channel, ``VSS`` on the west side of the
east channel, both beside a large SRAM clock buffer at the macro's pin, and
``VSS`` on the rows that leave the gap between the current-block macros at
their pin edge, where repair buffers gather. The grade therefore makes three
changes, within the bump lattice.

* The buffer of each SRAM clock pin stands on the middle of its channel's
  strap pair, where its rails are fed from both sides, as the tree's own
  buffers do (section 10.1).
* In each channel an extra M9 strap of the far net (``VDD`` at x = 51.00 um
  in the west, ``VSS`` at x = 265.60 um in the east) stands 3.3 um and 3.5
  um from the inner column's pin edge, under the bump column at x = 58.2 and
  258.2 um, which feeds it. It has a stack on every rail of its net, and the
  stacks under the other net's SRAM strap bridges are left out. It joins no
  mesh strap, since a mesh strap drawn on to it would cross those bridges.
* East of the current-block macros a strap of each net (``VDD`` at x =
  124.00 um, ``VSS`` at x = 127.00 um) has stacks on the rows between y =
  104.9 and 106.9 um alone, around the gap between the macros, and joins the
  mesh.

Straps 2 um from the pin edges with stacks on every rail (run H4) held every
peak under 2% but took the escape tracks of the pin edges, and the global
route overflowed on 111 gcell edges. With the changes above the drop is
2.60% on ``VDD`` and 2.86% on ``VSS`` (run H14).

14.7.6 Clock tree, ports and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as in section 10.1, to the same targets, with the branch
points on strap pairs of the centre region (as in section 14.6.5) and the SRAM
clock buffers on their channel's pairs. The output port stage of section
14.6.6 runs after the tree stage, so each output port is the only load of its
net.

At 833 ps a hold buffer on a pin that a long path shares costs that path its
setup. Hold repair pads only ends that miss its margin and keeps the setup
slack of every path it touches, and ``fast/hold_paths.tcl`` lists the hold
buffers left on the 200 worst setup paths of each path group at SS. On the
final grade (run H14) 159 of those 556 paths pass 264 hold buffers. Every
path of ``clk`` among them keeps 192 ps of setup slack or more, so no hold
buffer stands on a critical path of the core. The other 153 are input
paths of the fill port, 100 of them ``fill_data`` to the fill control's write
data registers with up to three hold buffers (169 ps at SS) each, and the
rest from ``fill_valid`` to the write words, enables and fill state with one
or two. These paths are a port, a buffer and a register, with no branch of
their own to pad, because the port's early arrival of 0 ps meets the
register's clock with no logic between them. The worst keeps +17.8 ps of
setup slack.

14.7.7 Spares and revision pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 16 revision tie cells leave at the floorplan, after the outline has
counted them, and the spare stage of release 1.2 puts them back on the routed
grade side by side at 0x13, with the groups of section 14.6.7: whole groups
of 12, every logic cell (channel cells too) within 30 um of a whole group,
pins clear of other nets on M1 to M3, tie wires inside each group on M1 to
M4, and no placed cell moved.

14.7.8 Equivalence
~~~~~~~~~~~~~~~~~~

The patched RTL is proved equal to release 1.3's RTL by the equivalence tool
where their registers correspond, unit by unit (``make fast-equiv-units``).
Ten modules are the same text in both. The fill control with the window
store, the cost accumulate (with release 1.3's frame output taken off) and
the mode decision are each proved against their release 1.3 form, with every
register paired by what it holds and no register that differs by name. The
key compare function of best select, taken out with its result registered,
is proved equal to release 1.3's ``<`` on 34-bit keys, so every lane and
merge compare of the grade takes the decision of release 1.3 for the same
keys.

Two changes leave registers of the grade that hold what no register of
release 1.3 holds:

* the group sums of the aligner, which move the first adder level of the
  row engines a stage earlier, and
* the frame SAD formed in best select from the copied field costs, with the
  frame copies and accumulators gone, which holds only because the
  accumulators keep the frame sum equal to the sum of the field sums.

On the units that hold them the equivalence tool ends without an answer in
every mode tried, since no register pairing can follow a register that
holds a sum of others. Both units are therefore proved by k-induction in the
open formal tools, on a miter of the release 1.3 and grade units with every
input free and the clock gates modelled by their cell function. Each
invariant that the induction needs is asserted and proved. The table below
gives the two proofs and what each rests on.

===============================  ========================================  ============================================
Unit                             Claim                                     Conditions
===============================  ========================================  ============================================
Cost accumulate and best select  every output of best select equal at      registers equal to their namesakes at
                                 every cycle from the first edge on        power-up; ``rst_n`` low at the first edge;
                                 (``make fast-equiv-select``)              every column cleared before the first load,
                                                                           which a second proof shows of the search
                                                                           sequencer with every input free

Aligners and row engines         the 20 row sums equal at every cycle,     registers equal to their namesakes at
                                 except after an engine edge on the first  power-up, the group sums free; the sum of
                                 clock edge, and then only until the       four absolute differences proved for one
                                 engines have been clocked twice more      engine pair in every state as a lemma
                                 (``make fast-equiv-align``)
===============================  ========================================  ============================================

The exception of the aligner proof is real: an engine edge on the first
clock edge, with ``scan_en`` or the enable high at power-up, loads the
partial sums from the group sums as they powered up. Its counterexample is
kept as a task of the proof. The bad run of each proof ends in a
counterexample on faulty copies of the grade (``make fast-equiv-select-bad``, ``make
fast-equiv-align-bad``).

The following stays unproved. The top is not proved, since the proof of the
whole design (``make fast-equiv-rtl``), with the registers of both changes
named in its setup (``fast/equiv/registers.txt``), ends without an answer.
The link between the sequencer's proof and the accumulators' clear is the
top's wiring, which was read and not proved. Glitches and timing of the
gated clocks lie outside the cell-function model and are left to the
sign-off. The locked testbench covers every change at the result ports
cycle for cycle, in all its runs at 943 and at 833 ps, and in gate
simulation of the grade's netlists.

14.7.9 Targets
~~~~~~~~~~~~~~

The grade is signed off against the targets of section 13 and its own
limits, with those given below in place of release 1.3's.

==================  ====================================================  ========================================
Target              Value                                                 Check
==================  ====================================================  ========================================
Core clock          833 ps at SS, 0.63 V, 100 C                           sign-off (timing)

Outline             release 1.3's die, core, macros, pins and keep-outs;  floorplan check, LEF footprint check
                    52.05% or less at the start of placement

Counted area        no more than release 1.3's synthesized netlist        counted area check before the floorplan

Static IR drop      at most 3% per rail with the SRAM charged 2.83 mW,    sign-off (ir)
                    at the power of the workload at 833 ps

Function            release 1.3's, cycle for cycle at every port          locked testbench at 943 and 833 ps, gate
                                                                          simulation, unit proofs

Output ports        each port the only load of its net                    port stage, port load check, views check

Spares              as section 14.7.7                                     spares check

Route overflow      counted as for release 1.0 before detailed routing    route log, listed
                    (38 edges); detailed routing starts with no more
==================  ====================================================  ========================================

14.8 Release 1.6
----------------

Release 1.6 mends the status crossing after a ring reset and gives the
SRAM's setup and hold checks the derate of section 12.1. Its function is
carried by three layouts, each laid out afresh from its netlist: one on
release 1.3's outline at 943 ps (``nowra_ime-status``), the compact derivative
of section 14.6 and the 1.2 GHz grade of section 14.7, whose RTL is release
1.6's with the grade's patch. Releases 1.3 and 1.6 differ as given below.

====================================  ==========================================  ==========================================
Item                                  Release 1.3                                 Release 1.6
====================================  ==========================================  ==========================================
``STATUS`` after a ring reset alone   can read a count sent before the reset      reads 0 until the status handshake
                                      until the status handshake completes        completes, then the core's count

``REVISION``                          0x13                                        0x16

SRAM setup and hold as timed          50 ps, the library's, at every corner       55 ps at every corner (section 12.1)
====================================  ==========================================  ==========================================

A ring reset clears the ring's status seen flop and its synchronizer of the
core's status toggle, but not the core's toggle or held count. Where the two
differed, release 1.3 loaded the held count two ``ring_clk`` edges after the
release, and the count that the status request asks for followed about three
cycles later. In release 1.6 a two-bit counter, ``ring_status_wait``, counts
the first three ``ring_clk`` edges after a ring reset, and the ring loads the
held word only from the fourth. The seen flop still follows the
synchronizer, so the acknowledgement returns and the core answers the status
request with the current count. A send of the core that reaches the ring
after the third edge is loaded as before. The core side, the configuration
crossing and every other reset rule are those of release 1.3.

The constraints derate the SRAM's setup and hold checks by 10% (early and
late), which every stage of the three layouts, their repairs and their
sign-off read. The layouts of releases 1.0 to 1.5 were timed against the
library's 50 ps.

The layout on release 1.3's outline is made by release 1.0's flow with
release 1.3's core (section 9.1), the output port stage of section 14.6.6
and the spare stage of section 14.6.7, which puts the revision pairs back at
0x16. Its die, macros, pins, grid and bumps are those of release 1.3, so it
takes release 1.3's place on the chip, and it is signed off against the
targets of section 13. Unlike release 1.3 it is not a metal-only change of
release 1.2: every mask is new.

The three layouts of release 1.6 gave the figures below in run X6, the
``make signoff`` of the release from a clean checkout, and the derivative's
sign-off figures in run X7 on the same build (the release record, section
9). Slack is the worst over both modes and every corner, and the
drop is that of the workload at 943 ps (833 ps for the grade), with the SRAM
charged as in sections 11.2 and 14.7.5.

==========================  ========================  ========================  ========================
Figure                      On release 1.3's outline  Compact derivative        1.2 GHz grade
==========================  ========================  ========================  ========================
Setup / hold slack          +62.5 / +1.5 ps           +69.7 / +8.4 ps           +30.8 / +12.0 ps

Clock insertion, SS / FF    332.0 / 206.7 ps          308.3 / 203.5 ps          305.2 / 196.4 ps

Skew, SS / FF               78.3 / 45.7 ps            65.5 / 49.3 ps            70.3 / 50.0 ps

Port registers at SS        286.3 to 319.4 ps         287.7 to 308.3 ps         276.2 to 300.3 ps

Drop, VDD / VSS             2.62% / 2.56%             2.41% / 2.65%             2.60% / 2.69%

Power of the workload       101.0 mW                  101.3 mW                  112.6 mW

Spare groups, reach         70, 27.97 um              54, 28.00 um              71, 27.97 um

Global route overflow       21 gcell edges            102 gcell edges           122 gcell edges
==========================  ========================  ========================  ========================

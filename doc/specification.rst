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
is the sizing parameter (8 built, 7 to 10 allowed) and
``PASSES = ceil(48 / COLUMNS)``. A reference costs ``PASSES x 17 x 8`` cycles,
816 at ``COLUMNS = 8``. Results never depend on ``COLUMNS``.

Two 1080i60 channels need 489,600 blocks a second, which allows 2,165 cycles
per two-reference block at 1.06 GHz. The design spends 1,632, so a quarter of
the clock is in hand.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The clocks below are listed with their periods by mode.

============  ==========================  ===========  ===========
Clock         Domain                      ``func``     ``shift``
============  ==========================  ===========  ===========
``clk``       core                        0.943 ns     10 ns
``ring_clk``  register ring, asynchronous 5.0 ns       10 ns
============  ==========================  ===========  ===========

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
logic behind it is in reset.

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
flight anywhere on the ring is dropped and must be issued again.

The first transfer after a reset can be offered in the first cycle after the
reset input rises. It is held by its source until the ready output rises,
which happens within 4 cycles of the domain's clock.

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

With ``J_top``, ``J_bottom`` and ``J_frame`` the costs of the three winners,
the reference is coded in field mode when ``J_top + J_bottom < J_frame``
(an 18-bit compare), and in frame mode otherwise.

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
candidate, and window columns beyond 63 read as zero. At ``COLUMNS = 8`` no
candidate is masked.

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
top and bottom accumulator targets, so only 128 bits cross between the bank
halves of the array.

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
field      vx0 = -3, vy0 = -2, sel0 = 0;               (-1, -3)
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

6.2 Window store sets
---------------------

Reference index ``r`` (0 or 1) has two window sets. The fill of each reference
goes to the set of its index that was filled least recently, and the search of
a reference reads the set that its fill wrote. A set is free when the last read
of its search has been issued. Up to four windows are therefore held: the one
being searched and three filled ahead. The seed queue holds the seeds of the
three references that can fill ahead of the running one. The current block
store alternates between its two macros by block, and a macro is free when the
last read of the block's last reference has been issued.

6.3 Starting a reference
------------------------

A reference starts when all of the following hold:

* its seed is at the head of the seed queue and converted,
* its window set is complete (64 words written),
* its block's 8 current block words are written,
* a result buffer entry is free,
* the core's configuration is valid (section 7.3) and the enable bit is set.

At its start the reference captures a context: the weight, the window centre,
the reference index, the last flag and the result buffer entry. The context's
tag travels with the pass, dy and pair down the pipeline, and best select and
mode decision use the context of the data that they hold. A weight written
while a reference runs is first used by the next reference to start. A result
buffer entry is taken from its reference's start until its result transfers.
Once started, a reference runs to its end without a stall. When every
condition holds at the last read of a reference, the next reference issues its
first read in the following cycle, so back-to-back references take exactly
``PASSES x 136`` cycles each.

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
them on the next edge and scores one candidate column a cycle, so it finishes
within the 8 cycles before the next ``dy`` completes. The result of a
reference enters the result buffer a fixed number of cycles after its last
read; that number is given in the RTL's top module as ``RESULT_LATENCY`` and
in section 6.5.

6.5 Result latency
------------------

The result of a reference is offered on ``res_data`` no later than 24 cycles
after the edge that registers the reference's last read address, provided that
``res_ready`` has been high.

7 Configuration and the Ring
============================

7.1 Registers
-------------

The registers below sit in the ring node and are reached by ring packets.

=======  ==========  ======  =======  ===============================================
Address  Name        Access  Default  Content
=======  ==========  ======  =======  ===============================================
0        ``WEIGHT``  RW      4        vector-cost weight, 8 bits
1        ``CONTROL`` RW      1        bit 0: enable; bits 7:1 read as zero
2        ``STATUS``  RO      0        completed references, modulo 256
3        reserved    RO      0        reads as zero
=======  ==========  ======  =======  ===============================================

A reference is completed when its result transfers. Clearing the enable bit
lets the running reference finish and stops new ones from starting.

7.2 Packets
-----------

A packet is one 16-bit beat (section "Ring packet" of the interface). A node
claims a request whose hop count is zero. It replaces the request by a reply
in the same place of the stream: a read returns the register's value, and a
write updates the register and returns its new value. A write to a read-only
address changes nothing and returns the register's value. Every other request
passes with its hop count decreased by one. A reply passes every node
unchanged, whatever its hop count, and only the ring controller consumes it.
The node holds packets in a two-entry buffer, so both ready outputs are
registered, and it keeps their order.

7.3 Crossing between the clocks
-------------------------------

The configuration reaches the core as held words (``WEIGHT`` and ``CONTROL``)
qualified by a toggle, and the status returns the same way. Each toggle
crosses through a two-flop synchronizer, and a held word is copied only in the
cycle after its synchronized toggle changes, when the word has been stable for
at least two cycles of the receiving clock.

==================================  ========================================================================
Event                               Action
==================================  ========================================================================
Register write                      The ring flips the configuration toggle with the new words.
First ``ring_clk`` cycle after a    The ring flips the configuration toggle, so the core takes the defaults,
ring reset                          and flips the status request toggle.
Status request toggle changes       The core flips the status toggle.
in the core
First ``clk`` cycle after a core    The core clears its count, flips the status toggle, so the ring reads 0,
reset                               and flips the configuration request toggle.
Configuration request toggle        The ring flips the configuration toggle.
changes in the ring
Completed reference                 The core increments the count and flips the status toggle.
==================================  ========================================================================

The core's configuration copy has no reset. A core reset clears a valid flag,
which is set when the copy is next loaded, and no reference starts while it is
clear. The core therefore reloads the held words before its first reference.
After a core reset alone the ring's ``STATUS`` reads 0 once the handshake has
completed, whatever the count was before. After a ring reset alone the
registers read their defaults, the core takes the defaults, and ``STATUS``
reads the core's count once the handshake has completed. Each handshake
completes within 12 cycles of ``ring_clk`` in ``func``.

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

.. ============================================================================
.. interface.rst
.. Nowra-IME ports, words and order rules
.. ============================================================================

=====================
Nowra-IME Interface
=====================

1 Ports
=======

The ports of ``nowra_ime`` are listed below. Every data interface follows the
valid and ready rule of the specification's section 3.

==================  =====  ======  ========  ==========================================
Port                Dir    Width   Edge      Function
==================  =====  ======  ========  ==========================================
``clk``             in     1       south     core clock, at the centre of the edge
``rst_n``           in     1       south     core reset, active low
``ring_clk``        in     1       south     register ring clock
``ring_rst_n``      in     1       south     ring reset, active low
``seed_valid``      in     1       north     seed word offered
``seed_data``       in     64      north     seed word (section 2.1)
``seed_ready``      out    1       north     seed word accepted
``fill_valid``      in     1       north     window fill word offered
``fill_data``       in     256     north     window fill word (section 2.2)
``fill_ready``      out    1       north     window fill word accepted
``cur_valid``       in     1       west      current block word offered
``cur_data``        in     256     west      current line pair (section 2.3)
``cur_ready``       out    1       west      current block word accepted
``res_valid``       out    1       east      result offered
``res_data``        out    128     east      result word (section 2.4)
``res_ready``       in     1       east      result accepted
``ring_in_valid``   in     1       south     ring packet offered by the previous node
``ring_in_data``    in     16      south     ring packet (section 3)
``ring_in_ready``   out    1       south     ring packet accepted
``ring_out_valid``  out    1       south     ring packet offered to the next node
``ring_out_data``   out    16      south     ring packet
``ring_out_ready``  in     1       south     ring packet accepted by the next node
``scan_en``         in     1       south     scan shift enable
``scan_mode``       in     1       south     scan mode, bypasses the reset synchronizers
``scan_in``         in     16      south     scan chain inputs on ``clk``
``scan_out``        out    16      south     scan chain outputs on ``clk``
``scan_ring_in``    in     1       south     scan chain input on ``ring_clk``
``scan_ring_out``   out    1       south     scan chain output on ``ring_clk``
==================  =====  ======  ========  ==========================================

The ``seed_``, ``fill_``, ``cur_`` and ``res_`` ports are on ``clk`` and the
``ring_`` data ports on ``ring_clk``.

2 Words
=======

2.1 Seed word
-------------

One seed word is sent for each reference of each block. Vectors are signed
two's complement in half-pel units. The seed word's fields are given below.

========  ==========  ===========================================================
Bits      Field       Content
========  ==========  ===========================================================
0         ``ref``     reference index, 0 or 1
1         ``last``    1 for the block's last reference
2         ``field``   prediction type: 0 frame (vector 0 only), 1 field
3         ``sel0``    reference field of vector 0: 0 top, 1 bottom
4         ``sel1``    reference field of vector 1: 0 top, 1 bottom
7:5       reserved    zero
21:8      ``vx0``     vector 0, horizontal, half pixels
35:22     ``vy0``     vector 0, vertical, half frame lines (frame) or half field lines (field)
49:36     ``vx1``     vector 1, horizontal, half pixels
63:50     ``vy1``     vector 1, vertical, half field lines
========  ==========  ===========================================================

In field prediction vector 0 predicts the top field and vector 1 the bottom
field. The window centre that the block derives from the seed is given by the
specification's section 5, with examples. The fetcher must use the same rule to
fetch the window.

2.2 Window fill words
---------------------

A reference's window is sent as 64 words after its seed. Word ``w`` holds half
``h = w mod 2`` of window row ``2n + b``, where ``b = (w / 2) mod 2`` is the
parity bank and ``n = w / 4`` the field line. Byte ``j`` (bits ``8j + 7`` to
``8j``) is window column ``32h + j``. The order is therefore field line, then
bank, then half::

    w = 4n + 2b + h       n = 0..15, b = 0..1, h = 0..1

Window row ``r`` and column ``c`` is the reference pixel at picture column
``X + cx - 24 + c`` and picture line ``Y + cy - 8 + r``, where ``(X, Y)`` is the
block's top-left pixel and ``(cx, cy)`` the window centre. Bank 0 holds the
frame lines of the same parity as ``Y + cy``, so it holds the top field when
``Y + cy`` is even. Pixels outside the picture are the fetcher's to pad.

2.3 Current block words
-----------------------

A block is sent as 8 words, pair 0 first. Word ``k`` holds current line ``2k``
in bits 127 to 0 and line ``2k + 1`` in bits 255 to 128. Byte ``i`` of a line
(bits ``8i + 7`` to ``8i`` of its half) is pixel column ``i``. A block's words
are sent once, whatever its number of references.

2.4 Result word
---------------

One result word is returned for each reference, in the order of the seeds.
Vectors are whole pixels and frame lines on the frame grid, each the window
centre plus the winner's offset ``(dx, dy)``.

=========  ===============  ===================================================
Bits       Field            Content
=========  ===============  ===================================================
15:0       ``frame_x``      frame vector, horizontal, signed
31:16      ``frame_y``      frame vector, vertical, signed
47:32      ``top_x``        top-field vector, horizontal, signed
63:48      ``top_y``        top-field vector, vertical, signed
79:64      ``bottom_x``     bottom-field vector, horizontal, signed
95:80      ``bottom_y``     bottom-field vector, vertical, signed
111:96     ``frame_sad``    SAD of the frame winner, unsigned
112        ``field_mode``   1 when field mode is chosen
113        ``ref``          reference index of the seed
114        ``last``         last flag of the seed
127:115    reserved         zero
=========  ===============  ===================================================

3 Ring Packet and Registers
===========================

3.1 Packet
----------

A ring packet is one 16-bit beat. Its fields are given below.

=======  ===========  ====================================================
Bits     Field        Content
=======  ===========  ====================================================
7:0      ``data``     write data, or the register's value in a reply
9:8      ``addr``     register address
13:10    ``hops``     nodes still to pass before the target
14       ``write``    1 write, 0 read
15       ``reply``    1 for a reply, which every node passes unchanged
=======  ===========  ====================================================

A request for the ``n``-th node after the controller (the first being node 0)
is sent with ``hops = n``. A write returns the register's new value, and a
write to a read-only address changes nothing and returns its value. A reply
keeps the request's ``addr`` and ``write`` bits and has ``hops`` 0.

3.2 Registers
-------------

Each node holds the registers below. A write sets every field of its
register.

=======  ======  ==============  ======  =====  ==============================================
Address  Bits    Field           Access  Reset  Content
=======  ======  ==============  ======  =====  ==============================================
0        7:0     ``WEIGHT``      RW      16     vector-cost weight
1        0       enable          RW      1      references start only while it is set
1        7:1     ``FIELD_BIAS``  RW      0      bias against field mode, unsigned
2        7:0     ``STATUS``      RO      0      completed references, modulo 256
3        7:4     ``REVISION``    RO      1      major release number
3        3:0     ``REVISION``    RO      3      minor release number
=======  ======  ==============  ======  =====  ==============================================

A reference is coded in field mode when ``J_top + J_bottom + 4 x FIELD_BIAS``
is less than ``J_frame`` (the specification, section 4.4), so a bias moves the
decision towards frame mode, and a bias of 0 decides as release 1.0 does. Each
reference uses the weight and the bias that the block held when it started,
and the result word does not carry them. Writes during a reference and resets
of one domain follow the order rules of section 4.

Release 1.0 does not store ``CONTROL`` bits 7 to 1. They read as zero, and a
write returns them as zero, whatever was written. A read of ``CONTROL`` in
release 1.1 returns the bias as written.

``REVISION`` reads 0x16 in release 1.6, 0x13 in release 1.3 and 0x12 in
release 1.2. It is fixed in the layout, so a write is ignored and its reply
carries ``REVISION``, and the ring reset has no effect on it. Releases 1.0 and
1.1 have no ``REVISION`` and read zero at address 3, so software can tell them
from release 1.2 and later. A release that changes metal alone may change
``REVISION``, as release 1.3 does.

The ring reset sets ``WEIGHT`` to 16 in releases 1.3 and 1.6 and to 4 in
releases 1.0 to 1.2, and the core takes that weight with the other defaults. A
reference that starts after a ring reset and before software writes the weight
is scored with the default.

4 Order Rules and Shared Resources
==================================

The outcome where two requests meet on one resource is given below.

=====================================  ==================================================================
Case                                   Outcome
=====================================  ==================================================================
Fill word offered before its seed      ``fill_ready`` stays low until the reference's seed has
                                       transferred. Nothing is written.
Fill into a set still being searched   ``fill_ready`` stays low until the last read of that set's search
                                       has been issued.
Current words for a block whose store  ``cur_ready`` stays low until the last read of the earlier
half is in use                         block's last reference has been issued.
Weight or bias written in a reference  The running reference keeps the weight and bias of its context. The
                                       next reference to start uses the new value if the write's handshake
                                       completed before that start.
``res_ready`` low                      The result stays offered. The search continues while a result
                                       entry is free and waits at the next reference start otherwise.
                                       ``res_valid`` is low in the cycle after each transfer.
Core reset during a transfer           The transfer is dropped with every reference in flight. All
                                       neighbours on ``clk`` are reset with the block.
Ring reset with packets in flight      The packets are dropped. The whole ring is reset together.
Ring reset alone, ``FIELD_BIAS`` set   ``FIELD_BIAS`` reads 0 with the other defaults. A reference that
                                       starts before the core has copied the defaults uses the earlier
                                       weight and bias.
Core reset alone, ``FIELD_BIAS`` set   ``FIELD_BIAS`` keeps its value. The core reloads it with the weight,
                                       and every reference after the reset uses it.
Seed, fill and current streams         Independent. Each waits on its own ready, and a source must not
                                       wait for one stream before offering another.
=====================================  ==================================================================

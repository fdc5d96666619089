.. ============================================================================
.. integration.rst
.. Integration notes for the transcoder chip
.. ============================================================================

===============================
Nowra-IME Integration Notes
===============================

1 Design
========

``nowra_ime`` is a flat hard block of 316.44 by 211.68 um in ASAP7, with 18
``fakeram7_64x256`` macros inside. The transcoder chip carries eight instances,
each serving two 1080i60 channels. The outline is derived from the synthesized area at RTL freeze (the
specification, section 9.1). The
function is given by the specification and the ports, words and order rules by
the document "Nowra-IME Interface".

Every instance sits between the stages listed below.

==================================  ==============================  ======  ============
Neighbour                           Interface                       Edge    Clock
==================================  ==============================  ======  ============
Seed source                         ``seed_``                       north   ``clk``
Frame-store fetcher                 ``fill_``                       north   ``clk``
Deinterlacing front end             ``cur_``                        west    ``clk``
Encoder                             ``res_``                        east    ``clk``
Previous node or ring controller    ``ring_in_``                    south   ``ring_clk``
Next node or ring controller        ``ring_out_``                   south   ``ring_clk``
==================================  ==============================  ======  ============

2 Resets
========

The two resets of the block are resets of the chip, not of the block alone.
What must be reset with each of them is given below.

==============  ==========================================================  ========================
Reset           Asserted together with                                      Minimum length
==============  ==========================================================  ========================
``rst_n``       the seed source, the fetcher, the front end and the         4 periods of ``clk``
                encoder
``ring_rst_n``  the ring controller and every ring node                     4 periods of
                                                                            ``ring_clk``
==============  ==========================================================  ========================

The clock of each domain must run during its reset. ``rst_n`` resets the whole
core clock domain, so every stream restarts at a block boundary and every
reference in flight is dropped. A source may offer its first transfer in the
first cycle after release and must hold it until the ready output rises, which
happens within 4 cycles.

``ring_rst_n`` resets the whole register ring. Packets in flight anywhere on
the ring are dropped, and the controller must send again every request that
has not had its reply. After release the registers read their defaults, and
``STATUS`` returns the core's count once the crossing handshake has completed
(the specification, sections 2.3 and 7.3).

3 Data Streams
==============

The fetcher must derive the window centre from each seed by the rule of the
specification, section 5, which also lists test examples. It sends the 64
fill words of a reference in the order of the interface, section 2.2, after
the reference's seed, and pads pixels outside the picture itself. The front
end sends each current block once, whatever its number of references
(interface, section 2.3). Results return in the order of the seeds.

The seed, fill and current streams are independent. A source must not wait for
one stream before offering another, because the block can hold one ready low
until another transfer arrives (interface, section 4).

4 Register Ring
===============

The ring is a daisy chain with one node in every instance. The controller
drives node 0, each node's ``ring_out_`` ports drive the ``ring_in_`` ports of
the next, and the last node returns to the controller. Counting from the
controller, node ``n`` (0 to 7) is addressed by a request with a hop count of
``n``.

A node claims a request whose hop count is zero and replaces it by a reply
with the reply flag set. Replies pass every node unchanged and are consumed
only by the controller. A request sent with a hop count of 8 or more passes
all eight nodes and returns to the controller as a request. The packet is
defined in the interface, section 3, and the registers in the specification,
section 7.1.

5 Clock Insertion
=================

The block builds its ``clk`` tree to a nominal arrival at its port registers,
the registers that launch or capture the ``seed_``, ``fill_``, ``cur_`` and
``res_`` ports. The neighbouring stages must build their own trees to the same
nominal at their port registers, so that a hand-off between the stages carries
no skew budget. The figures are given below, with those of the routed block
from its clock report.

================================================  ====================  ====================  ==============  ==============
Quantity                                          SS                    FF                    Routed, SS      Routed, FF
================================================  ====================  ====================  ==============  ==============
Arrival at the port registers                     300 ps within 25 ps   190 ps within 25 ps   281 to 300 ps   180 to 191 ps
Insertion delay to every flop and SRAM clock pin  at most 350 ps        at most 350 ps        304 ps          193 ps
Skew over all sinks                               at most 80 ps         at most 80 ps         67 ps           43 ps
================================================  ====================  ====================  ==============  ==============

``clk`` enters at the centre of the south edge. ``ring_clk`` has its own small
tree, and in ``shift`` both clocks run at 100 MHz.

6 Port Budgets
==============

The outside delay of each interface is counted from the mean clock arrival at
the port registers. The ready output of an interface carries the same delay as
its inputs. The budgets are given below, with the part of the period left
inside the block.

==============  ======  ==================  ==========  ========
Interface       Edge    Clock               Outside     Inside
==============  ======  ==================  ==========  ========
``seed_``       north   ``clk``             377 ps      566 ps
``fill_``       north   ``clk``             519 ps      424 ps
``cur_``        west    ``clk``             424 ps      519 ps
``res_``        east    ``clk``             472 ps      471 ps
``ring_``       south   ``ring_clk``        2.0 ns      3.0 ns
``scan_``       south   both, in ``shift``  4.0 ns      6.0 ns
==============  ======  ==================  ==========  ========

The minimum outside delay is 0 on every port. Every port is driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 5 fF.

7 Hand-off Views
================

The hand-off views are built by ``make handoff`` into ``build/handoff/`` and
are listed below. Each Liberty model is written in a session of its own,
without the port driving cell. The SRAM view is typical-only, so the Liberty
figures that rest on it are estimates.

==============  ==============================================================
View            Content
==============  ==============================================================
GDS             the routed block with the macros merged
LEF             abstract with pins and routing blockages
Liberty         timing models at SS, TT and FF
Netlist         final Verilog netlist
SPEF            parasitics extracted from the routed block
SDC             constraints for ``func`` and for ``shift``
Clock report    insertion delay and skew per sink class (flops, SRAM clock
                pins) at SS and FF, and the least and greatest arrival at the
                port registers
==============  ==============================================================

8 Power
=======

The block's power and supply figures are given below. All power figures are
estimates.

====================================  ==============================================
Item                                  Figure
====================================  ==============================================
Block at TT, planned                  about 50 mW
Block at TT, routed block             100.8 mW, every SRAM at 2.5 mW (run F3)
SRAM accessed in a cycle              2.5 mW
SRAM idle                             0.1 mW
SRAM accesses in one cycle            at most 5 reads and 2 writes
Static drop                           at most 3% of the supply on each rail
====================================  ==============================================

The drop is computed with the grid fed at flip-chip bumps, each a 16 um pad on
the block's M9 straps. Both rails have their bump columns at the same x, every
50 um from the west outer macro column (x = 8.2 um from the lower left corner
of the die). Bump rows are 50 um apart, and the VSS rows are offset from the
VDD rows by half a pitch along y. The chip's bump array must be aligned to the
block in this way, or the drop must be computed again.

With these bumps the routed block drops 11.6% on VDD and 12.1% on VSS (run
F3), above the 3% limit, so the block is not signed off. Inside the block, signals use M1 to
M7 and the supply straps M8 and M9 (the specification, section 11).

.. ============================================================================
.. design_review.rst
.. Review findings, fixes and covering tests
.. ============================================================================

=========================
Nowra-IME Design Review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. They worked concrete
cases through it and reported only the faults that they could show. The plan
was then fixed. A later review of the plan added the cases DR-16 to DR-20.
The release 1.1 change (specification, section 14) was reviewed in the same
way against the released design, which gave the cases ECO-1 to ECO-5, and the
release 1.2 change (specification, sections 14.2 to 14.4) gave the cases SP-1
to SP-5, and the release 1.3 fix (specification, section 14.5) the cases MF-1
to MF-5. The cases CD-1 to CD-5 come from the plan of the compact derivative
of release 1.4 (specification, section 14.6), and FG-1 and FG-2 from the plan
of the 1.2 GHz grade of release 1.5 (specification, section 14.7).

Each finding is listed below with its fix and the run that covers it.
Testbench runs are named by the ``test`` argument of the top-level testbench
(``tb/nowra_ime_tb.sv``), and ``make model-check`` runs the reference model on
every case at COLUMNS 7 to 10. The cases of release 1.1 are covered by the
patched copy of the testbench, whose bias runs set ``FIELD_BIAS``. Layout runs
are named as in their run records.

=====  ====================================================  ========  ==================================================  ==================================
ID     Failing case                                          Severity  Fix                                                 Covered by
=====  ====================================================  ========  ==================================================  ==================================
DR-1   The last read of reference R is at cycle 815, and     high      Each reference captures a context at its start      ``test=weights``, a weight written
       R+1 starts at 816 after the weight was changed from             (weight, centre, index, last flag, result entry),   in the last 20 cycles of a
       4 to 16. R's last dy is then scored with 16, so (0,             and its tag travels with the data (specification,   reference
       +8) at SAD 1,000 costs 1,128 instead of 1,032 and               section 6.3).
       loses to (0, 0) at SAD 1,040.

DR-2   ``res_ready`` is low from cycle 0. References 0 and   high      An entry is taken at its reference's start and      ``test=order``, ``res_ready`` low
       1 both find a free result entry because the first               freed when the result transfers. A reference        for 5,000 cycles over
       result is written only after cycle 830. Reference 2             starts only with a free entry (specification,       two-reference blocks
       starts at 1,632, and its result, due near cycle                 section 6.3).
       2,462, has no entry while the search cannot stall.

DR-3   At dy = -7 and k = 0 the top current line meets bank  medium    Each bank keeps its own aligner and engines. At     ``test=directed`` at every odd dy
       1 word 0. Aligners per current line would each take             odd dy the current lines and the top and bottom     from -7 to +7, ``make
       all four read registers, 2,048 bit loads with 1,024             accumulator targets swap instead, so 128 bits       model-check``, placement run
       bits across the engine array.                                   cross (specification, section 4.6).                 (timing and congestion)

DR-4   A block whose only reference has index 1 offers its   medium    A reference's seed transfers before its first fill  ``test=order``, fill offered
       64 fill words before ``seed_valid`` rises. The fill             word, and ``fill_ready`` stays low until it has.    before its seed, and
       control must either guess a set and risk a stale                The seed queue holds three references ahead.        ``test=directed``, one-reference
       window, or hold ``fill_ready`` low against a source                                                                 blocks of index 0 and 1
       that waits.

DR-5   Frame candidates (-1, +2) and (+1, -2) tie on J. At   low       Ties go to the least ``|dx| + |dy|``, then the      ``test=directed``, flat blocks at
       COLUMNS = 8 c = 23 is scored first, while at 9 both             least dy, then the least dx (specification,         weights 0 and 4 expecting (0, 0),
       lie in pass 2 and dy = -2 comes first, so the winner            section 4.3).                                       and ``make model-check``
       changes. At weight 0 a flat block returns (-24, -8).

DR-6   ``rst_n`` pulses after fill words 0 to 29 and         high      ``rst_n`` is the reset of the chip's whole core     ``test=core_reset``, a reset at
       current words 0 to 2. Neighbours that were not reset            clock domain. The seed source, fetcher, front end   every word position of a fill and
       go on with fill word 30 and current word 3, which               and encoder are reset with the block and restart    a current block, and a transfer in
       land as word 0 and pair 0, so every later window,               at a block boundary (specification, section 2.3).   the first cycle after release
       block and result is mispaired.

DR-7   The weight is written to 10 and then 12, so the       high      The ring flips the toggle in its first cycle after  ``test=ring_reset`` and
       toggle is back at 0 with the core holding 12. A ring            a ring reset. The core copy has no reset, and       ``test=core_reset`` after even and
       reset sets the register to 4 and the toggle to 0                after a core reset the core reloads it before its   odd numbers of writes, and
       without a flip, so the core keeps 12. A core reset              first reference (specification, section 7.3).       ``test=both_resets``
       that clears the copy and the toggle follower never
       reloads 12.

DR-8   At weight 255 the candidate (-24, -8) with SAD        medium    J is held in 17 bits, since the largest is 73,440   ``test=directed``, weight 255 with
       60,000 has J = 68,160, which wraps to 2,624 in 16               (specification, section 4.2).                       a costly corner candidate
       bits and beats (0, 0) at 10,000.

DR-9   ``ring_rst_n`` is asserted while a packet is on the   medium    The ring uses valid and ready. The node buffers     ``test=ring_reset``, packets in
       ring input. The ring had no ready, so the packet is             two packets, so its ready and valid outputs are     flight and ``ring_out_ready`` held
       taken and lost.                                                 registered.                                         low

DR-10  The last pass needs window columns 45 to 68 at        low       Columns beyond 63 read as zero, and candidates      ``make model-check``. The RTL is
       COLUMNS = 9 and 40 to 64 at COLUMNS = 10, beyond                with c of 48 or more never update a best candidate  built at COLUMNS = 10, where
       column 63.                                                      (specification, section 4.5).                       columns 48 and 49 are masked.

DR-11  Every macro has 521 signal pins on M4, and M1 to M4   high      Outer and inner columns face each other across a    placement and global-route runs,
       are blocked over it. M5 and M7 run vertically, so               channel of about 20 um that holds each group's 4:1  overflow still open
       only M6 crosses the inner column, with 731 tracks a             select, read register and write taps. Only the 256
       macro row and about 365 after the supply via stacks,            selected bits of each group cross the inner column
       fewer than the pins of one outer macro.                         (specification, section 9).

DR-12  With the current block macros at y 59 to 153 um and   high      The inner columns turn their backs to the centre.   placement and global-route runs,
       8 um from the west inner pin edge, 1,240 to 1,975               The current block macros stand in the west of the   overflow still open
       tracks remain for about 2,340 wires.                            centre region, pins east, clear of the crossing
                                                                       buses (specification, section 9).

DR-13  At FF the SRAM inputs need 55 ps of hold plus 8 ps    high      SRAM clocks arrive about 25 ps before the flops at  clock tree and hold runs, clock
       of uncertainty against about 31 ps of flop                      FF and at most 45 ps before them at SS. Every SRAM  report per sink class, hold-area
       clock-to-output, 32 ps short and about 50 ps with               input is launched at least three buffer stages      check
       OCV. An SRAM clock 50 ps early at FF is about 85 ps             away. Hold buffers, scan shift included, count
       early at SS, beyond the 80 ps skew. Buffering all               against the cap (specification, sections 10 and
       4,752 inputs costs 1,100 to 1,390 um2, over the 10%             12).
       cap.

DR-14  The ready outputs are gated by ``rst_n`` from the     medium    The reset to ready and synchronizer paths carry a   early sign-off run on the placed
       south centre, up to 260 um away, and that path had              maximum delay with a written reason, and the gates  design and sign-off run F1
       no bound although every asynchronous input needs                are placed in the rows nearest their ports.         (constrained paths, exceptions)
       one.

DR-15  The register to SRAM budget of 870 ps left out the    low       Every budget is 943 ps less uncertainty, setup and  placed and routed timing by path
       55 ps SRAM setup and up to 45 ps of early SRAM                  planned skew, then less 5% for OCV (specification,  group
       clock.                                                          section 12).

DR-16  The clock insertion had only a ceiling. With the      high      A nominal clock arrival at the port registers is    clock report, port register
       neighbours at 330 ps and the block at 220 ps, fill              set per corner, common to the block and its         arrival check
       data leaves the fetcher at 330 + 519 = 849 ps and is            neighbouring stages (300 ps at SS, 190 ps at FF,
       captured at 943 + 220 = 1,163 ps, which leaves 314              each within 25 ps), beside the 350 ps cap. Port
       ps instead of the 424 ps assumed. Results need 110              constraints count from the mean arrival, and a
       ps more hold than was checked.                                  project script checks the least and greatest
                                                                       arrival at the port registers (specification,
                                                                       section 10).

DR-17  The fetcher must reproduce the window centre, but     high      The specification, section 5, gives the formula     ``test=directed``, the seed
       the rounding and the parity sign were undefined. A              for frame and field prediction with examples:       examples of the specification,
       vector of -3 half pixels gives -2 by arithmetic                 halves round towards plus infinity, and a field     section 5.3
       shift and -1 by truncation.                                     vector moves +1 frame line from top into bottom
                                                                       and -1 from bottom into top. The interface's seed
                                                                       and fill sections state the rule for the fetcher.

DR-18  A reset of one ring node dropped a packet that it     high      ``ring_rst_n`` resets the whole chip-level ring,    ``test=ring_reset``
       held for another instance, and ``ring_in_ready``                asserted to the controller and every node
       fell asynchronously while the upstream node kept                together. Packets in flight are dropped and sent
       running.                                                        again (specification, section 2.3).

DR-19  A status read reply leaves its node with hop count    high      Packets carry a reply flag, and every node passes   ``test=ring``, two bench nodes
       zero, so the next node claims it as a request.                  a reply unchanged (interface, section 3, and        around the block
                                                                       specification, section 7.2).

DR-20  After a reset of one domain alone, ``STATUS`` could   medium    The core flips the status toggle in its first       ``test=core_reset`` and
       stay wrong depending on whether the status toggle               cycle after a core reset, and a ring reset asks     ``test=ring_reset``
       had flipped an odd or an even number of times.                  for a fresh status through a request toggle
                                                                       (specification, section 7.3).

ECO-1  The released ring run writes ``CONTROL`` = 0xFF and   high      The patched testbench models the bias of each       patched ``test=ring``,
       expects 0x01 back, and the random runs write random             reference. The integration notes say that software  ``test=random`` and the bias runs,
       bits 7 to 1 during traffic. In release 1.1 the                  must write bits 7 to 1 as zero to keep the results  each reference checked against the
       read-back is 0xFF, and a reference with J_frame -               of release 1.0 (Nowra-IME Integration Notes,        bias that it captured
       (J_top + J_bottom) from 1 to 4 x FIELD_BIAS turns               section 6).
       from field to frame mode. Software written to
       release 1.0 may set these bits as well.

ECO-2  At COLUMNS = 8 best select has one lane, so in the    medium    The bias selected by the ending tag is registered   bias runs, back-to-back references
       done cycle of reference A the ending tag already                on the edge that registers cx and cy, in 7 more     with different biases, and a bias
       names the next reference B. A (bias 0, J_top +                  flops (specification, section 6.3).                 write in the last cycles of a
       J_bottom = 10,000, J_frame = 10,200) is decided with                                                                reference
       the bias 100 of B and gives frame mode instead of
       field mode.

ECO-3  A context bias flop beside the sequencer joins its    medium    New flops join ungated leaf buffers of their clock  equivalence check of the ECO,
       nearest clock leaf, which sits behind an engine                 only, a few to a leaf, and the arrival of each      gate-level testbench and clock
       clock gate. After a reset the first reference starts            such leaf is checked before routing                 report of the ECO layout
       with the pipeline empty and the gate closed, so the             (specification, section 14).
       flop never captures the bias, and equivalence with
       the RTL fails.

ECO-4  The route stage fills every free site with decaps     medium    New cells take the place of decaps and fillers,     frozen check of the ECO
       and fillers, so a new scan flop needs about 25 sites            which are listed with their reason in the ECO's     configuration, with its figures
       that decap and filler instances hold. Removing them             record, since the frozen check does not compare     cells_added, cells_removed and
       breaks the frozen placement of the start cells and              fill. Only plain fillers are put back, and the      cells_moved
       counts against the size target of the ECO.                      1% target counts placed logic cells only
                                                                       (specification, section 14).

ECO-5  Release 1.0 ties ``CONTROL`` bits 7 to 1 to zero, so  low       The ECO configuration names                         crossings check of the ECO
       its routed netlist crosses one bit. The ECO adds 7              ``u_ring_node.field_bias`` in its qualified         configuration
       crossing nets from a new ring node register, which              held-word entry (specification, section 7.3).
       the released crossing list does not name, so the
       crossings check reports them as unlisted.
=====  ====================================================  ========  ==================================================  ==================================

One further case, OUT-1, was found in the release 1.0 netlist. It is given
below with its fix.

=====  ====================================================  ==================================================  ==================================
ID     Failing case                                          Fix                                                 Covered by
=====  ====================================================  ==================================================  ==================================
OUT-1  34 output port nets also drive cells inside the       Every output gets a buffer of its own, new or its   timing views of the ECO layout
       block: 17 ``res_data`` bits into the result buffer's  port buffer with the other loads moved ahead of     against the block's own timing,
       hold logic, ``res_data[13]`` into the buffers of      it, so the port is the only load of its net         port by port, within 1% or 5 ps,
       ``res_data[14]`` and ``res_data[15]``, 14             (specification, section 14).                        and the port load check
       ``ring_out_data`` bits, ``ring_in_ready`` and
       ``res_valid``. The chip's load on such a port also
       loads paths inside the block.
=====  ====================================================  ==================================================  ==================================

The figures of the layout cases are given below, with the record of each by
title and section. Slack on paths to and from the SRAMs rests on the
typical-only SRAM view, so it is an estimate.

============  ===================================================  =========  ============================================
Case          Figure                                               Result     Record
============  ===================================================  =========  ============================================
DR-11, DR-12  global route overflow of 110 gcell edges at the      open       Whole Sign-Off, Run F1, section 1, and
              flow's 25% capacity reduction, detailed route                   Nowra-IME Back-End Runs, section 4.2
              then clean

DR-13         SRAM clocks 37 ps ahead of the flops at SS and       met        Nowra-IME Back-End Runs, sections 3 and 4.3
              22 ps at FF, skew 67 ps at SS and 43 ps at FF,
              hold buffers 4.1% of the cell area

DR-14         constrained paths and exceptions passed on the       met        Placement Run Record, section 7, and
              placed design and in run F1                                     Whole Sign-Off, Run F1, section 1

DR-15         no negative setup slack in any path group, placed    met        Placement Run Record, section 5, and
              and routed (+41 ps worst in run F1)                             Whole Sign-Off, Run F1, section 1

DR-16         port registers at 281 to 300 ps at SS and 180 to     met        Nowra-IME Back-End Runs, section 4.3
              191 ps at FF
============  ===================================================  =========  ============================================

The figures of the release 1.1 cases are given below. They are measured on
the ECO layout and its netlist.

============  ========================================  ============================================  ==============================
Case          Figure                                    Result                                        Record
============  ========================================  ============================================  ==============================
ECO-1         patched testbench on the RTL and the ECO  12 of 12 runs pass on the patched RTL and     Release 1.1 ECO Record,
              netlist, ``test=ring``, ``test=random``   on the ECO netlist in the sign-off's          sections 5 and 7
              with seeds 1 and 2, and the bias runs     gate-level run (24 of 24 items)

ECO-2         bias runs, back-to-back references with   pass, also on the ECO netlist                 Release 1.1 ECO Record,
              different biases and a bias write in the                                                section 5
              last cycles of a reference

ECO-3         equivalence of the ECO netlist with the   equivalence passed (6 of 6 items),            Release 1.1 ECO Record,
              patched RTL, gate-level testbench, and    gate-level bench passed, insertion 321.4 ps   sections 3 and 5
              clock report of the ECO layout at SS and  at SS and 197.8 ps at FF, skew 69.7 and
              FF                                        48.8 ps, port registers 290.5 to 311.1 ps
                                                        at SS and 183.3 to 197.4 ps at FF

ECO-4         frozen check, with cells added and        frozen passed, 266 cells added and 74         Release 1.1 ECO Record,
              removed together against 1% of the        removed (340 against 475), none moved or      section 2
              placed logic cells, and no start logic    resized
              cell moved

ECO-5         crossings check of the ECO configuration  pass (239 crossings)                          Release 1.1 ECO Record,
                                                                                                      section 5

OUT-1         ports whose views agree with the block's  766 of 786 ports agree at each corner,        Release 1.1 ECO Record,
              own timing at SS, TT and FF, and the      largest difference 2.1 ps; the two resets     section 4
              largest difference                        differ as listed, 18 ports have no arc
============  ========================================  ============================================  ==============================

The release 1.2 cases are given below with their fixes. Their runs are named
as in the Release 1.2 ECO Record, and the bench runs are those of the copy of
the testbench patched for release 1.2, which holds the expected revision as
one parameter.

=====  ====================================================  ========  ==================================================  ==================================
ID     Failing case                                          Severity  Fix                                                 Covered by
=====  ====================================================  ========  ==================================================  ==================================
SP-1   A cone copy by simulated values sees each tie output  high      The ECO stage places the 16 tie cells by name in    the pair check of ``make
       as a constant. Only reply bits 1 and 4 change at                pairs and joins the read path to them by script.    spares-checks`` on the final DEF,
       address 3, so the other bits keep the folded logic              All 16 reply data registers take new cones, the     the register 3 reads of the
       of release 1.1, a cut may land on an old constant               tie outputs and their fan-out are never cut, and    ``ring``, ``ring_reset`` and
       net, and the unused cell of each pair drives                    synthesis keeps the cells by name.                  ``random`` runs on the ECO netlist
       nothing. A later 0x12 to 0x13 fix would then need
       new gates.

SP-2   Spares count as added cells, so 40 groups alone       medium    The release 1.2 configuration has its own goals:    goals check of the release 1.2
       break release 1.1's goal of 475 cells added and                 cells added at most 1,225, the change other than    configuration and the change count
       removed.                                                        the 748 spare and tie cells at most 477, 1% of the  of ``make spares-checks``
                                                                       placed logic cells, and cells moved 0.

SP-3   Placing spares under wires clears and reroutes        medium    Sites with no other net's wire over or beside the   frozen check's ``nets_rerouted``
       thousands of old nets after the last repair, clock              pins, clock nets never cleared, and the routing of  against its goal of 400, and the
       leaves among them, where hold, skew and insertion               the new and cleared nets among held wires of every  clock arrival change at every sink
       have little margin.                                             other net.                                          against release 1.1

SP-4   A 30 um square grid reaches 33 to 35 um, and the      medium    A staggered grid, groups in both channels, and      reach check of ``make
       channels get no spare although tied spares draw only            groups added until every logic cell lies within 30  spares-checks`` from every logic
       leakage.                                                        um of a whole group's farthest cell.                cell, channels included

SP-5   The bench expects register 3 as zero in the reply     low       One revision parameter, used in the reply model     ``ring``, ``ring_reset`` and
       model and in three register checks, so patching only            and in every register 3 check.                      ``random`` runs, on the RTL and in
       one fails either the random or the ring runs.                                                                       gate simulation
=====  ====================================================  ========  ==================================================  ==================================

The figures of the release 1.2 cases are given below, measured on the
release 1.2 layout of run V3, which run V5 rebuilt byte for byte.

============  ========================================  ============================================  ==============================
Case          Check                                     Result                                        Record
============  ========================================  ============================================  ==============================
SP-1          pair check and register 3 reads           8 pairs side by side, the read path on the    Release 1.2 ECO Record,
                                                        cells of 0x12; the bench's register 3 reads   sections 4 and 6
                                                        pass on the RTL and the ECO netlist

SP-2          goals of the release 1.2 configuration    800 added (808 in the records), 62 removed,   Release 1.2 ECO Record,
                                                        0 moved; 76 and 62 other than spares, 0.29%   section 3

SP-3          ``nets_rerouted`` and clock arrival       361 nets (9,129 in the first trial), no       Release 1.2 ECO Record,
                                                        clock net; arrivals moved -0.14 to +0.74 ps   sections 2 and 5
                                                        at SS

SP-4          reach from every logic cell               29.65 um at most, 15.82 um on average, 61     Release 1.2 ECO Record,
                                                        groups, 12 of them in the channels            section 4

SP-5          ``ring``, ``ring_reset``, ``random``      12 of 12 runs pass on the RTL                 Release 1.2 ECO Record,
                                                                                                      section 6
============  ========================================  ============================================  ==============================


The release 1.3 cases are given below with their fixes. Their runs are named
as in the Release 1.3 Fix Record, and the bench runs are those of the copy of
the testbench patched for release 1.3, which holds the default weight and the
revision as parameters.

=====  ====================================================  ========  ==================================================  ==================================
ID     Failing case                                          Severity  Fix                                                 Covered by
=====  ====================================================  ========  ==================================================  ==================================
MF-1   The ring reset run checks that the core takes the     high      The probe stays a block-first reference at the      ``ring_reset`` on the patched RTL
       default with a block-first reference at the default             default after another weight. The new case          and in gate simulation of the
       after another weight. In the weights case 16 is                 ``defaults`` holds one at 16 after 4, with          final netlist, and its failure on
       always a block's second reference, so at default 16             different results at the two weights, and every     the release 1.2 RTL
       the run has no probe.                                           earlier case regenerates byte for byte.             (``make metal-bench-old``)

MF-2   The frozen check counts only cells with a connected   medium    Cells added and removed at most 1 each, moved and   goals and frozen checks of the
       pin. Moving bit 0 of ``REVISION`` connects its                  resized 0. The placement and base-layer items show  release 1.3 configuration
       ``TIEHI`` (counted as added) and leaves its                     that no cell changed.
       ``TIELO`` unloaded (counted as removed), so goals
       of zero fail on a correct layout.

MF-3   The finish stage of release 1.2 places filler and     medium    The scratch route fails on any router marker, and   the scratch route's marker count
       reroutes marked nets on M1 to M7, moving cells from             the release 1.3 finish stage places no filler,      in its log, and the frozen check's
       its second round, while the scratch route failed                moves no cell and routes nothing.                   placement, base-layer and V4 to
       only on open nets.                                                                                                  Pad items

MF-4   The ring reset net gains two loads. Cleared whole, a  medium    The reset is taken from the leaf net ``net6831``    the connection stage's check of
       net that spans the ring node could lose wires on M5             on M1 to M4, and the connection stage stops if any  the cleared nets, and the frozen
       or above, which a route held to M4 cannot restore.              net that it clears has a shape from V4 up.          check's V4 to Pad items

MF-5   Runs that start references after a reset without      medium    Each such run writes its case weight after the      all 12 runs on the patched RTL and
       writing the weight expect results at 4. At default              reset and waits for the crossing, or takes blocks   in gate simulation of the final
       16 they fail, and in the four-state run the outcome             at the default from ``defaults``.                   netlist, and ``make metal-xcheck``
       depends on when the reload crosses.
=====  ====================================================  ========  ==================================================  ==================================

The figures of the release 1.3 cases are given below, measured on the
release 1.3 layout of run W1.

============  ========================================  ============================================  ==============================
Case          Check                                     Result                                        Record
============  ========================================  ============================================  ==============================
MF-1          ``ring_reset`` probe                      block-first reference of ``defaults`` at 16   Release 1.3 Fix Record,
                                                        after 4; passes on the RTL and the final      section 7
                                                        netlist, fails on the release 1.2 RTL

MF-2          goals and frozen check of the release     1 added and 1 removed (the pair of bit 0),    Release 1.3 Fix Record,
              1.3 configuration                         0 resized or moved; placement and base        section 4
                                                        layers 0 changes

MF-3          scratch route and frozen layers           0 router markers on 9 nets, all on M2 to M4;  Release 1.3 Fix Record,
                                                        V4 to Pad 0 changes                           sections 3 and 4

MF-4          connection stage's check of the cleared   the 5 cleared nets lie on M1 to M4; V4 to     Release 1.3 Fix Record,
              nets                                      Pad 0 changes                                 sections 1 and 4

MF-5          all runs on the RTL and in gate           12 of 12 runs and 24 of 24 gate simulations   Release 1.3 Fix Record,
              simulation, the four-state check          pass; ``make metal-xcheck`` passes            section 7
============  ========================================  ============================================  ==============================

The cases of the compact derivative are given below with their fixes. Its
layout runs are named as in the Release 1.4 Derivative Record, and the
project's own checks are those that run on the derivative's final layout.

=====  ====================================================  ========  ==================================================  ==================================
ID     Failing case                                          Severity  Fix                                                 Covered by
=====  ====================================================  ========  ==================================================  ==================================
CD-1   The bump lattice of release 1.3 (columns from x =     high      The derivative's lattice starts its columns at x =  sign-off (ir) on each rail, with
       8.2 um, rows from y = 25 um for ``VDD`` and 50 um               20 um, its ``VDD`` rows at y = 12.5 um and its      the feed points of the
       for ``VSS``) gives the 295.0 by 197.4 um die 24                 ``VSS`` rows at y = 37.5 um, which gives 24 bumps   derivative's lattice
       ``VDD`` bumps but 18 ``VSS`` bumps, since the fourth            on each rail and a column over each macro column.
       ``VSS`` row at y = 200 um is off the die. Its last              The starts are options of the feed point script
       column, at x = 258.2 um, stands in the east channel,            (specification, section 14.6.3).
       so the east outer macro column has no bump above it.

CD-2   The flow of release 1.0 leaves 34 output port nets    medium    Release 1.1's rule becomes a stage of the           the stage's own check, the port
       that also drive cells inside the block. Release 1.1             derivative's flow after the tree's port buffers.    load check on the final DEF, and
       fixed them as an ECO on the routed layout, so a                 Inner loads move ahead of an existing port buffer,  the views check of both modes
       layout made afresh from the flow has them again, and            and every other such port gets a buffer of its own  against the block's own timing,
       the chip's load on such a port loads paths inside               at its pin. The stage stops if any output port net  port by port
       the block (OUT-1).                                              still drives a cell inside the block
                                                                       (specification, section 14.6.6).

CD-3   In release 1.2 the channel cells at the ends of each  medium    The spare stage of release 1.2 runs on the routed   spares check on the final DEF:
       channel are reached by groups on the core's top and             derivative with groups in every channel, at its     whole groups, reach from every
       bottom rows, in the 9.5 um above and below the                  mouths, in its middle rows and in each M6 band      logic cell, tie wires, pin
       stacks. The derivative keeps 2.4 um there, kept out             that crosses it, on fill sites clear of other       clearance and change size
       over the macro columns, and a cell in the middle of             nets' M1 to M3 wires at the pins. Tie wires stay
       an M6 band is more than 30 um from any group outside            inside each group on M1 to M4, routed among held
       it, so the stage of release 1.2 would leave channel             wires, and no placed cell moves (specification,
       cells beyond the 30 um reach.                                   section 14.6.7).

CD-4   The channel middles of the derivative are 206.34 um   medium    The derivative fixes 16 pairs by a setting of its   the grid stage's pair pitch and
       apart. The grid's rule rounds this over the 12.5 um             own, 12.896 um apart, with a pair's middle at the   first pair, and the sign-off's
       strap pitch to 17 pairs at 12.138 um, which puts the            die centre (specification, section 14.6.4).         static drop (ir) at the clock root
       die centre, where the clock root and trunk stand,
       midway between two pairs. The root is then 6.1 um
       from either pair's middle instead of within the
       1.7 um that feeds its rails from both sides.

CD-5   Laid out afresh, the placer puts the 16 revision tie  medium    The revision tie cells leave at the floorplan,      spares check (revision ties) on
       cells where their loads pull them, and the unused               after the outline has counted them, and the spare   the final DEF, pairs side by side
       cell of each pair has none, so the pairs no longer              stage puts them back side by side with the unused   with the read path on the cells of
       stand side by side and a later fix cannot move a bit            pin clear. ``REVISION`` numbers the function, so    0x13, and the register 3 reads of
       in metal alone. Numbered by layout, the derivative              both layouts of release 1.4 read 0x13               the bench in gate simulation of
       would also need a new ``REVISION`` value and an RTL             (specification, sections 7.1 and 14.6.7).           the derivative's final netlist
       change for a function that is the same.
=====  ====================================================  ========  ==================================================  ==================================

The figures of the derivative's cases are given below, from the routed
derivative and its sign-off (runs C10 and C12).

============  ========================================  ============================================  ==============================
Case          Check                                     Result                                        Record
============  ========================================  ============================================  ==============================
CD-1          sign-off (ir) with the derivative's feed  24 bumps on each rail; drop 2.20% on          Release 1.4 Derivative
              points                                    ``VDD`` and 2.50% on ``VSS`` at 100.6 mW,     Record, section 2.3
                                                        after the current-block macros moved 5.13 um
                                                        east (3.51% and 5.46% before)

CD-2          port stage, port load check, views check  2 port nets with their loads moved, 34 ports  Release 1.4 Derivative
                                                        with a buffer of their own; port loads 167    Record, section 3
                                                        of 167; views 766 of 786 ports agree in both
                                                        modes at SS, TT and FF, 2 resets listed, 18
                                                        without an arc

CD-3          spares check                              52 whole groups, 8 and 10 in the channels;    Release 1.4 Derivative
                                                        every logic cell within 28.00 um; all pins    Record, section 3
                                                        45 nm clear on M1 to M3; 0 cells moved

CD-4          grid stage and sign-off (ir)              16 pairs every 12.896 um from x = 3.941 um;   Release 1.4 Derivative
                                                        drop at the clock root 1.95% on ``VDD``,      Record, section 2.3
                                                        1.16% on ``VSS``

CD-5          spares check (revision ties), register 3  8 pairs side by side, read path on the cells  Release 1.4 Derivative
              reads                                     of 0x13; gate simulation of the final         Record, section 3
                                                        netlist 24 of 24
============  ========================================  ============================================  ==============================

The cases of the 1.2 GHz grade are given below with their fixes. Its runs
are named as in the Release 1.5 Speed Grade Record.

=====  ====================================================  ========  ==================================================  ==================================
ID     Failing case                                          Severity  Fix                                                 Covered by
=====  ====================================================  ========  ==================================================  ==================================
FG-1   Release 1.3's core of 65,848 um2 holds 34,274 um2     medium    The grade keeps release 1.3's core by a setting of  counted area check of the
       counted by the outline rule at 52.05%, about 6,264              its own. Its netlist must count no more than        synthesized netlist before the
       um2 of it cells and taps. Each 66 um2 of cells that             release 1.3's, and start at 52.05% or less,         floorplan stage, and the
       the grade adds raises the start by 0.1 point, so                which the patch pays for with the area it removes   floorplan check on the grade
       copied engine inputs and faster adders at 5% more               (specification, section 14.7.4). The floorplan
       cell area start at 52.5%. The outline rule would                check holds the grade to release 1.3's figures.
       then give a larger core, which fails the footprint,
       while release 1.3's core would hold more than 52%.
       The derivative's checks (60%, edge strips, its
       lattice) would also fail a correct grade.

FG-2   CI takes about 15 minutes. The grade adds a           low       The grade's chain runs beside the others as a       the CI run's measured time of
       synthesis at 833 ps, a flow through global                      make of its own on 6 of the 15 cores, every check   each part
       placement with 18 macros, an equivalence proof, an              stays on every landing, and the time of each part
       early sign-off run and a floorplan check on every               is printed (``make ci``).
       landing, in series after the rest.
=====  ====================================================  ========  ==================================================  ==================================

The figures of the grade's cases are given below.

============  ========================================  ============================================  ==============================
Case          Check                                     Result                                        Record
============  ========================================  ============================================  ==============================
FG-1          counted area check, floorplan check       5,784.6 um2 of cells with the flops at their  Release 1.5 Speed Grade
                                                        scan twins, against 6,096.6 um2 for release   Record, section 4
                                                        1.3; 51.61% at the start of placement;
                                                        floorplan check 15 of 15

FG-2          CI                                        836 s for both chains in a clean checkout of  Release 1.5 Speed Grade
                                                        ``bb13195``, against 904 s for release 1.4;   Record, section 6
                                                        the grade's chain 239 s beside the other;
                                                        857 s on ``eaba341``, with the grade's
                                                        chain and its induction proof 761 s
============  ========================================  ============================================  ==============================


.. ============================================================================
.. README.rst
.. Table of the runs of nowra_ime
.. ============================================================================

==========
Run Table
==========

Every run that decided something is listed below, with the record that
describes it. Slack is the worst over the path groups at SS in ``func``
unless the row names another corner. A dash means that the run did not reach
the stage that gives the figure.

====  ====================================  ================  ========  =======  =======  ==============  =====  ==========  ===========================
Run   What                                  Stage reached     WNS       TNS      Hold     Overflow        DRC    Area        Record
====  ====================================  ================  ========  =======  =======  ==============  =====  ==========  ===========================
S6    synthesis, COLUMNS = 8                synthesis         +2 ps     0        -14 ps   -               -      4,687 um2   synthesis, section 4
S7    synthesis, COLUMNS = 10               synthesis         -         -        -        -               -      5,564 um2   synthesis, sections 3, 7
P9    placement, COLUMNS = 10               placement         +52 ps    0        -11 ps   89 edges        -      34,698 um2  placement, section 1
B8    clock tree and routing                routed, GDS       +35 ps    0        +38 ps   139 edges       -      35,243 um2  backend, section 4.3
F1    whole sign-off of the rebuilt         routed, GDS       +41 ps    0        +15 ps   110 edges       0      35,370 um2  signoff_run1
      layout
F2    whole sign-off, commit 04eefb1        routed, GDS       +46 ps    0        +12 ps   110 edges       3,461  35,277 um2  signoff_run3, section 1
F3    whole sign-off, commit 53d3e43        routed, GDS       +47 ps    0        +7 ps    63 edges        0      35,156 um2  signoff_run3, section 2
G1    M8 mesh over the rows                 routed, GDS       +37 ps    0        +5 ps    42 edges        -      -           closure, section 1
G2    bridges into the channels             detailed route    -         -        -        34 edges        6      -           closure, section 1
G3    bridges ending in mesh pieces,        routed, GDS       +31 ps    0        +9 ps    34 edges        -      -           closure, sections 1 to 3
      write drivers in the channels
G4    SRAM grid halo 0.9 um                 routed, GDS       +32 ps    0        +5 ps    60 edges        -      -           closure, section 1
G5    branch buffers in a strap pair,       routed, GDS       +44 ps    0        +8 ps    38 edges        -      -           closure, sections 1, 2
      a write buffer for each macro row
O1    current block pins at every fourth    routed, GDS       +36 ps    0        +12 ps   63 edges        -      -           closure, section 2
      M6 track
G6    whole sign-off, commit 6fec23d        routed, GDS       +44 ps    0        +8 ps    38 edges        0      35,001 um2  closure, section 5
R1    release 1.0, commit b00f218,          routed, GDS       +44 ps    0        +8 ps    38 edges        0      35,001 um2  release
      make signoff, then the record and
      the release bars (R2, R3)
E1    release 1.1 ECO in the working        routed, GDS       +42 ps    0        +8 ps    11 edges        0      35,028 um2  eco
      build, checks by group and the
      first record of nowra_ime-bias
E2    release 1.1, make signoff of both     routed, GDS       +42 ps    0        +8 ps    11 edges        0      35,028 um2  release, section 4; eco
      layouts from a clean checkout, then
      the record and the release bars
      (E3, E4)
V1    release 1.2, spares on pin-clean      routed, GDS       +42 ps    0        +8 ps    -               0      -           spares, section 2
      fill sites, detailed route of the
      whole database
V2    release 1.2, new nets routed among    routed, GDS       +31 ps    0        +12 ps   -               2      -           spares, section 2
      the held wires of every other net
V3    release 1.2, 45 nm of clearance at    routed, GDS       +31 ps    0        +12 ps   16 edges        0      -           spares, sections 2 to 4
      the pins and the scan flop's M2
      obstructions
V4    tie nets alone on M1 and M2           detailed route    -         -        -        -               103    -           spares, section 2
V5    release 1.2, make signoff of the      routed, GDS       +42 ps    0        +8 ps    16 edges        0      35,116 um2  release, section 5; spares
      three layouts from a clean
      checkout of b675bb5
V6    record of nowra_ime-spares on the     routed, GDS       +42 ps    0        +8 ps    16 edges        0      35,116 um2  release, section 5
      build of run V5
V7    release 1.2, commit 433b264, make     routed, GDS       +42 ps    0        +8 ps    16 edges        0      35,116 um2  release, section 5; spares
      signoff of the three layouts from a
      clean checkout, then the release
      bars (V8)
W1    release 1.3, spare connections        routed, GDS       +42 ps    0        +8 ps    -               0      35,116 um2  metal, sections 1 to 7
      on release 1.2, route held to M1
      to M4, whole sign-off
W2    record of nowra_ime-metal on the      routed, GDS       +42 ps    0        +8 ps    -               0      35,116 um2  metal; release, section 6
      build of run W1
W3    make signoff of the four layouts      routed, GDS       +42 ps    0        +8 ps    -               0      35,116 um2  release, section 6
      from a clean checkout of 4afe660;
      release 1.3 without its
      synthesized netlist
W4    release bars of nowra_ime-metal       routed, GDS       +42 ps    0        +8 ps    -               0      35,116 um2  release, section 6
      on the build of run W1
W5    release 1.3, commit 435ca04, make     routed, GDS       +42 ps    0        +8 ps    -               0      35,116 um2  release, section 6; metal
      signoff of the four layouts from a
      clean checkout
C1    compact derivative, first             global route      +33 ps    0        +12 ps   108 edges       -      -           compact, section 2.1
      floorplan, 16 M9 pairs
C2    west branch points on a centre        global route      +22 ps    0        +12 ps   68 edges        -      -           compact, section 2.1
      strap pair
C3    routability-driven global placement   global route      +20 ps    0        +12 ps   135 edges       -      -           compact, section 2.2
C4    window macro pin faces at 50%         global route      +25 ps    0        +12 ps   77 edges        -      -           compact, section 2.2
      density
C5    C2 routed; drop 3.51% / 5.46%         routed            +45 ps    0        +12 ps   68 edges        0      -           compact, section 2.3
C6    18 M9 pairs; drop 11.3% / 27.7%       routed            +31 ps    0        +12 ps   90 edges        0      -           compact, section 2.3
C7    C6 with the channel bridges           routed            +31 ps    0        +12 ps   90 edges        0      -           compact, section 2.3
      mended; drop 5.15% / 27.7%
C8    16 pairs, current-block macros        routed            +42 ps    0        +10 ps   70 edges        0      -           compact, section 2.3
      5.13 um east; drop 2.20% / 2.50%
C9    C8 with the stacks 1.2 um from two    routed            +39 ps    0        +6 ps    42 edges        0      -           compact, section 2.4
      pin edges removed; drop VSS 3.10%
C10   C8 rebuilt, the routed derivative     routed            +38 ps    0        +13 ps   70 edges        0      -           compact, section 2
C11   spare stage as first written          spares            +38 ps    0        +13 ps   -               0      -           compact, section 3
C12   spare stage with pins cleared of      routed, GDS       +42 ps    0        +10 ps   70 edges        0      35,124 um2  compact, section 3;
      M3; whole sign-off                                                                                                     release, section 7
C13   record of nowra_ime-compact on the    routed, GDS       +42 ps    0        +10 ps   -               0      35,124 um2  release, section 7
      build of run C12
C14   release bars of nowra_ime-compact     routed, GDS       +42 ps    0        +10 ps   -               0      35,124 um2  release, section 7
      on the build of run C12
X1    clean make signoff, commit 084f8a0    -                 -         -        -        -               -      -           release, section 7
X2    clean make signoff, commit 1153a40    routed (1.0)      -         -        -        -               -      -           release, section 7
X3    clean make signoff, commit ae357f6    routed (1.0 to    -         -        -        -               -      -           release, section 7
                                            1.3)
X4    release 1.4, commit 7e67adf, make     routed, GDS       +42 ps    0        +10 ps   70 edges        0      35,124 um2  release, section 7; compact
      signoff of the five layouts from a
      clean checkout; figures of the
      derivative
H1    release 1.3 layout timed at 833 ps    routed (1.3)      -79 ps    -9638    +12 ps   -               -      -           fast, section 2
H2    release 1.3 RTL synthesized at 833    synthesis         -         -        -        -               -      -           fast, section 2
      ps, four ways
H3    unpatched netlist, release 1.3's      routed            +18 ps    0        +10 ps   46 edges        0      -           fast, section 3.1
      core; drop 3.19% / 4.16%
H4    extra straps 2 um from the pin        routed            +18 ps    0        +13 ps   111 edges       58     -           fast, section 3.1
      edges; drop 3.12% / 1.88%
H5    extra straps about 5 um from them     global route      +21 ps    0        +12 ps   91 edges        -      -           fast, section 3.1
H6    SRAM clock buffers on their pairs;    routed            +45 ps    0        +13 ps   76 edges        0      -           fast, section 3.1
      drop 3.34% / 3.69%
H7    first patched netlist; drop 2.80%     routed            +17 ps    0        +12 ps   87 edges        58     -           fast, section 3.1
      / 2.40%
H8    keep-out at the current-block gap     global route      +5 ps     0        +12 ps   132 edges       -      -           fast, section 3.1
H9    channel straps under the bumps;       routed            +39 ps    0        +7 ps    106 edges       0      -           fast, section 3.1
      drop 2.24% / 2.57%
H10   fill phase register taken out         route             +18 ps    0        +14 ps   91 edges        5      -           fast, section 3.2
H11   markers left to the finish stage      finish            +18 ps    0        +14 ps   91 edges        1      -           fast, section 3.2
H12   marked cells moved up to 12 rows      finish            +18 ps    0        +14 ps   91 edges        1      -           fast, section 3.2
H13   six reroute rounds, channel spare     routed, GDS       +17 ps    0        +13 ps   91 edges        2      34,766 um2  fast, section 5
      groups clear of M1 to M3; whole
      sign-off: two V0 faults
H14   V0 faults' nets routed again by the   routed, GDS       +17 ps    0        +13 ps   91 edges        0      34,766 um2  fast, section 5;
      routed grade's finish; record of                                                                                       release, section 8
      nowra_ime-fast
H15   release bars of nowra_ime-fast on     routed, GDS       +17 ps    0        +13 ps   -               0      34,766 um2  release, section 8
      the build of run H14
X5    release 1.5, commit 2fb0c7d, make     routed, GDS       +17 ps    0        +13 ps   91 edges        0      34,766 um2  release, section 8
      signoff of the six layouts from a
      clean checkout; figures of the grade
N1    release 1.6 on release 1.3's          routed, GDS       +67 ps    0        +12 ps   21 edges        -      -           status, section 4.1
      outline
N2    trunk aimed 26 ps above the port      routed, GDS       +29 ps    0        +11 ps   24 edges        -      -           status, sections 4.1, 4.2
      registers' nominal
N3    compact derivative, release 1.6       route             -         -        -        114 edges       1      -           status, section 4.3
N4    N3 with six reroute rounds            spares            -         -        -        114 edges       -      -           status, section 4.3
N5    grid spare groups searched to 24 um   spares            -         -        -        114 edges       -      -           status, section 4.3
N6    1.2 GHz grade, release 1.6 RTL        routed, GDS       +36 ps    0        +11 ps   99 edges        -      -           status, section 3
N7    N6 after the settings of N2           routed, GDS       +36 ps    0        +11 ps   99 edges        -      -           status, section 4
N8    port buffers held from the repairs;   routed, GDS       +63 ps    0        +2 ps    21 edges        1      -           status, sections 4.2, 6
      whole sign-off: one V0 fault
N9    compact with the held port buffers    spares            +61 ps    0        +12 ps   102 edges       -      -           status, section 4.3
N10   spare pins 90 nm from cells' pins     routed, GDS       +61 ps    0        +13 ps   102 edges       0      -           status, section 4.3
N11   grade with the held port buffers;     routed, GDS       +28 ps    0        +12 ps   122 edges       2      -           status, section 6
      sign-off DRC: two V0 faults
N12   N8 with the V0 fault's net routed     routed, GDS       +63 ps    0        +1 ps    21 edges        0      -           status, section 6
      again by the finish stage
N13   N11 with the V0 faults' nets routed   routed, GDS       +31 ps    0        +12 ps   122 edges       0      -           status, section 6
      again by the finish stage
X6    release 1.6, commit d6d435e, make     routed, GDS       +63 ps    0        +1 ps    21 edges        0      -           status, section 6;
      signoff of the three layouts from a                                                                                    release, section 9
      clean checkout with the record;
      figures of the layout on release
      1.3's outline
X7    sign-off of the derivative on the     routed, GDS       +70 ps    0        +8 ps    102 edges       0      -           status, section 6
      build of run X6, corrected
      configuration, with the record
X8    aligner proof on the build of run X6  -                 -         -        -        -               -      -           status, section 6
====  ====================================  ================  ========  =======  =======  ==============  =====  ==========  ===========================

Overflow is counted by global routing with the flow's 25% capacity reduction
on M2 to M7, before detailed routing. In runs G1 to G5 and O1 slack and hold
are the flow's own figures at SS and FF after routing, except in runs G3 and
G5, which give the sign-off's slack check. DRC in run G2 counts the router's
markers. In runs E1 and E2 overflow is that of a whole global route of the
ECO's placement (``make eco-congestion``); the ECO itself is routed
incrementally. In runs W1 to W5 DRC counts the sign-off's deck and the router's markers of
the scratch route, both 0. In runs C1 to C4, C6, C7, C9, C10 and C11 slack
and hold are the flow's own figures at SS and FF, and in runs C5, C8, C12 to
X4 and X5 the sign-off's; overflow is the count before detailed routing, and
DRC the router's markers after the route stage's reroute. Release 1.3 keeps the placement of release 1.2,
and its overflow was not counted again. In runs V2 and V3 slack and hold are the finish stage's own
figures at SS and FF, and in run V1 the sign-off's slack check. DRC in runs
V2 and V4 counts the router's markers in the scratch route, and in run V3
overflow is that of ``make spares-congestion``. The area of the placement and routing rows counts macros and
standard cells. In run F1 the sign-off's slack is the worst over every mode
and corner, and DRC counts the markers of rules that stock blocks do not
break.

In runs N1, N2, N6 to N8, N12, N13, X6 and X7 slack and hold are the
sign-off's, worst over every mode and corner, and in the other N runs the
flow's own figures after the finish stage. Overflow is the count before detailed routing. DRC
counts the sign-off deck's faults in runs N8, N10 to N13, X6 and X7 and the
router's markers in run N3.

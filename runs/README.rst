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

====  ===================================  ================  ========  =======  =======  ==============  =====  ==========  ===========================
Run   What                                 Stage reached     WNS       TNS      Hold     Overflow        DRC    Area        Record
====  ===================================  ================  ========  =======  =======  ==============  =====  ==========  ===========================
S6    synthesis, COLUMNS = 8               synthesis         +2 ps     0        -14 ps   -               -      4,687 um2   synthesis, section 4
S7    synthesis, COLUMNS = 10              synthesis         -         -        -        -               -      5,564 um2   synthesis, sections 3, 7
P9    placement, COLUMNS = 10              placement         +52 ps    0        -11 ps   89 edges        -      34,698 um2  placement, section 1
B8    clock tree and routing               routed, GDS       +35 ps    0        +38 ps   139 edges       -      35,243 um2  backend, section 4.3
F1    whole sign-off of the rebuilt        routed, GDS       +41 ps    0        +15 ps   110 edges       0      35,370 um2  signoff_run1
      layout
F2    whole sign-off, commit 04eefb1       routed, GDS       +46 ps    0        +12 ps   110 edges       3,461  35,277 um2  signoff_run3, section 1
F3    whole sign-off, commit 53d3e43       routed, GDS       +47 ps    0        +7 ps    63 edges        0      35,156 um2  signoff_run3, section 2
====  ===================================  ================  ========  =======  =======  ==============  =====  ==========  ===========================

Overflow is counted by global routing with the flow's 25% capacity reduction
on M2 to M7. The area of the placement and routing rows counts macros and
standard cells. In run F1 the sign-off's slack is the worst over every mode
and corner, and DRC counts the markers of rules that stock blocks do not
break.

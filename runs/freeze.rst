.. ==========================================================================
.. freeze.rst : RTL freeze of Joigny-TE
.. ==========================================================================

====================
Joigny-TE RTL freeze
====================

1 Frozen RTL
============

The RTL is frozen at commit ``ef6542f``, the last commit that changed
``rtl/``. It holds the byte queue admission against the bytes released at
the same edge and the flush target of the request edge, whose reasons are
two failing bench seeds (align 19 and random 11). A later RTL change needs a
reason from a report, a review finding or a failing test, and is listed
here with it. The changes after the freeze are listed below.

=======  =====================  ================================================  ==========================================
Commit   Module                 Change                                            Reason
=======  =====================  ================================================  ==========================================
ffa2401  ``te_sync_sched``      the periodic sync is on or off by the registered  bench run random, seed 9: SYNC without a
                                period, which the byte gap belongs to, not by     cause after 849 bytes, when SYNC_PERIOD
                                the period of the current cycle                   returns from 0 to 1024 at an AHB reset and
                                                                                  the stale gap of the off period reads as
                                                                                  due for one cycle
=======  =====================  ================================================  ==========================================

Seed 9 of the random run joins the bench's runs as the regression of this
change. Synthesis of the changed RTL gives 73,913 cells (73,897 in the
sign-off count, which leaves out the 16 macros) and 10,179 um2
against 73,858 cells and 10,165 um2, and the outline below still holds the
need that follows from it (26,787 um2). Layout run r8 of the changed RTL
routed at 61.7% over the L.

2 Outline at 62% utilization
============================

The routed block of run s6 holds 12,080 um2 of standard cells and
4,494 um2 of SRAM macros, 16,574 um2 in all, so 62% utilization over the L
needs a core of at least 26,732 um2. The floorplan script derives the
outline from the synthesized cell area of 10,165 um2 and the measured growth
of 1.19, which asks for 26,759 um2, and takes the smallest die on the
outline step whose L-shaped core holds that need.

The steps follow from what the rows and sites need, as listed below. Pins
are placed on the nearest routing track by the pin script and the power
straps are offset from the core origin, so neither needs a step of the
outline.

=================  ========  ==============================================
Edge               Step      Reason
=================  ========  ==============================================
Die width          0.54 um   one row of 0.27 um in height at 2:1, so the core
                             inside the 1.08 um margin holds whole rows and
                             whole sites of 0.054 um
Notch west edge    0.054 um  one site, where the rows end
Notch south edge   0.27 um   one row, where the rows are cut
=================  ========  ==============================================

The s6 outline moved by 4.32 um, with notch edges on 0.432 um and 2.16 um,
so that die and notch edges also fell on the M4 track pitch, which nothing
needs. Its notch was rounded to the nearest step and came out at 0.443 H.

The notch edges now round outward, into the block: the notch starts at
x = floor(0.60 W / 0.054 um) x 0.054 um and y = floor(0.55 H / 0.27 um) x
0.27 um, so it is never under 0.40 W by 0.45 H. The outline that results is
listed below.

=================================  ==================  =========================================
Quantity                           Value               Note
=================================  ==================  =========================================
Die width x height                 259.74 x 129.87 um  2:1
Bounding-box die area              33,732 um2          goal at most 33,750 um2
Notch                              103.90 x 58.59 um   northeast corner, x from 155.844 um and
                                                       y from 71.28 um, 0.400 W x 0.451 H
L-shaped core                      26,808 um2          1.08 um core margin
One step smaller                   259.20 x 129.60 um  L-shaped core 26,711 um2, under 26,732 um2
Placed utilization over the L      60.3%               run r7
Routed utilization over the L      61.9%               run r7, 12,100 um2 of cells
=================================  ==================  =========================================

The macro plan, the ATB channel beside the notch, the pin sides and the
grid moved with the outline. The floorplan check holds the notch to at
least 0.40 W by 0.45 H and the die to the smallest step above the need; on
the s6 outline it fails both (notch 0.443 H, and a core of 27,611 um2 where
one step smaller already holds 27,483 um2).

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
here with it.

2 Outline at 62% utilization
============================

The routed block of run s6 holds 12,080 um2 of standard cells and
4,494 um2 of SRAM macros, 16,574 um2 in all, so 62% utilization over the L
needs a core of at least 26,732 um2. The floorplan script derives the
outline from the synthesized area and the measured growth of 1.19, and
rounds it up to the outline step of 4.32 um. The resulting outline is
listed below.

=================================  ==================  =========================================
Quantity                           Value               Note
=================================  ==================  =========================================
Die width x height                 263.52 x 131.76 um  2:1
Bounding-box die area              34,721 um2
Notch                              105.41 x 58.32 um   northeast corner, x from 158.11 um and
                                                       y from 73.44 um, 0.40 W x 0.443 H
L-shaped core                      27,725 um2          1.08 um core margin
Routed utilization over the L      59.8%               run s6
=================================  ==================  =========================================

The next smaller step of the outline gives a core below 26,732 um2, so the
block stays 2.2 points under the 62% target.

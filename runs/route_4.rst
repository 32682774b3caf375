.. ==========================================================================
.. route_4.rst : Layout run r7 at the frozen outline
.. ==========================================================================

==============================================
Route 4: the frozen outline at 62% utilization
==============================================

1 What ran
==========

Run r7 built the layout of commit ``cda3ce4`` at eight threads in
``build/r7``, from the synthesized netlist of the RTL freeze (the same
netlist as s6, copied with its content stamp) through the final views.
Placement to the final views took 11 minutes. Sign-off run r7 then judged
that layout with every check but the function group (lock, logic, layout,
decks, timing and goals), in 46 minutes at eight cores, and renewed the
layout and timing figures of ``runs/signoff.csv``. The bench, coverage,
mutants and gate-level simulation were left out because the bench was being
changed at the time; the closing run takes them in.

2 Finding and fix
=================

The s6 die (263.52 x 131.76 um, 34,721 um2) lay 2.2 points under the 62%
utilization target, because the outline moved in steps of 4.32 um, and its
notch was rounded to the nearest step, 0.443 H, so it overlapped the debug
block by about 1 um. The floorplan check held the notch only to within 0.02
of its share and did not look at the outline step.

The outline now moves by one row of height (0.54 um of width at 2:1) and
the notch edges by one site and one row, rounded outward. The RTL freeze
record gives the derivation. The floorplan check now fails an outline that
is not the smallest step above the 62% need or a notch under 0.40 W by
0.45 H, and runs on the routed database as well as the placed one. On the
s6 outline it fails, as below.

.. code-block:: text

   Checking build/joigny_te/3_place.odb (263.52 x 131.76 um)
   FAIL: notch is 0.400 W by 0.443 H, expected at least 0.40 W by 0.45 H
   FAIL: L-shaped core of the outline 27611.0 um2, one step smaller 27483.4 um2, needed 26732.3 um2
   FLOORPLAN CHECK FAILED: 2

On r7 it passes on both databases.

.. code-block:: text

   Checking build/r7/joigny_te/6_final.odb (259.74 x 129.87 um)
   ok:   notch 0.400 W by 0.451 H, obstructed on 10 layers
   ok:   L-shaped core of the outline 26808.3 um2, one step smaller 26710.6 um2, needed 26732.3 um2
   ok:   utilization over the L 61.9 % (cells 12100.0 um2, macros 4494.3 um2, L 26808.3 um2)
   FLOORPLAN CHECK PASSED

3 Violations by class
=====================

The smaller outline left nothing to burn down. Placement read a core_clk
setup slack of -18.9 ps at SS (goal -31 ps, from
``u_shadow.config_q[1769]`` to a comparator hit register), which the
repair after the clock trees closed to +22.1 ps. Global routing ended with
no overflow (the tightest spot, beside bank 0, at 123% of what detailed
routing can fill), and detailed routing with no violation and no antenna
violation. The sign-off run found no failing item in setup, hold, slew and
load, routing, DRC on its sampled windows, static drop or crossings. The
ECO stage therefore changed nothing.

The grid step reported 88 vias between M4 and M5 that it could not insert
(PDN-0110) at x = 68.85 um, where an M5 strap meets the east edge of the
bank 0 and bank 4 high macros. Those macros reach the grid through the
other straps over them, and the grid and macros checks pass.

4 Figures
=========

The figures of the two layouts are compared below. Flow figures come from
the final stage, sign-off figures from the run named.

==================================  ==================  ==================
Figure                              s6 (e11e417)        r7 (cda3ce4)
==================================  ==================  ==================
Die                                 263.52 x 131.76 um  259.74 x 129.87 um
Die area (sign-off)                 34,721 um2          33,732 um2
Notch                               0.400 W x 0.443 H   0.400 W x 0.451 H
Routed utilization over the L       59.8%               61.9%
Placed setup, core_clk, SS          +0.2 ps             -18.9 ps
Final setup, SS (flow)              +21.0 ps            +20.1 ps
Final hold, FF (flow)               +13.1 ps            +12.8 ps
Setup slack (sign-off)              +25.4 ps            +25.6 ps
Hold slack (sign-off)               +12.3 ps            +12.6 ps
Global route overflow               0                   0
Router violations                   0                   0
Wire length (sign-off)              867,544 um          891,018 um
Power on the workload               86.5 mW             87.0 mW
Static drop                         0.47%               0.53%
DRC windows checked                 76 of 378           68 of 338
Latest core_clk sink (own)          268.7 ps            259.2 ps
Skew core / enc / atb / hclk (own)  19.0/11.1/9.1/9.5   16.4/13.0/12.5/7.5
Crossing and SRAM skew (own)        12.3 ps             17.5 ps
SLVT share (own)                    10.2%               5.7%
==================================  ==================  ==================

5 Not run here
==============

The function group (design, bench, coverage, mutants, gate-level
simulation), rebuilt, levels and faults were not run on r7, and the goals
check failed only for the three bench figures that the function group
measures. The four-state run was not repeated on r7. DRC covered 68 of 338
windows in this draw.

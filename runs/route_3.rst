.. ==========================================================================
.. route_3.rst : Layout trials r3 to r6 before RTL freeze
.. ==========================================================================

=====================================================
Route 3: scan trees, grid vias, slew and the outline
=====================================================

1 What ran
==========

Four layouts were built from a clean build folder with the flow of commit
``9872d87`` and the changes below, each from synthesis to the final views.
Trial r3 ran at eight threads in ``build/joigny_te``, r4 and r5 at four and
six threads in ``build/r4`` and ``build/r5``, and r6 at six threads in
``build/r6``. Each full chain took 11 to 16 minutes. Sign-off run s5-a
judged the layout of r3 (drc, routing, electrical, slack, clocks), and s5-b
judged r5 (every layout, timing and logic check, without the bench,
coverage and mutants).

2 Findings and fixes
====================

2.1 Scan chains across clock trees
----------------------------------

The stitching script walked every clock pin back through the clock gates to
the ``core_clk`` port, so the enc_clk and atb_clk flip-flops were spread over
chains 0 to 6 with the core_clk ones. The plan keeps each chain on one tree.
A clock gate that defines a generated clock now roots a tree of its own, and
the chains are shared by tree in the order core_clk, enc_clk, atb_clk. The
floorplan check and the scan shift bench follow the same rule.

.. code-block:: text

   r3   Chain 0 to 6: 1397 or 1398 flip-flops on core_clk (three trees mixed)
   r4   Chains 0 to 4: 1802 to 1803 on core_clk, chain 5: 337 on enc_clk,
        chain 6: 437 on atb_clk, chain 7: 2139 on hclk; every chain shifted

2.2 Grid vias between M6 and M8
-------------------------------

The first run had M6 and M8 straps of one net lying over each other and a
via array along the whole overlap. s5-a showed what that leaves in the GDS:

.. code-block:: text

   via6_7_261360_288_4_811_322_78  CUTSIZE 288 32  CUTSPACING 34 46  ROWCOL 4 811
   V6.S.1-2-3   11,288 markers in 39 of 76 windows (cuts 34 nm apart, 45 needed)
   M7.W.2          165 markers (M7 bars 261 um long, 0.64 um allowed)

M7 now carries narrow straps (0.544 um, 10.8 um pitch) across the core. M6
meets M7, and M7 meets M8, only where they cross, with a cut pitch of
0.08 um in both directions on V6 (48 nm spacing). The M6 to M9 via stacks
are gone.

2.3 Slew at weak hold cells
---------------------------

s5-a failed the slew limit on 20 pins in every mode:

.. code-block:: text

   fail slew/func/SS: 20 pins over; worst rebuffer11/A 0.4203 ns (at most 0.32)

``rebuffer149``, an ``HB1xp67`` delay cell, drove ten buffers of the
``scan_en`` tree. The hold cells were free for every repair, and setup and
slew repair took them as the smallest buffers: r5 still had 218 of them
driving more than three loads. The hold cells now serve hold repair alone,
and slew and load are repaired once more after each hold repair.

2.4 M4 spacing at the register file edges
-----------------------------------------

s5-a found 245 M4 markers (metal spacing, end of line and corner spacing)
between VDD and signal wires, all within 50 nm of a register file edge, most
at x = 80.52 um (the pin edge of bank 1) and x = 148.34 um (the far edge of
bank 3). The flow routes with a copy of the macro LEF whose supply pins stop
72 nm short of the signal pins (route 1), and sign-off read the kit's LEF.
Sign-off now reads the same copy, named in the configuration.

2.5 Outline
-----------

The floorplan derived the outline with a growth of 1.25 from synthesized to
routed cells. r5 measured 1.19 (12,035 um2 routed against 10,165 um2
synthesized), so the derivation now uses 1.19. The die shrank from
267.84 x 133.92 um to 263.52 x 131.76 um.

2.6 Crossings of the ATB reset
------------------------------

s5-b listed 46 crossings from ``atb_rst_n``, which the SDC bounds by a
maximum delay into the phase counter's synchronizer, to the atb_clk
registers of the ATB master and the FIFO read side. Gated clocks count as
their master, so the check takes them as core_clk registers reached by an
asynchronous input. They are synchronous resets of atb_clk within the ATB
input budget, and the configuration lists them with that reason.

3 Results
=========

The figures of the four trials are listed below. Setup and hold are the
flow's own figures after the ECO stage, extracted, at SS and FF.

=========================================  ==========  ==========  ==========  ==========
Figure                                     r3          r4          r5          r6
=========================================  ==========  ==========  ==========  ==========
Die (um)                                   263.52 x    263.52 x    267.84 x    263.52 x
                                           131.76      131.76      133.92      131.76
Placed setup WNS, core_clk (ps)            -41.0       -5.5        -0.7        +0.2
Global route overflow at the end           0           0           0           0
Router violations                          0           0           0           0
Setup WNS at SS, final (ps)                +23.3       +26.5       +24.1       +7.6
Hold WNS at FF, final (ps)                 +12.5       +12.9       +13.0       +13.0
Routed utilization over the L              59.7%       59.9%       57.9%       59.8%
=========================================  ==========  ==========  ==========  ==========

4 Not checked
=============

The bench, coverage and mutants were not part of s5-a and s5-b. s5-a was
stopped during drc, after the routing, electrical and slack results that it
was run for.

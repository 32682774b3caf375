.. ==========================================================================
.. route_2.rst : Gated divided clocks and the corrected register file LEF
.. ==========================================================================

==================================================
Route 2: gated divided clocks, corrected SRAM LEF
==================================================

1 What ran
==========

The chain from floorplan to the final views on a trial copy (build/f3),
eight threads, with the RTL that makes enc_clk and atb_clk at two clock
gates on core_clk and with the run-time copy of the register file LEF of
route 1. The clock script no longer builds branches by hand. It places the
two divided-clock gates at the inner corner of the notch and each bank gate
in its pin channel, level with the clock pins of its macros, fixes them
there and leaves the balance to the tree builder.

2 Results
=========

The tree builder hangs the two gates about 230 ps ahead of the last core
register, so the gated trees end with the core tree:

.. code-block:: text

   Mean latency at the slow corner
     core_clk    264.2 ps
     enc_clk     263.4 ps
     atb_clk     263.1 ps
     hclk        222.5 ps

Global routing ended without overflow, and detailed routing without a
violation. The figures before and after the changes of route 1 are listed
below.

=========================================  ==============  ==============
Figure                                     Route 1         Route 2
=========================================  ==============  ==============
Setup WNS at SS after the tree (ps)        -167.8          +7.2
Hold WNS at FF after the tree (ps)         +14.2           +15.0
Router violations                          3009            0
Setup WNS at SS, extracted (ps)            not extracted   +16.5
Hold WNS at FF, extracted (ps)             not extracted   +13.2
Crossing skew, clock report (ps)           not run         27.8
=========================================  ==============  ==============

3 Remarks
=========

The worst setup path after routing runs from ``rt_isa`` into the C1
registers, a port path that meets its 280 ps budget by 16.5 ps. The worst
crossing skew lies between ``u_clkgen.clk_phase_q[1]`` (251.7 ps) and the
``rclk`` pin of bank 2 (279.4 ps).

The hold repair after the tree added 2382 buffers for a 15 ps margin at
FF, about 1% of the cell area. Most endpoints missed the margin by a few
ps only.

4 Not checked
=============

Sign-off slack and the test modes were not run on this trial.

.. ==========================================================================
.. route_1.rst : First clock tree and route of the placed block
.. ==========================================================================

==============================================
Route 1: divider registers and the SRAM pins
==============================================

What ran
========

``flow/joigny_te/clock.tcl`` and ``route.tcl`` on a trial copy of the placed
block (build/f3), eight threads. The RTL of that day took enc_clk and
atb_clk from divider registers through the clock muxes. The clock script
moved the registers, their output inverters and the muxes to the inner
corner of the notch, gave them a branch of their own from the core_clk port
and delayed the core tree until the divided trees caught up.

Results
=======

The trees balanced, with a mean latency at SS of 359 ps on core_clk, 346 ps
on enc_clk and 357 ps on atb_clk. Two endpoints failed setup by up to
168 ps, and detailed routing did not close:

.. code-block:: text

   core_clk     -167.8  clk_align -> u_clkgen.enc_clock_q$_DFF_P_/D
   core_clk     -164.5  clk_align -> u_clkgen.atb_clock_q$_DFF_P_/D

   Violations left: 1253 Metal Spacing on M4, 426 Lef58SpacingEndOfLine on M4,
   414 Lef58EolKeepOut on M4, 312 Short on M4, 213 Corner Spacing on M4, ...
   [ERROR RCX-0577] 325 faults of the layout; no parasitics are kept.

Diagnosis
=========

The divider registers must see the core_clk edge about 300 ps before the
core registers, so that the divided sinks arrive with them. Their D inputs
depend on ``clk_align`` and ``core_rst_n`` at the same edge, and those ports
have 280 ps counted from the mean arrival at the core registers. No
placement leaves time for that logic. The RTL has since taken the divided
clocks from clock gates on core_clk, with registered enables, which removes
both the early registers and the port paths into them.

Of the 3009 router violations, 2600 lie on M4 at the east or west edge of
the register file macros. The kit's ``fakeregfile_128x64`` LEF runs each M4
supply pin from x = 0.048 um, 24 nm from the signal pins at x = 0 to
0.024 um. M4 wider than 25 nm needs 72 nm to any metal, so 131 of the 210
signal pins of each macro break the rule as soon as a wire reaches them.
The kit's 64x64 register file keeps its supply pins 72 nm away.

Fix
===

The flow now reads a run-time copy of the LEF (``build/joigny_te/kit/``)
in which the supply pins run from 0.096 um to 8.264 um, as in the 64x64
file. Size, signal pins and obstructions are unchanged. The clock script
follows the new RTL (route 2).

=====================================  ==============  ==============
Figure                                 Route 1         Route 2
=====================================  ==============  ==============
Router violations                      3009            0
Setup WNS at SS after routing (ps)     not extracted   +16.5
=====================================  ==============  ==============

Not checked
===========

Timing after routing, because extraction refused the shorted layout.

.. ==========================================================================
.. synthesis.rst : First full-size synthesis of Joigny-TE
.. ==========================================================================

================================
Joigny-TE first synthesis
================================

1 Run
=====

The block was synthesized at full size from the RTL of commit ``52dc837``,
in which the RTL was committed and the constraints and the synthesis script
were not yet. The libraries are the SS corner of the kit (LVT with flip-flops,
SLVT logic, and the typical-only SRAM view), and the constraints are those of
the functional mode. ``make synth`` runs it in about 15 s on four threads.

2 Size
======

``ADDR_COMPARATORS`` was set from 4 to 16 on a copy of ``te_pkg`` outside the
repository. The instance counts are given below. The area includes the
sixteen SRAM macros, 4,403 um2 in all.

================  ==========  ==========  ===============  ==========
ADDR_COMPARATORS  Instances   Registers   Cell area (um2)  SLVT share
================  ==========  ==========  ===============  ==========
4                 39,188      8,707       10,223           4.8%
8                 51,598      9,783       11,708           8.1%
12                62,668      10,859      13,128           4.8%
16                73,961      11,935      14,566           5.1%
================  ==========  ==========  ===============  ==========

Each comparator adds about 2,900 instances. The count nearest the planned
85,000 instances (the plan, section 1) is that of 16 comparators, 11,000
below it, so ``ADDR_COMPARATORS`` stays at 16. Four comparators take 47% off
the count, where the requirements expected about a third. At 16 the logic
alone takes 10,163 um2 against the 11,000 um2 of the specification, section
13.1, and SLVT stays far below the 25% limit.

The netlist maps every register to ``DFFHQNx1``, which has only an inverted
output, so most of its 13,300 inverters restore the true polarity of a
register.

3 Timing
========

The worst setup path of each clock at SS is given below, timed on the
synthesized netlist in func mode with ideal clocks and pin loads only. The
SRAM figures rest on its typical view with a 10% derate and are estimates.

=========================  ============  ==============================================
Group                      Setup slack   Worst path
=========================  ============  ==============================================
core_clk                   +34 ps        ``u_sync_sched.gap[12]`` to
                                         ``u_byte_queue.s10_end_col[5]``
enc_clk                    +64 ps        ``u_packer.half_count[0]`` to SRAM ``wmask_in``
atb_clk                    +465 ps       ``u_shadow.config_q`` to ``u_fifo.timeout_limit``
hclk                       +1,418 ps     ``ahb_rdata[4]`` output
hclk crossings (bound)     +496 ps       hclk registers to ``u_shadow.config_q``
=========================  ============  ==============================================

The synthesis estimate with wires and port buffers gives +22 ps on the worst
register-to-register path of the family. The two worst paths are shown in
part below.

::

    Startpoint: u_sync_sched.gap[12]$_DFF_P_ (clocked by core_clk)
    Endpoint: u_byte_queue.s10_end_col[5]$_DFF_P_ (clocked by core_clk)
        20   35.3  279.8 v _135364_/Y (OR2x6_ASAP7_75t_SL)
        27   73.8  353.5 ^ _135365_/Y (INVx2_ASAP7_75t_L)
         1   23.8  564.9 v _136903_/Y (XOR2x1_ASAP7_75t_SL)
                  599.2   data required time
                   34.3   slack (MET)

    Startpoint: u_packer.half_count[0]$_DFF_P_ (clocked by enc_clk)
    Endpoint: u_fifo.g_bank[2].u_low.u_macro (clocked by enc_clk)
         8  256.7 1098.2 ^ _135916_/Y (AO332x1_ASAP7_75t_L)
                 1162.5   data required time
                   64.3   slack (MET)

The core_clk path passes 19 cells, mostly SLVT, from the sync scheduler's
byte gap into the queue's end column. That is nearly twice the ten levels of
the stage budget and will not survive the wires of the layout. The enc_clk
path ends in an unbuffered net to eight SRAM mask pins, which the layout
buffers.

Hold is not judged here. With ideal clocks the input ports miss hold by
14 ps at their first registers, because their minimum input delay is 0, and
the layout repairs that after the clock tree is built.

4 Clock estimate
================

The synthesis estimate first took the clock tree depth off every output
budget and added clock gate latency to the divided clocks, although the port
budgets count from the mean arrival at the port registers and the layout
balances the three family trees. ``clk_phase`` then had 73 ps inside the
block instead of about 290, and its registers would have been pushed to SLVT.
The synthesis script now sets all clock latencies to 0, which matches how
the budgets are measured. The effect is shown below.

======================================  =============  =============
Figure                                  Tree estimate  Ideal clocks
======================================  =============  =============
Instances                               73,969         73,961
SLVT share                              4.4%           5.1%
``clk_phase`` estimate                  -18 ps         +199 ps
Worst register path, estimate           +5 ps          +22 ps
Worst core_clk path, pin loads only     +17 ps         +34 ps
======================================  =============  =============

One miss remains in the estimate and is not real. The first stages of the
hclk synchronizers for the acknowledge and the status bits take both the
core_clk crossing, bounded to 625 ps, and ``ahb_rst_n``, whose 2.5 ns port
budget runs on hclk. The estimate keeps one required time for such a pin and
reports a miss of 23 to 31 ps on the reset path. The timed netlist gives
that path 2.3 ns of slack.

5 Not checked
=============

No layout was built from this netlist in this run, so wires, the clock trees
and hold are not covered. The equivalence proof of the netlist against the
RTL was tried on an earlier netlist of this script and gave no answer
within its time budget, so the netlist is not yet proved.

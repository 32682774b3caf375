.. ==========================================================================
.. handoff.rst : Excepted paths and crossing skew of the routed block
.. ==========================================================================

==========================
Joigny-TE hand-off reports
==========================

1 Source
========

Both reports come from the routed block of sign-off run s7 (``make
signoff THREADS=8`` on a fresh clone of commit ``089cdaa``), whose database
has the SHA-256 prefix ``341262a6030a``. ``make handoff_reports`` reads that database with the
extracted parasitics of one corner and the constraints of one mode in each
session, on two threads. ``scripts/exceptions_report.tcl`` times each of
func, shift and capture at SS, and ``scripts/crossing_skew.tcl`` times func
at SS and at FF. Sections 2 and 3 below are their output for layout s7, pasted as written
to ``*_handoff.rst``, and each figure names that layout.

The make variables of the reports are listed below.

==============  ======================  ==================================================
Variable        Default                 Use
==============  ======================  ==================================================
BUILD           ``build/joigny_te``     Layout folder that is read, never rebuilt
REPORTS_DIR     ``$(BUILD)/reports``     Folder of the reports, their side files and logs
LAYOUT          empty                   Name of the layout in every heading and table
SKEW_BOUND      60                      Skew bound in ps
REPORT_THREADS  2                       Threads of each session
SIGNOFF_RECORD  ``runs/signoff.csv``    Sign-off figures beside the exception totals
==============  ======================  ==================================================

The files written to REPORTS_DIR are listed below.

=======================================  ==================================================
File                                     Contents
=======================================  ==================================================
``exceptions_MODE.rpt``                  Exceptions of one mode as the timer applies them,
                                         with endpoints, slack, clocks and reasons
``exceptions_MODE_endpoints.tsv``        Every endpoint of each exception, with its slack
                                         under the exception and with it taken back
``exceptions_MODE_timer.sdc``            Constraints of the mode as the timer holds them
``exceptions_summary.rpt``               Totals of the three modes against the sign-off
                                         record
``crossing_skew_SS.rpt``, ``_FF.rpt``    Skew of each crossing at one corner, PASS or FAIL
``crossing_skew_CORNER_pairs.tsv``       Latency and skew of every register pair
``crossing_skew_summary.rpt``            Both corners, PASS or FAIL
``*_handoff.rst``                        Sections 2 and 3 of this record
=======================================  ==================================================

2 Excepted paths
================

The path exceptions of layout s7 are listed below, those of the synchronous
family first. Each endpoint is counted under the exception that the timer
applies to it, and in parentheses under every exception whose start and end
its paths match. The worst slack is that of the paths under the exception at
SS, each mode timed in a session of its own.

===  =====================  ==================================  =======  ==========  =============  =======================
No.  Exception              From, to                            Mode     Value (ps)  Endpoints, s7  Worst slack, s7 SS (ps)
===  =====================  ==================================  =======  ==========  =============  =======================
1    max delay              port atb_rst_n                      func     1625        1              175.4
     -ignore_clock_latency  clock core_clk                      shift    6000        1              4550.4
                                                                capture  6000        1              4550.4
2    max delay              clock hclk                          func     625         2,125 (2,126)  307.3
     -ignore_clock_latency  clock core_clk                      shift    5000        2,125 (2,126)  4682.3
                                                                capture  5000        2,125 (2,126)  4682.3
3    false path -hold       clock hclk                          func     -           2,126          not timed
                            clock core_clk                      shift    -           2,126          not timed
                                                                capture  -           2,126          not timed
4    max delay              clock core_clk                      func     625         3              508.3
     -ignore_clock_latency  clock hclk                          shift    5000        3              4883.3
                                                                capture  5000        3              4883.3
5    false path -hold       clock core_clk                      func     -           3              not timed
                            clock hclk                          shift    -           3              not timed
                                                                capture  -           3              not timed
6    max delay              port ahb_rst_n                      func     3125        1              162.5
     -ignore_clock_latency  clock core_clk                      shift    7500        1              4537.5
                                                                capture  7500        1              4537.5
7    false path             8 ports scan_in[0] to scan_in[7]    func     -           8              not timed
                            any
8    false path             any                                 func     -           8              not timed
                            8 ports scan_out[0] to scan_out[7]
===  =====================  ==================================  =======  ==========  =============  =======================

The reason of each exception, from the comment over it in the constraints, is given below.

===  =======================  ==============================================================
No.  Source                   Reason
===  =======================  ==============================================================
1    joigny_te_common.sdc:89  atb_rst_n is synchronized into core_clk, so that the divider
                              alignment sees it before atb_clk is known. The port budget
                              alone exceeds a core_clk period, so the first stage gets the
                              bound of an asynchronous input: the port budget and one
                              core_clk period from the atb_clk edge.
2    joigny_te_common.sdc:72  hclk is asynchronous to the core_clk family. Every path
                              between them ends on a te_sync first stage or on a shadow
                              register that the synchronized copy request enables. Each path
                              is bounded to one core_clk period, so a shadow settles a cycle
                              before the copy and every synchronizer input stays short. Hold
                              is not checked between unrelated edges.
3    joigny_te_common.sdc:73  As for exception 2.
4    joigny_te_common.sdc:74  As for exception 2.
5    joigny_te_common.sdc:75  As for exception 2.
6    joigny_te_common.sdc:79  ahb_rst_n also feeds a te_sync on core_clk. Its bound adds the
                              port budget, because the delay is counted from the hclk edge
                              outside.
7    joigny_te.sdc:43         The tester drives scan_in and reads scan_out only in the test
                              modes, which time these budgets. In this mode the chains lead
                              to no user.
8    joigny_te.sdc:44         As for exception 7.
===  =======================  ==============================================================

Over the modes, the 8 path exceptions cover 12,793 endpoints as applied and
12,796 as matched, of 79,124 timed endpoints. The distinct max delay values
add up to 23.875 ns. The sign-off record gives 12,796 excepted endpoints of
79,124, 14 exceptions and 23.875 ns of max delays.

The endpoint ``u_rstgen.u_ahb_reset_sync.stage1_q$_DFF_P_/D`` matches
exceptions 2 and 6 and is counted under 6, in 3 modes, which adds 3 to the
count as matched.

No multicycle path is set in any mode, so no register enable or bench
assertion stands behind one. No clock groups are set either.

Besides the 8 path exceptions, the constraints of the three modes hold 6
case analysis statements and 6 clocks created on inner pins. The 14
exceptions of the record equal the path exceptions with the 6 case analysis
statements or with the 6 clocks created on inner pins.

The record does not say how its 14 exceptions are counted. Counting the
max delay and the hold false path of one clock pair as one exception in
each mode gives 6 in func (the two clock pairs, the two reset bounds and
the two scan port paths) and 4 each in shift and capture, 14 in all. That
reading agrees with the figure but rests on no output of the sign-off
command.

3 Skew at the crossing registers
================================

The skew of each crossing of layout s7 is listed below against the bound of
60 ps. Latency counts from the core_clk port as the mean of early and late
arrival. Each figure is the worst capture latency less launch latency over
the register pairs of that direction, and the range of all its pairs follows
in parentheses. An estimate rests on the typical-only timing view of the
SRAM.

=====================================  =====  ==================  ===================  =========================================  ======  ========
Crossing                               Pairs  Skew, s7 SS (ps)    Skew, s7 FF (ps)     Worst pair at SS                           Result  Estimate
=====================================  =====  ==================  ===================  =========================================  ======  ========
core_clk to enc_clk                    278    -5.6 (-5.6 to 1.7)  -6.2 (-6.2 to 3.5)   u_byte_queue.transfer_data[117]$_DFFE_PP_  met     no
                                                                                       u_packer.half_data[117]$_DFF_P_
core_clk to atb_clk                    23     -4.7 (-4.7 to 0.4)  -7.3 (-7.3 to 1.6)   u_shadow.config_q[2092]$_SDFFE_PP0P_       met     no
                                                                                       u_fifo.timeout_limit[12]$_DFF_P_
enc_clk to core_clk                    16     5.4 (-1.4 to 5.4)   6.4 (1.7 to 6.4)     u_packer.fifo_free_bytes[13]$_DFF_P_       met     no
                                                                                       u_byte_queue.free_bytes[13]$_DFF_P_
enc_clk to atb_clk                     16     5.5 (-3.4 to 5.5)   3.8 (-1.3 to 3.8)    u_fifo.write_pointer[0]$_DFF_P_            met     no
                                                                                       u_fifo.write_pointer_atb[0]$_DFF_P_
atb_clk to core_clk                    65     5.2 (-4.0 to 5.2)   -5.0 (-5.0 to 3.4)   u_sync_sched.timestamp_atb[27]$_DFF_P_     met     no
                                                                                       u_sync_sched.timestamp[27]$_DFF_P_
atb_clk to enc_clk                     24     -4.7 (-4.7 to 2.7)  -3.6 (-3.6 to -0.4)  u_fifo.close_request$_SDFF_PP0_            met     no
                                                                                       u_fifo.close_request_enc$_DFF_P_
enc_clk to atb_clk, SRAM wclk to rclk  16     -7.4 (-7.4 to 1.6)  2.7 (-2.5 to 2.7)    u_fifo.g_bank[3].u_low.u_macro/wclk        met     yes
                                                                                       u_fifo.g_bank[3].u_low.u_macro/rclk
=====================================  =====  ==================  ===================  =========================================  ======  ========

The 876 clock pins of these pairs arrive between 236.1 and 248.7 ps at SS, a
window of 12.6 ps, and between 138.4 and 147.2 ps at FF, a window of 8.8 ps.

The end ``u_rstgen.u_atb_reset_sync.stage1_q$_DFF_P_/D`` of atb_clk to
core_clk has no launch register of the family behind it and is left out.

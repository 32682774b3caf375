.. ==========================================================================
.. handoff.rst : Excepted paths and crossing skew of the routed block
.. ==========================================================================

=========================================
Joigny-TE hand-off reports, first version
=========================================

1 Source
========

Both reports come from the routed block of run s6 (commit ``e11e417``,
``make final THREADS=8``), read at the slow corner with the extracted
parasitics of the final database. The skew figures were printed by
``scripts/clock_report.tcl`` into ``build/joigny_te/6_final_clock.rpt``.
The exceptions were read from the SDC files of ``constraints/``.

2 Excepted paths among the synchronous domains
==============================================

core_clk, enc_clk and atb_clk are one synchronous family, and every path
among them is timed at the period of the faster clock. The SDC holds no
multicycle path, false path or delay bound between two of the three
clocks. The exceptions that touch the family are listed below with their
reasons.

==================================  ====================================  ==========================================
Exception                           Paths                                 Reason
==================================  ====================================  ==========================================
``set_max_delay`` 1.625 ns          ``atb_rst_n`` to the first stage of   The phase counter must see the ATB reset
(ATB budget plus one core_clk       ``u_rstgen.u_atb_reset_sync``         before atb_clk has a phase, so the port
period), ``-ignore_clock_latency``  (core_clk)                            also enters core_clk through te_sync and
                                                                          is bounded like an asynchronous input
``set_max_delay`` 0.625 ns and      hclk to core_clk and core_clk to      hclk is asynchronous; every such path ends
``set_false_path -hold``            hclk                                  on a te_sync first stage or on a shadow
                                                                          that the synchronized copy request enables
``set_max_delay`` 3.125 ns          ``ahb_rst_n`` to the first stage of   AHB reset into the core_clk shadows
                                    ``u_rstgen.u_ahb_reset_sync``         through te_sync only
``set_false_path``                  from ``scan_in*``, to ``scan_out*``   Test ports, timed in the shift and
                                    in func                               capture modes with their 2.0 ns budget
``set_case_analysis``               ``scan_mode``, ``scan_en``            Mode selection of func, shift and capture
==================================  ====================================  ==========================================

Only the first row lies inside the family. The bench runs ``reset_lengths``
and ``align`` apply the ATB reset in every core_clk cycle of an atb_clk
cycle and pulse ``clk_align`` at each phase, and the reset is covered there.

3 Skew at the crossing registers
================================

The crossing registers are every register that one of the three family
clocks clocks and that takes data from a register of another of them, and
the 32 SRAM clock pins. Latency is counted from the ``core_clk`` port, as the
mean of early and late arrival. The figures are listed below.

===========================  =========  ==============  ==============  ==========  ========
Group                        Pins       Earliest (ps)   Latest (ps)     Skew (ps)   Limit
===========================  =========  ==============  ==============  ==========  ========
core_clk, all sinks          9,017      249.7           268.7           19.0        60
enc_clk, all sinks           353        252.3           263.4           11.1        60
atb_clk, all sinks           469        251.2           260.4           9.1         60
Crossing registers and SRAM  455        251.0           263.4           12.3        60
clock pins, three clocks
===========================  =========  ==============  ==============  ==========  ========

The crossings counted are 278 sinks from core_clk to enc_clk, 23 to atb_clk,
16 from enc_clk to core_clk, 16 to atb_clk, 66 from atb_clk to core_clk and
24 to enc_clk. The earliest pin is ``u_sync_sched.syncreq_core`` and the
latest the ``wclk`` pin of ``u_fifo.g_bank[2].u_low``. Insertion delay is at
most 268.7 ps on core_clk (limit 380 ps) and 263.4 ps on the divided clocks
(limit 450 ps). The SRAM clock pins rest on the typical-only macro timing
view, so their arrivals are estimates.

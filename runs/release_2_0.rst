.. ==========================================================================
.. release_2_0.rst : Release 2.0 register clock gating, trials and sign-off
.. ==========================================================================

====================================================
Release 2.0: register clock gates, trials and s11
====================================================

1 What ran
==========

Release 2.0 cuts power with 93 register clock gates (block specification,
section 16) and keeps the function, ports, outline, notch, pins and macro
places of release 1.1. The release 1.1 RTL patch was folded into ``rtl/``
first, and the locked bench (the release 1.1 bench) passed its twelve runs
on the gated RTL at the first try. The flow now keeps the release outline
(259.74 um wide) instead of sizing it from the netlist, and places every
register clock gate at the centre of its registers before the trees are
built. No other flow setting changed.

The runs that decided something are listed below. r20 placed at six threads
and routed at eight; r21 repeated the flow at eight threads and gave the
same GDS byte for byte (``e5abeca7a3ac``), as did the fresh clone of s11.

=======  ============================================  ==================================================
Run      What                                          Outcome
=======  ============================================  ==================================================
r11      ``make release_1_1``: release 1.1 from its    GDS and DEF of 1.0 and 1.1 byte for byte
         commit e9b5dc4 in ``build/release_1_1``       (``runs/release_1_1.md5``), 9 minutes
r20      first layout of the gated RTL                 no router violation, setup +29.8 ps, hold +8.3 ps
                                                       (flow figures)
s-r20    whole sign-off on r20                         FAIL: gatesim (section 6), an unlisted crossing,
                                                       the frozen start, the record
r21      the flow at eight threads                     the layout of r20 byte for byte
s-r21    whole sign-off on r21 with ``--record``       SIGNOFF OPEN, only the listed bench miss
s11      ``make signoff THREADS=8`` on a fresh clone   section 6
=======  ============================================  ==================================================

2 Power before and after
========================

Power was measured by the sign-off power check at TT on the routed layouts
of both releases, on the sign-off workload and in the trace-off window of
the filter run (6193 to 6318 ns of the run on the final netlist, where
CTRL.TRACE_EN is 0 in the shadows, the core retires bundles and no SRAM is
accessed), and grouped by ``scripts/power_groups.py``. The window is only
200 core_clk cycles long, because no locked run holds a longer trace-off
period with traffic and no trace in flight. The groups are listed below in
mW.

========================================  ============  ============  =============  =============
Group                                     1.1 workload  2.0 workload  1.1 trace off  2.0 trace off
========================================  ============  ============  =============  =============
Clock tree (buffers, inverters, gates)    8.507         7.736         8.460          3.282
Registers                                 23.470        16.786        21.689         6.272
Registers of ``u_shadow``                 4.300         0.043         4.300          0.014
Registers of ``u_lane_pc``                9.877         9.782         8.604          3.115
Registers of ``u_byte_queue``             3.222         1.880         3.197          0.606
Registers of ``u_filter``                 1.776         1.738         1.579          0.071
Registers of ``u_packetizer``             1.294         0.907         1.235          0.270
Registers of ``u_regs``                   0.539         0.024         0.530          0.019
Combinational logic                       14.705        14.354        9.587          2.844
SRAMs, Liberty                            7.463         7.465         2.062          2.062
SRAMs, 2 mW each added                    32.000        32.000        32.000         32.000
Total (sign-off ``power_mw``)             86.145        78.342        73.799         46.460
Logic power (total less 32 mW)            54.145        46.342        41.799         14.460
========================================  ============  ============  =============  =============

On the workload the gates are open most of the time, and the saving comes
from the shadows, the register file and the queue rows and halves
(7.8 mW). With trace off the idle gates close the C5 copies and C6 to C10,
so the logic power falls to 34.6% of release 1.1's, against the 40% target.
What is left with trace off is mostly C1 to C4, which follow every bundle
(block specification, section 16.2): the retire stage and the lane address
recurrence keep 4.4 mW of registers and 2.6 mW of logic.

3 Gates and enable slack
========================

Every gate enable meets its check at both corners. ``make gate_slack`` on
the r21 layout (``runs/excerpts/gate_slack_r21.txt``) gives the worst slack
of each gate. The tightest are listed below.

==========================================  ==============  ==============
Gate                                        Setup at SS     Hold at FF
==========================================  ==============  ==============
``u_shadow.g_group[2].u_gate``              +66.0 ps        +384.7 ps
``u_lane_pc.u_bundle_gate``                 +78.8 ps        +383.7 ps
``u_shadow.g_group[3].u_gate``              +82.3 ps        +374.8 ps
``u_shadow.g_group[1].u_gate``              +103.8 ps       +338.8 ps
``u_shadow.u_global_gate``                  +108.0 ps       +346.2 ps
Worst of the 93 gates                       +66.0 ps        +74.5 ps
==========================================  ==============  ==============

No group kept its hold multiplexers for a missed budget.

4 Timing, trees and area
========================

The figures of release 1.1 (s10) and release 2.0 (s11, the same layout as
r21) are listed below.

=======================================  ====================  ====================
Figure                                   Release 1.1           Release 2.0
=======================================  ====================  ====================
Setup, worst of all modes and corners    +23.5 ps              +35.1 ps
Hold, worst of all modes and corners     +11.9 ps              +12.7 ps
Synthesized cells                        74,142                69,198
Routed standard cell area                11,922 um2            11,878 um2
Utilization over the L                   61.8%                 61.6%
core_clk insertion, mean and latest      244.8, 253.2 ps       263.4, 282.2 ps
Skew core_clk, enc, atb, hclk            14.2, 12.5, 12.1,     29.4, 12.0, 13.1,
                                         10.8 ps               20.8 ps
Skew at crossing registers and SRAMs     12.6 ps               14.5 ps
SLVT share                               8.5%                  10.8%
Wire length                              879,910 um            877,720 um
=======================================  ====================  ====================

The gated subtrees put the core_clk sinks into a window twice as wide as
before (29.4 ps, limit 60 ps). The area fell by only 44 um2: the hold
multiplexers removed 484 um2 of logic, but the hold cells grew from 169 to
432 um2 and the clock buffers from 115 to 226 um2. Most new hold cells sit
on the register file, whose words now load ``ahb_wdata`` straight from the
port (input delay 0 ns at the fast corner) behind a gate that lands about
265 ps into hclk, where the multiplexer of release 1.1 had given part of
the delay. This was read from the final netlist and not tried otherwise.

5 Checks of the gates
=====================

The locked bench passes its twelve runs on the release 2.0 RTL, and
coverage and mutants pass (sign-off s-r21 and s11). The assertions of the
idle gates (block specification, section 16.3) held in every run. The
project's own tests are listed below.

============================================  =======================================================
Test                                          Result
============================================  =======================================================
Gate activity, workload, filter, sync         every gate within its bound (``runs/excerpts/gate_activity.txt``)
Trace-off test (flush, time-out, ATB reset)   six cases pass; fails with the close request at 0
Hand mutants of the gate enables              53 of 16 gate kinds, 50 caught by bench, four-state
                                              run or activity test; the 3 survivors are refused by
                                              the second equivalence proof (``runs/excerpts/gate_mutants.txt``)
Equivalence with release 1.1's netlist        proved in 6 s, gates as enables and idle gates open;
                                              also in 5 s with hold multiplexers in their place
Four-state run, scan shift, SLVT, floorplan   pass on the 2.0 layout
============================================  =======================================================

Every new check was seen to fail once (``runs/excerpts/fail_once_r20.txt``).

6 Sign-off
==========

Sign-off run s11 is ``make signoff THREADS=8`` on a fresh clone of commit
85579be with an empty HOME, 41.4 minutes in all. It rebuilt the layout of
r21 byte for byte (GDS ``e5abeca7a3ac``, DEF ``211e49abfd01``). Its lines
are kept in ``runs/excerpts/signoff_s11.txt``, and some are given below.

::

    PASS  frozen       4 of 4 items passed, 196 s
    PASS  slack        54 of 54 items passed, 785 s
    PASS  power        4 of 4 items passed, 1000 s
    OPEN  gatesim      12 of 24 items passed, 1187 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN joigny_te (not signed off): 29 passed; open: gatesim; ...
    figures: power_mw=46.46                      (trace-off configuration)
    equiv_release: proved build/joigny_te/synth/joigny_te.v against release 1.1 (enables), wall 4 s, exit 0
    6 passed, 0 open, 0 failed                   (own checks)

Every check but one passed: setup +35.1 ps, hold +12.7 ps, 78.3 mW on the
workload, 46.46 mW in the trace-off window, static drop 0.56% on VDD and
0.45% on VSS (estimates), coverage 99.6% of lines and 98.6% of branches,
mutants 27 of 30 and 20 of 20. The verdict is ``SIGNOFF OPEN``, not
``SIGNOFF PASS``, so release 2.0 is not signed off.

The one item open is a miss of the locked bench, listed in ``tb/pending``.
From random start 1 of the synthesized netlist every run fails with
``atb_afready without atb_afvalid`` at 3.126 ns. A probe of the netlist
simulation showed why: the counter state drawn at power-on holds the phase
for one edge, so the first atb_clk edge comes at 2.814 ns, the edge of the
``clk_align`` pulse in reset. The bench takes that pulse edge as an ATB edge
with no ATB reset in its history and judges the value sampled there, which
is the flip-flop's power-on 1, before any atb_clk edge could apply
``atb_rst_n``. The port behaviour document, section 8.2, requires the
control outputs known only after the last release. The divider and the ATB
master are those of release 1.1, and the final netlist of the same layout
passes from the same random start, so the draw and not the gating decides
it. The bench is locked, so the miss stays listed.

A probe of the RTL in the simulator from random two-state starts showed a
second weakness: the older byte queue assertion that a written bundle
starts at the write pointer can fire before the core reset reaches C9,
because the carried stage resets start at random values. The sign-off runs
start from reset and never met it.

A trial of ``.ci/run`` on a fresh clone of commit 1d8691f with an empty HOME
gave 8 passed and 0 failed in 913 s (15.2 minutes), with the layout of s11
byte for byte.

7 Not run or not checked
========================

- The trace-off window is 125 ns of one run; the figure of each unit in it
  rests on about 200 bundles.
- Equivalence holds with ``scan_en`` and ``scan_mode`` at 0; the idle gates
  are proved only with their enables held at 1, and their closing is covered
  by the bench, the assertions and the activity test, not by a proof.
- No ATPG was run; capture with idle gates closed was timed, not simulated.
- The SRAM figures rest on a typical-only view, as in release 1.1.

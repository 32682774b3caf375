.. ==========================================================================
.. release_4_0.rst : Release 4.0, the joigny_te_lite derivative
.. ==========================================================================

==============================================
Release 4.0: the joigny_te_lite derivative
==============================================

1 First synthesis
=================

The derivative was first synthesized from commit ``2aaf300``, in which
``te_pkg`` takes its sizes from ``TE_ADDR_COMPARATORS`` and
``TE_FIFO_WORDS``, with ``make synth DESIGN=joigny_te_lite`` (the flow's flat
synthesis, SS libraries, the derivative's functional constraints at
0.625 ns). The same change left ``joigny_te``'s netlist byte for byte that of
release 3.0 (md5 ``66306ddc``), so its layout stays that of release 3.0. The
figures of both levels are given below.

=================================  ==================  ==================
Figure                             ``joigny_te_lite``  ``joigny_te`` (3.0)
=================================  ==================  ==================
Instances                          35,472              69,513
Registers                          7,182               11,958
Area with the macros (um2)         7,317               14,163
Macros (um2)                       2,247               4,494
SLVT share of instances            6.5%                n/a
Estimate of the plan (instances)   57,000              85,000
=================================  ==================  ==================

The derivative has 38% fewer instances than the plan's estimate, and the
``cells`` limit of 114,000 (twice the estimate) leaves room to spare. The
census by unit below comes from ``make synth_units``, which synthesizes both
levels with the unit borders kept (so totals differ from the flat run by a
few percent) and counts each module as often as it is placed. Registers are
those of the flat register records. Macros and their wrappers are left out.

=======================================  ===============  ==============  =============
Unit                                     Instances 4/16   Registers 4/16  Area um2 4/16
=======================================  ===============  ==============  =============
u_filter                                 8,937 / 32,584   580 / 688       1,085 / 3,758
u_byte_queue                             9,893 / 9,893    1,577 / 1,578   1,408 / 1,425
u_lane_pc                                5,770 / 8,851    1,848 / 3,384   879 / 1,394
u_regs                                   1,594 / 5,821    573 / 2,133     247 / 909
u_shadow                                 1,703 / 6,388    568 / 2,128     240 / 902
u_packer                                 3,231 / 4,779    294 / 295       419 / 608
u_packetizer                             2,107 / 2,100    582 / 582       310 / 310
u_retire                                 1,178 / 1,188    503 / 503       190 / 191
u_fifo                                   936 / 1,201      147 / 157       126 / 166
u_atb                                    688 / 684        272 / 272       108 / 108
u_sync_sched                             583 / 632        168 / 168       85 / 89
other (top, clock gates, synchronizers)  114 / 201        0 / 0           19 / 38
u_context                                171 / 170        38 / 38         24 / 24
u_ahb                                    84 / 84          14 / 14         10 / 10
u_clkgen                                 46 / 46          12 / 12         6 / 6
u_rstgen                                 5 / 5            6 / 6           1 / 1
logic, all units                         37,040 / 74,627  7,182 / 11,958  5,158 / 9,938
=======================================  ===============  ==============  =============

One comparator group for four comparators removes three of the four C5
address copies: ``u_lane_pc`` keeps 1,848 registers of 3,384, the 1,536
that the review of the plan (L-3) counted. The filter bank, the comparator
registers and their shadows carry the rest of the saving. The logic area
falls by 48%, more than the plan's 43% at four address copies.

2 Bank arrangement
==================

The plan leaves two arrangements of the four banks open: one row along the
north edge, or two rows of two in the northeast. Before any trial, the wire
of the FIFO's write and read sides was estimated from the floorplan
geometry, with the packer taken at the southwest of the FIFO region (below
the middle of the row for the row arrangement) and the ATB master in its
channel at the FIFO's middle height. The estimate is given below in bit
micrometres (151 write bits and 128 read bits a bank, Manhattan distance to
each bank's pin channel).

================  =============  ============  ============
Arrangement       Write          Read          Total
================  =============  ============  ============
Row of four       30,864         27,750        58,614
Two rows of two   37,206         25,498        62,704
================  =============  ============  ============

The estimate favoured the row by 7%. Both arrangements were then placed
(``FLOW_BANKS=row`` and ``block``, floorplan and placement at four threads)
and measured by ``scripts/bank_wires.tcl``, which sums the half perimeter of
every net on a macro's write pins (data, mask, row, enable) and on its read
data pins. The trial is given below.

================  ===============  ==============  ============  ======================
Arrangement       Write nets (um)  Read nets (um)  Total (um)    core_clk WNS, placed
================  ===============  ==============  ============  ======================
Row of four       54,069           10,163          64,231        -22.0 ps
Two rows of two   34,209           12,725          46,934        -10.4 ps
================  ===============  ==============  ============  ======================

Two rows of two in the northeast have 27% less FIFO wire and the better
placed slack, so they were kept. The estimate missed because the placer puts
the packer beside the block's southwest corner, where all four pin channels
are near, rather than under the middle of a 100 um row.

3 First full pass, l1
=====================

Run l1 built the derivative with ``make final DESIGN=joigny_te_lite
THREADS=8`` from commit ``942913b`` in 2 min 40 s, from synthesis to GDS. The
flow's own figures by stage are given below (setup at SS, hold at FF, func
mode).

=================  ========  ========  =========  ===========
Stage              WNS (ps)  TNS (ps)  Hold (ps)  Utilization
=================  ========  ========  =========  ===========
Placement (ideal)  -10.4     -14.0     n/a        58.5%
Clock tree         +22.0     0         +3.2       n/a
Global route       +15.8     0         +9.4       n/a
Routed             +21.3     0         +7.4       n/a
After the ECO      +21.3     0         +10.1      n/a
Final              +21.3     0         +10.1      61.4%
=================  ========  ========  =========  ===========

No violation was left for closure: the ECO stage only lifted fast-corner
hold from +7.4 to +10.1 ps. The router left no violation, every net was
routed, and no antenna rule applies. The outline width, 147.42 um, was then
fixed in ``flow/joigny_te_lite/setup.tcl``; the rebuild with the fixed width
gave the same GDS and DEF (md5 ``92956823`` and ``09b644e2``).

The sign-off command ran on l1 with ``signoff/joigny_te_lite.toml`` (whole
run, eight jobs, 18 min 14 s). The bench files in the checkout were then
being changed, so its bench, coverage and mutant figures are repeated by the
release run. It gave every check but one:

.. code-block:: text

   SIGNOFF FAIL joigny_te_lite (not signed off): 28 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels, faults
   error run: runs/signoff.csv has no row for joigny_te_lite: run once with
   --record, and commit it

The figures of that run are given below.

=============================  ==============  ===============
Figure                         l1 sign-off     Target
=============================  ==============  ===============
Setup slack, SS, every mode    +27.3 ps        at least 0
Hold slack, SS and FF          +10.0 ps        at least 0
Power, sign-off workload (TT)  45.725 mW       at most 52.0 mW
Static IR drop, VDD / VSS      0.46% / 0.44%   at most 3%
Coverage, lines / branches     99.63 / 98.60%  90% / 90%
Mutants / control              93.3% / 100%    85% / 70%
DRC markers judged             0               0
Synthesized cells              35,464          114,000
Retire to FIFO write           17 cycles       at most 20
=============================  ==============  ===============

Only ``record`` failed, because ``runs/signoff.csv`` held no row for the new
level. The release run records it.

4 Own checks and hand-off of l1
===============================

The own checks of the derivative (``make own_checks DESIGN=joigny_te_lite``)
passed 7 of 7 on l1. The floorplan check of the rectangle
(``scripts/check_floorplan_rect.tcl``) holds utilization over the core to
60.0 to 62.0% (60.75% after the clock stage, 61.40% final), the 3:2
outline, the pin edges, the banks and their channels, the chains and the
layers. The figures are given below.

==============================  =====================================================
Check                           l1
==============================  =====================================================
Four-state run                  BENCH PASS, no control output unknown after reset
Scan shift                      8 chains: 5 x 1,162 core_clk, 333 enc_clk, 446 atb_clk,
                                581 hclk; every pattern shifted
SLVT share                      5.63% (2,403 of 42,656), plan 10%, limit 25%
Spare reach                     36 clusters, farthest register 17.77 um
Insertion, latest sink (SS)     core 262.1, enc 247.0, atb 252.8, hclk 135.9 ps
Skew (SS)                       core 23.0, enc 7.7, atb 19.2, hclk 5.4 ps
Crossing skew                   11.6 ps worst pair, 19.1 ps over all crossing pins
Endpoints with 70 ps            90.8%, every hclk and atb_clk endpoint
Gate enable slack (36 gates)    +127.0 ps setup SS, +91.1 ps hold FF
==============================  =====================================================

The hand-off views of l1 (``make handoff DESIGN=joigny_te_lite``) and their
checks passed: the abstract's size, pins and obstructions over the
rectangle, and the timing model within 1.1 ps of the flat block for setup
at SS and 5.7 ps for hold at FF. The exceptions report lists 8 exceptions,
each with its reason. Each new check was seen to fail once
(``make lite_fail_once``): a pin moved to the wrong edge in a database copy
and in a LEF copy, an SLVT limit below the share, and a gate count one too
high.

5 Bench and tests
=================

The top-level bench takes its 16 KiB and 16-comparator figures from
``te_pkg`` (review item L-1). At ``joigny_te``'s sizes every run's log with
``+verbose`` equals the release 3.0 bench's (``make bench_compare``: 12 of 12
runs equal and passing, 11 s), and a copy with one changed stimulus fails
the comparison (``make bench_compare_fail_once``). At the derivative's sizes
the 12 runs pass in the simulator and in the sign-off command's bench (16
of 16 items). The directed cases of the derivative, the release 3.0 directed
tests at its sizes and the gate tests are listed below, each run on the RTL
and where named on the synthesized and l1 netlists.

=========================  ===============================================  ================================
Test                       Result                                           Fail once
=========================  ===============================================  ================================
lite_wrap                  pass on RTL, synthesized and l1 netlist          fails with the next row held
lite_full                  pass on RTL, synthesized and l1 netlist          fails with the wrap bit dropped
lite_comparators           pass on RTL, synthesized and l1 netlist          fails with a 2-bit index decode
stalled-ATB bench          3 of 3 cases, RTL and both netlists              after_reset, full_at_reset fail
unit benches, survivor 21  pass at the derivative's sizes                   each fails on its survivor
trace-off bench, xcheck    pass                                             n/a
gate activity              3 runs, all 36 gates, no bound broken            a table one row short fails
random starts              96 of 96                                         n/a
=========================  ===============================================  ================================

The unit benches run at their own fixed clocks (0.533 ns core and 1.066 ns
enc_clk), not at 0.625 ns, since they take no period argument.

6 DRC draws
===========

The budget was set at eight draws of the sign-off deck's sampled windows on
the derivative's GDS before any was run (``scripts/drc_draws.sh`` with the
default draw and seeds 1 to 7).
The eight draws ran on the l1 GDS, which the release run rebuilt byte for
byte, two at a time in 49 minutes. Their summary is in
``runs/excerpts/drc_draws_l1.txt`` and every window with its draws in
``runs/drc_windows_l1.tsv``. Each draw placed 36 windows of 9.83 um and
found no marker outside the 15 rules that stock blocks break too. Together
the draws reached 115 of the die's 150 windows. The 35 windows that no draw
reached are listed below by place.

===========================================  =======  ==========================================
Place                                        Windows  Windows
===========================================  =======  ==========================================
Over the register files and their channels   27       x08 to x13 in rows y02 to y04, y07 to y09
(x 78.6 to 137.6 um, y 19.7 to 98.3 um)
Along the west edge                          4        x00y00, x00y05, x00y08, x00y09
Along the north edge                         2        x02y09, x06y09
Along the south edge                         1        x03y00
Along the east edge                          1        x14y08
===========================================  =======  ==========================================

7 Trace-off window
==================

The derivative's filter run makes fewer register writes before its
trace-off step than ``joigny_te``'s, so the step comes earlier, and its own
window was found as the trace-off configuration describes
(``signoff/joigny_te_lite_trace_off.toml``). Sign-off's own build of the
bench, run with ``+verbose``, gives the retire times of the traced bundles
and the ATB beats: the last traced bundle before the step at 5032.8 ns, the
idle flush's beat at 5220.6 ns, and the first traced bundle after it at
5335.9 ns. The project's simulator with a probe on the CTRL writes, the
retire bundle and the SRAM pins gives the rest of the step, 15 ns later at
its end: CTRL written 0 at 5122.0 ns, untraced bundles from 5155.3 to
5280.3 ns, and the flush's SRAM write at 5207.8 ns. The window from 5157 to
5205 ns holds untraced traffic and no SRAM access or ATB beat in either
place of the 15 ns. A build of sign-off's bench with the probe bound in was
started and stopped after 30 minutes on one generated file of 20 MB, so the
window rests on the two runs above and was not seen in one run. On l1
the trace-off configuration gave 26.697 mW against the 30.0 mW goal
(``--only power,goals``, 6 minutes).

8 Release runs s17 and s18
==========================

Run s17 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh
clone of ``ce28385`` with an empty HOME and a build folder outside the
checkout. It rebuilt ``joigny_te`` byte for byte (GDS ``7627e428``, DEF
``fd1a9158``), signed it off with every figure equal to s16's, and passed
its trace-off run (47.405 mW), proofs, own checks, reports, gate tests,
directed tests and the bench log comparison. It then rebuilt the derivative
byte for byte as l1, and the sign-off command gave ``SIGNOFF PASS
joigny_te_lite: 27 passed``, and the trace-off run 26.697 mW. The run
stopped in the derivative's own checks, 6 passed and 1 failed, after 81
minutes (make exit 2):

.. code-block:: text

   FAIL: flow setting frozen_width belongs to an outline with a notch
   FLOORPLAN CHECK FAILED: 1

The floorplan check of the rectangle had been written before the width was
fixed, and took ``frozen_width`` for a setting of the L. It now accepts the
setting and holds the die to it; on a copy of the settings that fixes
148.23 um it fails with ``die is 147.420 um wide, the flow fixes 148.230
um``. The derivative's remaining steps (gate slack, slack report by unit,
gate activity, trace-off bench, random starts, stalled-ATB bench, unit
benches, survivor 21 proof, its own cases on the RTL and the final netlist)
were then run on s17's layout from the fixed checkout and passed. The lock folder
did not stand beside that clone, so the lock check was not applicable in
s17.

Run s18 repeated every step on a fresh clone of ``34449a4``, placed beside
the lock folder so that the lock check runs.
It ended with make exit 0 after 72.5 minutes. The verdict lines are:

.. code-block:: text

   SIGNOFF PASS joigny_te: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record
   SIGNOFF PASS joigny_te_lite: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Both layouts are byte for byte those of s17 (``runs/release_4_0.md5``), and
every recorded figure equals s17's, so ``runs/signoff.csv`` did not change.
The figures of both levels in s18 are given below (setup at SS over every
mode, hold at SS and FF).

=============================  ==============  ==================
Figure                         ``joigny_te``   ``joigny_te_lite``
=============================  ==============  ==================
Setup slack                    +11.2 ps        +27.3 ps
Hold slack                     +10.5 ps        +10.0 ps
Power, sign-off workload (TT)  84.727 mW       45.725 mW
Power with trace off           47.405 mW       26.697 mW
Power goals                    88.6 / 51.6 mW  52.0 / 30.0 mW
Coverage, lines / branches     99.63 / 98.60%  99.63 / 98.60%
Mutants / control              90% / 100%      93.3% / 100%
Bench items, gate-level runs   16, 24 of 24    16, 24 of 24
Synthesized cells              69,497          35,464
Retire to FIFO write           17 cycles       17 cycles
Own checks                     7 of 7          7 of 7
=============================  ==============  ==================

The proofs of both netlists against the RTL, the gate slack and slack
reports by unit, the gate activity runs (93 and 36 gates), the trace-off
bench, 96 of 96 random starts at each size, the stalled-ATB bench on the
RTL and the final netlist, the unit benches and the survivor 21 proof
passed at both sizes, with the bench log comparison for ``joigny_te`` and
the derivative's own cases on its RTL and final netlist
(``runs/excerpts/directed_tests_s18.txt``).

9 Rebuild and CI
================

``make release_4_0`` points at ``34449a4``. It exported that commit, built
both levels at eight threads and found their GDS and DEF byte for byte
those of s18 (``runs/release_4_0.md5``) in 11.0 minutes, with a CI trial
running beside it. A trial of ``.ci/run`` on a fresh clone of ``3e47f2d``
beside the lock folder, with an empty HOME, gave 21 passed and 0 failed in
26.8 minutes; its layout step found both layouts byte for byte. ``make
release_3_0`` was run again afterwards on this checkout and rebuilt its
commit ``262060d`` byte for byte in 7.1 minutes (``runs/release_3_0.md5``).

.. ==========================================================================
.. release_3_0.rst : Release 3.0 speed grade trials and closure
.. ==========================================================================

==================================================
Release 3.0: the 1.875 GHz speed grade, trials
==================================================

1 First trial, t30a
===================

Trial t30a ran the release 2.2 function (the two release 2.2 patches taken
into ``rtl/`` and ``tb/``) with the flow settings of release 2.2 unchanged,
at the new clocks: core_clk 533.3 ps, enc_clk 1,066.6 ps, atb_clk
2,133.2 ps, setup uncertainty 16, 32 and 64 ps. It ran ``make final
THREADS=8`` in a scratch build folder, through placement and clock tree and
on to the routed database, in 6 min 51 s. The slack report by unit
(``scripts/slack_units.tcl``, now with every timer endpoint: register D and
SI pins, SRAM inputs, clock gate enables and output ports) was run on the
placement with ideal clocks, on the clock tree stage and on the routed
database with its extracted parasitics.

The flow's own figures by stage are listed below (SS for setup, FF for
hold, func mode).

===================  ==========  =========  ========  ===============================
Stage                WNS (ps)    TNS (ps)   Failing   Hold (ps)
===================  ==========  =========  ========  ===============================
Placement (ideal)    -47.2       -11,208.6  568       n/a
Clock tree           +9.7        0          0         +10.0
Global route         +12.3       0          0         +9.7
Routed               +10.2       0          0         +10.4
After the ECO        +12.3       0          0         +10.3
===================  ==========  =========  ========  ===============================

1.1 Failing endpoints at placement
----------------------------------

At placement the repair of the placement stage stopped at -47.2 ps with 568
endpoints failing. They are grouped below by unit, capture clock, endpoint
kind and cause, as the report gives them (cause by precedence: clock tree
when the capture edge is early by the miss or 20 ps, wire when nets take a
quarter of the data delay, fanout when a stage drives 16 loads or a cell
takes 60 ps, logic depth otherwise; the worst path's figures).

=============  ========  ========  ===========  =========  ==========  ======  =========  ======
Unit           Clock     Kind      Cause        Endpoints  Worst (ps)  Levels  Wire (ps)  Fanout
=============  ========  ========  ===========  =========  ==========  ======  =========  ======
u_byte_queue   core_clk  register  fanout       213        -43.3       15      14.4       13
u_byte_queue   core_clk  register  logic depth  173        -40.4       15      10.5       13
u_clkgen       core_clk  register  logic depth  3          -45.5       6       23.6       3
u_fifo         enc_clk   sram      fanout       37         -47.2       19      60.2       15
u_filter       core_clk  register  fanout       105        -46.2       11      8.8        13
u_filter       core_clk  register  logic depth  22         -32.4       11      12.3       11
u_packetizer   core_clk  register  fanout       1          -10.7       12      13.6       19
u_packetizer   core_clk  register  logic depth  3          -16.2       14      25.1       5
u_retire       core_clk  register  logic depth  1          -1.5        12      34.3       7
u_sync_sched   core_clk  register  logic depth  10         -37.0       21      2.4        3
=============  ========  ========  ===========  =========  ==========  ======  =========  ======

No clock gate enable failed at placement (core_clk gates +214.4 ps, enc_clk
+194.9 ps). The SRAM inputs on enc_clk were the worst group: the byte
rotation from ``u_packer.half_mark[0]`` to ``wdata_in[49]`` of bank 7,
19 levels, 914 ps of data delay over the enc_clk period. The ``wmask_in``
pins, which the plan expected at about -118 ps, did not fail: the release
2.1 RTL already takes the masks from registers.

1.2 After the clock tree and routing
------------------------------------

The clock stage builds the trees, reads the constraints again and repairs
setup with sizing and SLVT, as in release 2.2. That closed every endpoint
(+9.7 ps). The routed database kept +10.2 ps and the ECO stage +12.3 ps,
with 0 router violations. The report on the routed database gives the
share of endpoints with 70 ps of setup room by unit and clock.

=====================  =========  ============  =======  ==========
Unit and clock         Endpoints  With 70 ps    Share    Worst (ps)
=====================  =========  ============  =======  ==========
u_byte_queue core_clk  3,161      1,831         57.9%    +12.4
u_clkgen core_clk      26         13            50.0%    +16.9
u_filter core_clk      1,382      1,246         90.2%    +16.8
u_lane_pc core_clk     6,771      6,523         96.3%    +18.7
u_packetizer core_clk  1,153      1,091         94.6%    +25.5
u_retire core_clk      1,006      738           73.4%    +12.3
u_sync_sched core_clk  206        192           93.2%    +16.1
u_shadow core_clk      4,256      4,255         100.0%   +64.9
u_fifo enc_clk (SRAM)  2,266      2,266         100.0%   +94.3
every atb_clk unit     1,180      1,180         100.0%   +260.8
every hclk unit        4,387      4,387         100.0%   +418.6
total                  26,469     24,394        92.2%    +12.3
=====================  =========  ============  =======  ==========

Clock report of t30a (slow corner, mean of early and late): core_clk
253.0 ps mean insertion, skew 15.6 ps; enc_clk 253.0 ps, 12.4 ps; atb_clk
254.4 ps, 9.0 ps; hclk 245.2 ps, 11.5 ps; skew among the family at the
crossing registers and SRAM clock pins 14.0 ps.

1.3 What the first trial misses
-------------------------------

Timing is met, but two limits are not. The SLVT share is 26.45% (22,098 of
83,555 standard cells, ``scripts/check_vt.py``), against the limit of 25%
and the plan's 15%: the clock stage's repair changed 7,887 cells to SLVT
while closing 568 endpoints, most of them on paths that had room after the
tree. Utilization over the L before fill is 62.1% (cells 12,143.5 um2,
SRAMs 4,494.3 um2), against 62.0%.

The cell area by kind against release 2.1's routed layout (the base of
release 2.2, the same cells) is listed below (cells without taps and fill,
from each ``6_final.def``).

==================  ==========  ==========  ==========
Kind                2.1 (um2)   t30a (um2)  Change
==================  ==========  ==========  ==========
Logic               6,262.0     6,344.7     +82.7
Repair buffers      603.1       709.5       +106.4
Registers, gates    4,387.9     4,391.1     +3.2
Hold cells          255.6       240.9       -14.7
Clock buffers       229.7       182.2       -47.5
Spares              128.9       134.8       +5.9
Total               11,867.3    12,003.1    +135.8
==================  ==========  ==========  ==========

2 Closure table
===============

The table below gives each unit that failed in the first trial its
measure, the gain seen or expected, and its cost. It was written from t30a
before any change.

=============  =============================  ==============================  ==============================
Unit           Measure                        Gain                            Cost
=============  =============================  ==============================  ==============================
u_byte_queue   sizing and SLVT in the clock   -43.3 to +12.4 ps (t30a)        part of the +189 um2 of logic
               stage, as released                                             and buffers; SLVT cells
u_filter       as above                       -46.2 to +16.8 ps               as above
u_sync_sched   as above                       -37.0 to +16.1 ps               as above
u_clkgen       as above (clk_align input)     -45.5 to +16.9 ps               as above
u_packetizer   as above                       -16.2 to +25.5 ps               as above
u_retire       as above                       -1.5 to +12.3 ps                as above
u_fifo SRAM    as above; no enc_clk stage,    -47.2 to +94.3 ps               as above
inputs         masks already registered
All            recovery of area and SLVT on   area and SLVT below their       slack above 70 ps given up on
               paths with more than 70 ps     limits (to be measured)         those paths
               after the setup repair
=============  =============================  ==============================  ==============================

No unit gets the added core_clk stage, and no RTL change is needed for
timing: the clock tree, SLVT and sizing close every path. Retire to FIFO
write stays at 17 cycles. The clock tree of release 2.2 already has
insertion of about 253 ps and skew of 9 to 16 ps, so it is kept; the
trees' derate on the paths below their split is paid within the +10 ps.

3 Trials after the table
========================

Each trial ran ``make final THREADS=8`` in a scratch build folder from the
placement of t30a, which every trial rebuilt byte for byte. The figures are
the flow's own (setup at SS, hold at FF, func mode), utilization over the L
before fill with taps, SLVT share of the final netlist
(``scripts/check_vt.py``).

=====  ============================================  ========  =========  ===========  ========
Trial  Change against the trial before               WNS (ps)  Hold (ps)  Utilization  SLVT
=====  ============================================  ========  =========  ===========  ========
t30a   release 2.2 settings at the new clocks        +12.3     +10.3      62.1%        26.45%
t30b   power recovery by the router's repair         +5.6      +9.5       n/a          n/a
       keeping 70 ps, ECO aims at 10 ps (stopped
       after routing)
t30c   repair on routes changes only the failing     +10.5     +10.8      61.9%        22.18%
       paths' cells; SLVT cells with more than
       300 ps go back to LVT
t30d   the same restricted repair at the clock       -106.6    n/a        60.9%        n/a
       stage (stopped after the clock stage)         (tree)
t30e   t30c, with recovery by slack after the        +9.9      +10.2      61.6%        15.31%
       clock stage's repair: sizes and LVT above
       100 ps keeping 70 ps, LVT from 35 to 70 ps
       keeping 25 ps
=====  ============================================  ========  =========  ===========  ========

3.1 Where the area and the SLVT cells came from
-----------------------------------------------

The cell area and SLVT share of t30a by stage are listed below (cells
without taps and fill).

==============  ==========  ==========  ======================================
Database        Cells       SLVT        Growth
==============  ==========  ==========  ======================================
Spares          11,397.1    14.48%      placement repair, spares
Clock tree      11,861.8    23.26%      +182 tree, +126 hold, +157 sizing
Routed          11,991.0    26.54%      +103 hold, +26 sizing of 12,294 cells
After the ECO   12,003.1    26.45%      +12 hold
==============  ==========  ==========  ======================================

The repair of the clock stage and of the routed stage sizes every cell of
the block together ("Resized 12294 instances: 2856 up, 1551 down, 7887 VT"
in the route log of t30a, for 22 failing endpoints). Power recovery by the
router's own repair, asked to keep 70 ps (t30b), changed nothing: with the
worst slack under the margin it counts every path under 70 ps as failing
and took its pass back ("The repair is taken back (WNS 9.726, TNS -65474.5,
area +0.0%)"). Without a margin it would give the 70 ps of the hclk and
atb_clk paths away, which the plan keeps for fixes in metal.

The repair restricted to the failing paths' cells on the routes (t30c)
removed the growth at routing. At the clock stage (t30d) the same
restriction left -106.6 ps, so that stage keeps the repair of every cell.

3.2 Recovery by slack
---------------------

``recover_cells`` (``flow/common.tcl``) takes the cells of the clock stage's
repair back by their slack, in rounds from the most room down: a smaller
size of the same family, then the LVT twin. After each round a cell whose
outputs keep less than the round's margin goes back, and a round that
lowers the worst slack by more than 1 ps is undone. Clock cells, spares and
cells under dont_touch stay. In t30e:

==================  ========  =======  ========  ========================
Round               Changed   Back     Margin    Worst slack after (ps)
==================  ========  =======  ========  ========================
size above 300 ps   690       0        70 ps     9.7
size above 200 ps   1,206     0        70 ps     9.7
size above 150 ps   1,468     111      70 ps     9.6
size above 100 ps   734       304      70 ps     9.6
LVT above 300 ps    200       0        70 ps     9.6
LVT above 200 ps    39        0        70 ps     9.6
LVT above 150 ps    131       0        70 ps     9.6
LVT above 100 ps    430       204      70 ps     9.3
LVT above 70 ps     1,555     403      25 ps     9.3
LVT above 50 ps     3,337     1,356    25 ps     9.2
LVT above 35 ps     973       6,026    25 ps     9.1
==================  ========  =======  ========  ========================

Sizes took 90 um2 off the clock stage (12,002 to 11,912 um2 with taps), and
the SLVT share of the final netlist fell from 22.18% to 15.31%. The share of
endpoints with 70 ps of room fell from 92.2% (t30a) to 90.7%, and every
hclk and atb_clk endpoint keeps more than 250 ps.

4 Sign-off of t30e and the bench at the new period
==================================================

The whole sign-off run of the t30e layout (``signoff run
signoff/joigny_te.toml -D build=build/t30e -j 8``, 29 min) passed 24
checks: timing at every corner and mode (setup +11.2 ps, hold +10.5 ps),
sdc, clocks, electrical, frozen, equiv, rtl, crossings, power (84.727 mW),
ir (0.60%), drc, lvs and routing. It failed six:

* ``design``: the list of bench runs had thirteen entries, one over the
  limit of twelve, since ``+test=bus_error`` had been added. The errors run
  already ends with the bus error cases, so the entry was taken out.
* ``record``: the figures of release 2.2 were still in
  ``runs/signoff.csv``. The release run writes them again with
  ``--record``.
* ``bench``, ``gatesim``, ``coverage`` and ``mutants``: two runs of the
  locked bench fail at 0.5333 ns, on the RTL, the synthesized and the final
  netlist alike, at the same simulation times. Coverage and mutants need
  every run to pass and stop on the first.

The overflow run fails five steps of its clear sweep with "no OVERFLOW from
a burst against the clear" and then "no step of the clear sweep lost one
bundle alone". A monitor of the byte queue in the simulator showed the
cause: in a passing step the burst of lead + 1 bundles (21 bytes each) takes
the queue to 76 bytes and the next bundle overflows it; in the failing step
at 9.79 us one bundle of the random burst takes 20 bytes, the queue reaches
exactly its 80 bytes, and nothing is lost. Every other check of the run,
the comparison of the stream with the model included, passes.

The random run with seed 9 reads ``STATUS.OVERFLOWED`` as 1 at 4.229 and
4.239 us, where the scoreboard expects 0. The ATB is stalled
(``atb_ready`` low) from before the core reset of 3.335 to 3.354 us until
4.676 us. After the reset the restart fits, the FIFO then fills, the packer
drops at 3.364 us with 0 free bytes, ``fifo_drop`` rises and the packetizer
sets the bit: trace retired after the reset was lost, which the
specification (section 9.2) reports as 1. The ATB reset at 5.013 us empties
the FIFO before that loss's OVERFLOW restart can be sent, so the delivered
stream jumps from a bundle retired at 2.608 us to one at 5.034 us. A copy of
the scoreboard with prints in its loss bookkeeping showed one loss over
3,969 expected items, whose start it takes from the last marker, the ATB
reset. Every bundle lost before that reset is thus counted as lost to it,
and no set of the bit precedes the reads.

Both misses are faults of the locked bench's expectations at this period,
not of the design, and are listed in ``tb/pending``. They need a correction
of the locked bench; until then release 3.0 cannot reach ``SIGNOFF PASS``,
and its coverage and mutants are not measured.

5 Release run s15
=================

s15 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of
3993746, with an empty HOME and a build folder outside the checkout (49.5
min to the stop below). It rebuilt the layout of t30e byte
for byte (GDS 7627e428c16f, DEF fd1a91582a11, ``runs/release_3_0.md5``) and
gave::

    SIGNOFF OPEN joigny_te (not signed off): 25 passed; open: bench, coverage,
    mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

with the figures of t30e (setup +11.2 ps, hold +10.5 ps, 84.727 mW), which
``--record`` wrote to ``runs/signoff.csv``. The trace-off step then read the
configuration of that commit, whose window (6193 to 6318 ns) belongs to the
1.6 GHz run and at 0.5333 ns holds traffic: 83.7 mW against the goal, and
``make signoff`` stopped. The window was found again at the new period
(5700 to 5807 ns, commit 35c5aa6) from sign-off's own build of the bench,
and the rest of the release steps ran in the same clone after a pull to
e7705bc, whose layout inputs equal 3993746's (md5 check passed first):
trace-off power 47.405 mW against 51.6 mW, both own proofs (synthesized
netlist 11 s, final netlist 12 s), the seven own checks, the gate enable
slack (+47.7 ps setup at SS, +65.3 ps hold at FF), the slack report by unit
(90.7% with 70 ps), gate activity, the trace-off bench and 96 of 96 random
starts.

The draws of the release 3.0 GDS ran within a budget of eight draws set
before the first: the default draw of s15 and seeds 1 to 7. They reached
218 of the 338 windows and found no marker outside the rules that stock
blocks also break. The 120 windows that no draw reached are 50 in the notch,
10 on its edge, 50 on the register file macros and 10 of cells only, listed
with the hit rate of their row in ``runs/drc_windows_t30e.tsv``.

``make release_3_0`` rebuilt release 3.0 from 3993746 in its own folder in
6 min 34 s and found the GDS and DEF of ``runs/release_3_0.md5`` byte for
byte. After release 3.0, ``make release_2_2`` rebuilt release 2.2 from 7b9d81e in
6 min 49 s and found its GDS and DEF byte for byte (``runs/release_2_2.md5``).
Its abstract LEF, that of the change in metal, equals the release 3.0 LEF of
s15 byte for byte. A trial of ``.ci/run`` on a fresh clone of e7705bc with an
empty HOME gave "9 passed, 0 failed" in 14.7 minutes, and a second on
010ea38, after the bench correction and the records, the same in 13.3
minutes.

The figures before and after are listed below.

=======================================  ============  ============  ============
Figure                                   Release 2.2   t30a          Release 3.0
=======================================  ============  ============  ============
core_clk period                          0.625 ns      0.5333 ns     0.5333 ns
Worst setup at SS (sign-off)             +30.0 ps      +12.3 (flow)  +11.2 ps
Hold at FF (sign-off)                    +10.0 ps      +10.3 (flow)  +10.5 ps
Utilization over the L                   61.55%        62.1%         61.6%
SLVT share                               5.6%          26.45%        15.31%
Endpoints with 70 ps                     94.4% (2.1)   92.2%         90.7%
Power, sign-off workload                 77.968 mW     n/a           84.727 mW
Power with trace off                     46.483 mW     n/a           47.405 mW
Insertion, core_clk latest               298.9 ps      260.8 ps      260.6 ps
Skew, core_clk                           23.1 ps       15.6 ps       16.1 ps
Retire to FIFO write                     17 cycles     n/a           17 cycles
=======================================  ============  ============  ============

6 What failed or was not checked
================================

* The clock stage with the repair restricted to failing paths (t30d) left
  -106.6 ps and was stopped.
* The router's own power recovery (t30b) could not keep 70 ps and changed
  nothing.
* The sign-off run of t30e failed ``design`` on a thirteenth bench run,
  taken out again.
* s15's trace-off step used the 1.6 GHz window and stopped ``make signoff``
  (above).
* Coverage and mutants were not measured on release 3.0: both need every
  bench run to pass.
* Release 3.0 was not signed off by s15. The two misses needed a
  correction of the locked bench, bench correction 2, which the lock took
  after s15; section 7 gives the release run on it.
* The clock trees were not changed, so no skew used on purpose was tried.

7 Release run s16 on the corrected bench
========================================

The lock took bench correction 2 unchanged, so ``tb/`` equals the lock, the
patch file left ``tb/`` (its text is in the run record of bench correction
2) and every row of ``tb/pending`` went. ``rtl/``, ``constraints/`` and
``flow/`` are those of 3993746, so only the bench changed since s15. The
correction leaves one weakness, and three mutants of the draw of 30 still
survive, so four own tests came with it (design review, section 10).

* ``tests/atb_loss`` fills the FIFO with the ATB stalled across a core reset
  until a bundle loses bytes and requires ``OVERFLOWED`` 1 at R + 8 hclk
  of that bundle, before the ATB reset, where the corrected bench accepts
  either value. Its three cases (``tests/cases``) then require 1 after the
  ATB reset, ALIGN, OVERFLOW and SYNC at the restart and an applied clear.
* ``te_regs_reset_tb`` requires ``copy_busy`` 0 from the first hclk edge of
  an AHB reset (survivor 11, the acknowledge synchronizer without reset).
* ``te_packer_reset_drop_tb`` requires no byte before the first RESTART mark
  after a core reset with fewer than 13 bytes free (survivor 19).
* A proof shows ``te_byte_queue`` with survivor 21 (bit 0 of the occupancy
  held at 1 in the compare with 16) equal to the unchanged unit.

Each was seen to fail once. The stalled-ATB bench fails its after-reset and
full-at-reset cases on a copy in which a packer drop sets no bit, at the
read ahead of the ATB reset (``ERROR 6636578: OVERFLOWED read 0 8 hclk
cycles after R of the first lost bundle``), and its held-back case passes
there, as a held-back bundle sets the bit too. Each unit bench fails on its
mutant copy, and the proof fails (exit 1) on a copy that releases a row at
15 bytes. The lines are in ``runs/excerpts/directed_tests_s16.txt``.

s16 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of
262060d, with an empty HOME and a build folder outside the checkout. It ran
every step in one run in 42.6 minutes and ended with make exit 0. The
layout is that of s15 byte for byte (GDS 7627e428c16f, DEF fd1a91582a11,
``runs/release_3_0.md5``), and the verdict is::

    SIGNOFF PASS joigny_te: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

In the same run the trace-off configuration met its goal (47.405 mW against
51.6 mW), both own proofs passed (12 s each), the seven own checks, the gate
enable slack (+47.7 ps setup at SS, +65.3 ps hold at FF), the slack report
by unit (90.7% with 70 ps), gate activity, the trace-off bench, 96 of 96
random starts, the three stalled-ATB cases on the RTL and on the final
netlist, both unit benches and the survivor 21 proof. ``--record`` wrote
``runs/signoff.csv``, whose figures equal s15's. The lines are in
``runs/excerpts/signoff_s16.txt``. ``make release_3_0`` now points at
262060d and rebuilt it in its own folder in 6 min 16 s, with the GDS and
DEF of ``runs/release_3_0.md5`` byte for byte.
A trial of ``.ci/run`` on a fresh clone of 49e695a with an empty HOME gave
"12 passed, 0 failed" in 16.3 minutes, with the directed tests, their
fail-once runs and the stalled-ATB bench on the final netlist among its
steps.

The figures that the corrected bench adds are listed below. The timing,
power and layout figures are those of section 5.

=========================================  ====================  ============
Figure                                     Limit                 s16
=========================================  ====================  ============
Bench runs, RTL                            every run passes      16 of 16
Gate-level runs, both netlists             every run passes      24 of 24
Line coverage                              at least 90%          99.63%
Branch coverage                            at least 90%          98.60%
Mutants caught, draw of 30                 at least 85%          90%
Control mutants caught                     at least 70%          100%
=========================================  ====================  ============

The uncovered lines and branches are those of the run record of bench
correction 2: the restart mark's distance taken without a phase advance and
counted down by a row (``te_byte_queue.sv`` 551 to 556), the idle count at its end
(``te_fifo.sv`` 218), the sync gap below its floor and a short period
between 1 and 63 bytes (``te_sync_sched.sv`` 112 and 147 to 148). The mutant
survivors 11, 19 and 21 are those of that record, now answered by the tests
above.

8 What failed or was not checked at s16
=======================================

* The held-back case of the stalled-ATB bench does not judge a packer drop,
  and the restart bundle of its full-at-reset case is held back rather than
  dropped by the packer, so that case judges the drop only at its read ahead
  of the core reset.
* Survivors 11 and 19 are caught only by unit benches: at the block's ports
  neither can be seen, under the 8-cycle AHB reset and with the restart
  bundle first after a core reset.
* The survivor 21 proof is of the functional mode, with ``scan_en`` at 0.
* DRC was drawn only on the 68 windows of the default draw in s16; the 8
  draws of section 5 on the same GDS reached 218 of 338.

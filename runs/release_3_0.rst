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

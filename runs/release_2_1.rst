.. ==========================================================================
.. release_2_1.rst : Release 2.1 spare cells, area recovery and sign-off
.. ==========================================================================

==========================================================
Release 2.1: spare cells, area recovery, trials and s13
==========================================================

1 What ran
==========

Release 2.1 adds clusters of spare cells for metal-only changes (block
specification, section 17) and keeps the RTL, function, ports, outline,
notch, pins, pin order and macro places of release 2.0. A new flow stage,
``spares``, places the clusters after placement and saves
``3_spares.odb``. Area recovery in the clock stage and the routed ECO pays
for them. Every trial started from the placement of release 2.0, which the
placement stage rebuilds byte for byte, since its inputs did not change.

The runs are listed below with the flow's own figures at the last stage
reached (setup at SS, hold at FF, cell area without taps). Trials t2 to t12
ran in scratch folders; r22 to r24 are the flow of the commit in the build
folder at eight threads.

=========  ===============================================  ==========  ========  =========  ==============
Run        What changed against the run before              Stage       WNS (ps)  Hold (ps)  Cells (um2)
=========  ===============================================  ==========  ========  =========  ==============
s11        release 2.0 (reference)                          sign-off    +35.1     +12.7      11,878
t1         spares stage only                                final       +29.3     +13.1      12,060
t2         a hold delay (HB4) at every input port that      tree        +24.4     +13.1      12,019 (taps
           needs hold                                                                        in, tree stage)
t3         the delay only where 4 registers or more need    tree        +24.4     +13.1      12,012 (taps in)
           it, HB1 cells
t4         t3 with a 5 ps hold margin at the tree           tree        +18.0     +6.5       11,910 (taps in)
t5         chains stitched again by clock leaf after the    final       +21.3     +13.6      11,844
           tree (t3 margins)
t6         t5 with a 5 ps margin at the tree                tree        +5.9      +7.3       11,809 (taps in)
r22        t5 in the build folder (94ea133)                 final       +21.3     +13.6      11,844, not
                                                                                             proved (section 5)
t21a       sign-off groups on r22                           sign-off    n/a       n/a        power: workload
                                                                                             fails (section 5)
r23        restitch moves the port buffer only (79c2605)    final       +24.1     +13.1      11,892
t21b       power on r23                                     sign-off    n/a       n/a        78.19 mW
t7         r23 with a 10 ps hold margin at the tree         final       +23.5     +10.8      11,882
t8         t7 with 5 ps at global route                     final       +19.0     +10.9      11,874
t9, t10    t7 and t8 with a 45 ps clock slew aim            final       +18.9,    +11.8      11,974, 11,969
                                                                        +16.5
t11        leaf groups walked nearest first (15/10 ps)      final       +10.6     +13.1      11,903
t12        t11 with 10/5 ps margins                         final       +20.1     +10.2      11,867
t11, t12   routed ECO repairs setup to 25 ps                final       +28.5,    +13.1,     11,903, 11,867
                                                                        +25.7     +10.2
r24        t12 in the build folder (commit d1bfcb1)         final       +25.7     +10.2      11,867
t21early   early sign-off run on ``3_spares.def``           placement   n/a       n/a        SIGNOFF PARTIAL,
                                                                                             5 passed
t21c       whole sign-off on r24                            sign-off    +30.0     +10.0      11,867, SIGNOFF
                                                                                             PASS
s13        ``make signoff THREADS=8`` on a fresh clone      sign-off    section 4
=========  ===============================================  ==========  ========  =========  ==============

The early run on the placement with the spares (sdc, constrained,
exceptions and the tap rule) came after the first routed trials t1 and t5,
not before them as planned. It passed, and nothing in it depends on routing.

2 Spares
========

The stage cuts the core into 17 x 9 regions of 15.15 x 14.19 um. 98 regions
hold registers, 32 clusters were left out because other clusters reach all
their registers within 17.5 um, and 66 clusters of 15 cells remain: 990
cells, 128.9 um2, 132 of them spare flip-flops. At placement the farthest
register lay 17.97 um from a cluster centre, and on the routed layout of r24
17.98 um (``u_ahb.data_valid_q``), as ``make spare_check`` reports. Every
spare input is on its own cluster's tie net (2,112 inputs) and every spare
output is open (858 outputs).

3 Area recovery
===============

3.1 Where the hold cells were
-----------------------------

The plan took ``ahb_wdata`` into the register file words as the main cause
of release 2.0's 432 um2 of hold cells. The hold cells of release 2.0 were
traced instead, and their need measured on its clock tree stage with every
hold cell taken out, at the flow's 15 ps margin. Two thirds of the hold cell
chains ended on scan inputs: the chains were stitched at placement, before
the trees, so chain neighbours sat on different leaves or gated subtrees
with up to about 35 ps of skew at FF. Only 226 data endpoints fed by
``ahb_wdata`` had less than the 15 ps margin, and only 25 hold cells
(1.7 um2) traced back to that port.

======  =========  =======================  ======================================
Inputs  Endpoints  Hold need at 15 ps (ps)  Source
======  =========  =======================  ======================================
SI      3,137      20,780                   shift hops across leaves and gated
                                            subtrees
D       1,713      26,587                   short paths, inputs with a 0 ns
                                            minimum delay
======  =========  =======================  ======================================

3.2 Measures
------------

The measures taken, each at the cause found, are listed below with their
effect in the trials.

==============================================  =============================================
Measure                                         Effect
==============================================  =============================================
Chains stitched again by clock leaf after the   hold cells on scan inputs 222 to 39 um2
tree, each leaf group walked from the           (t5, r24); chain wire 36.0 to 32.3 mm
flip-flop nearest the last one
Hold delay once per input port bit, where 4     9 HB1 cells on 9 ports in r24; the plan's
registers or more need it and the setup slack   measure, small because few port bits feed
at SS stays above 70 ps                         four registers that need hold
Hold margins 15 and 10 ps lowered to 10 and     -17 um2 (t8 against r23); the final hold
5 ps at the tree and at global route            is set by the ECO's 5 ps margin
Routed ECO repairs setup to 25 ps               +5 to +18 ps of WNS at no area (t11, t12)
==============================================  =============================================

One measure was tried and left out. A clock slew aim of 45 ps (t9, t10)
gave more clock buffers (751 and 383 against 638 and 371), 100 um2 more in
all and a worse WNS. The clock buffers therefore stay at release 2.0's
figure. No measure sized a cell down; repair sizes cells as before.

3.3 Area by class
-----------------

The standard cells of the routed layouts are listed by class below (um2,
taps left out, r21 being the layout of s11).

======================  ===========  ===========  ========================
Class                   Release 2.0  Release 2.1  Spares in the 2.1 figure
======================  ===========  ===========  ========================
Registers               4,358.8      4,406.9      48.1 (132 SDFHx1)
Clock gates             29.1         46.5         17.3 (66 ICGx1)
Clock buffers           226.0        229.7
Hold cells              438.1        259.4
Repair buffers          576.7        600.6
Port buffers            25.2         24.5
Tie cells               0.7          6.5          5.8
Logic                   6,223.7      6,293.3      57.7
All                     11,878.3     11,867.3     128.9
======================  ===========  ===========  ========================

Without the spares release 2.1 has 11,738.4 um2, 139.9 um2 under release
2.0: 176 um2 fewer hold cells against 24 um2 more repair buffers and 12 um2
more logic, which the lower hold margins and the longer ECO left to setup
repair.

4 Sign-off
==========

Run t21c judged the layout of r24 with every check and gave ``SIGNOFF
PASS`` (30 checks): cell area 11,867 um2, power 77.966 mW (release 2.0:
78.342), setup +30.0 ps and hold +10.0 ps, static drop 0.50% on VDD and VSS,
frozen pins, pin order, outline and macro places 0 changes.

The release sign-off is s13, ``make signoff THREADS=8`` on a fresh clone of
5053372 with an empty HOME (49.6 minutes). It rebuilt the GDS and DEF of r24
byte for byte (``runs/release_2_1.md5``) and gave ``SIGNOFF PASS`` with 30
checks and the same figures as t21c. The trace-off run gave 46.482 mW, 14.48
mW of logic or 34.6% of release 1.1's 41.80 mW. Both equivalence proofs, the
seven own checks and the gate tests passed (``runs/excerpts/signoff_s13.txt``).
The second proof, against release 1.1, reads the synthesized netlist, which
has no spares; the first proof reads the final netlist with them.

5 Fault found on the way
========================

The first leaf-order restitch moved the cell that fed the scan output from
the old last flip-flop to the new one. In r22 that cell was a repair buffer
that also drove functional loads, which then followed the new last
flip-flop. The final netlist was not proved equal to the RTL (make equiv,
inconclusive) and the power run's workload failed on it (t21a, 6,030
errors). The restitch now moves only the scan output's port buffer; the
netlist of the clock stage was proved equal before the layout went on, and
the final netlists of r23 and r24 were proved too.

6 Not done
==========

The clock buffers were not reduced (section 3.2). No metal-only change was
tried on the layout. The hand-off views and reports are in
``runs/excerpts/handoff_s13.txt``, and the DRC draws, which reached 226 of
the 338 windows within the budget of eight seeded draws, in
``runs/excerpts/drc_draws_r24.txt`` and ``runs/drc_windows_r24.tsv``.

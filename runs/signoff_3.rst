.. ==========================================================================
.. signoff_3.rst : Whole sign-off run s7 at the frozen outline
.. ==========================================================================

====================================
Sign-off run s7: SIGNOFF PASS
====================================

1 What ran
==========

Run s7 is ``make signoff THREADS=8`` on a fresh clone of commit
``089cdaa`` with an empty build folder. It synthesized the RTL, built every
layout stage, ran the whole sign-off run and then the equivalence proofs and
the own checks, in 77 minutes. Its output is kept in
``runs/excerpts/signoff_3.txt``.

A first run, s7a, did the same on commit ``59c257a``. It passed every check
but the record check, because the wire length was 2.2% under the figure that
run r7 had recorded (871,821 against 891,018 um, with 2% allowed). The RTL
change after the freeze (RTL freeze record, section 1) had moved the
layout. The record was renewed from the placement and routing checks on the
s7a layout (``--only placement,routing --record``), committed, and the whole
run repeated as s7. The layouts of r8, s7a and s7 are the same file for file
(GDS ``97130fc335ef``, DEF ``8304ce964241``), so the reports, views and DRC
draws made on the s7a and r8 builds stand for s7.

The bench, coverage, mutants and gate-level simulation ran on the committed
bench of ``7ef50d9`` and the committed RTL, as part of the whole run.

2 Results
=========

The verdict was SIGNOFF PASS, with 29 checks passed and frozen,
antenna, rebuilt, levels and faults not applicable. The main figures are
listed below.

==========================================  ==============================  ===============
Figure                                      Value                           Limit
==========================================  ==============================  ===============
Setup slack, worst of all modes at SS       +23.6 ps                        0
Hold slack, worst of all modes and corners  +11.9 ps                        0
Timed endpoints                             79,124
Exceptions and excepted endpoints           14 and 12,796
Power on the workload (TT)                  86.1 mW, 39.5 mW in the SRAMs   none
Static drop                                 0.52% VDD, 0.47% VSS            3% on each rail
Synthesized cells (sign-off count)          73,897                          170,000
Die and core area                           33,732 and 32,896 um2           33,750 die
Standard cell area                          11,907 um2
Wire length                                 871,821 um
Mutants caught                              27 of 30 all, 20 of 20 control  85% and 70%
Coverage                                    99.5% lines, 98.2% branches     90%
Bench: retired a cycle, ATB bytes a cycle   8 and 16                        8 and 16
Bench: retire to FIFO write                 17 cycles                       20
==========================================  ==============================  ===============

The own checks of the same run passed: the four-state run, scan shift
through all eight chains, SLVT share (8.49%), the floorplan and scan rules
on the placed and routed database (61.7% routed over the L, notch 0.400 W
by 0.451 H), the clock report (skew 13.1, 12.5, 12.1 and 10.8 ps, latest
core_clk sink 250.7 ps) and the crossing skew (worst register pair 7.3 ps at
FF, 12.6 ps over all crossing and SRAM clock pins at SS). Both netlists were
proved equal to the RTL with ``scan_en`` and ``scan_mode`` at 0.

Against s6 the outline is 2.8% smaller in area, and setup is 1.8 ps and hold
0.4 ps tighter.

3 Mutant survivors
==================

The three survivors of the draw of 30 are listed below. Control mutant 100
of s6 is now caught by the sync run, whose scoreboard requires the second
SYNC after a forced one on a bundle with R at A - 6 or A - 5.

==========  ================================================  ==============================================
Mutant      Change                                            Reason
==========  ================================================  ==============================================
12 (all)    reset of the acknowledge synchronizer stuck off   The shadow run now gives AHB resets in each of
                                                              the first four hclk cycles of a copy. The core
                                                              end is cleared within about 1.9 ns of the
                                                              reset, before the first hclk edge that the
                                                              synchronizer samples, so it only sees 0
19 (all)    the packer's drop state never set on a core       The resets run now makes core resets with the
            reset without room for ALIGN                      FIFO full and the packer dropping, and every
                                                              run checks that only PAD or a cut ALIGN come
                                                              before the next ALIGN after a release. The
                                                              first bytes after the restart carry the mark
                                                              at byte 0, so the writes are the same
22 (all)    bit 0 of the queue occupancy forced to 1 in the   The comparison gives the same result for every
            comparison with 16                                reachable occupancy (equivalent)
==========  ================================================  ==============================================

4 DRC beyond one draw
=====================

The drc check ran with four further seeds on the closing layout, two
draws side by side at three cores each, each with its own output folder,
and ``scripts/drc_draws.sh`` (``REUSE=1``) then placed every window that
each draw had checked on the die's grid of 26 x 13 windows of 10 um. The
default draw is that of s7 itself. The summary is kept in
``runs/excerpts/drc_draws_s7.txt`` and every window with the draws that
reached it in ``runs/drc_windows_s7.tsv``. The draws are listed below.

=======  ==========  ========  ===============  ===============
Draw     Seconds     Windows   Stock markers    Other markers
=======  ==========  ========  ===============  ===============
default  (in s7)     68        71,366           0
1        2,548       68        72,042           0
2        2,641       68        74,108           0
3        2,037       68        70,996           0
4        2,041       68        70,652           0
=======  ==========  ========  ===============  ===============

The four seeded draws reached 169 windows, and 188 of the 338 with the
default draw. No marker lies outside the stock rules, so nothing was left
to fix. The other 150 windows were not checked by any draw: 50 lie wholly
in the notch, 12 on its edge, 61 touch a register file macro and 27 hold
standard cells only. By row of the grid (row 0 at the south edge) and
column (column 0 at the west edge), they are:

.. code-block:: text

   row  0: 3 19
   row  1: 1 9 11 17 19 20 25
   row  2: 2 13
   row  3: 0 1 6 8 22
   row  4: 20 25
   row  5: 5 6 7 8 9 12 25
   row  6: 4 5 6 7 8 9 10 11 12 13 16 21 25
   row  7: 4 5 6 8 9 11 12 13 15 16 17 18 19 20 21 23 25
   row  8: 0 5 7 8 9 10 11 14 15 16 17 18 19 20 21 22 23 24 25
   row  9: 2 9 11 12 15 16 17 18 19 20 21 22 23 24 25
   row 10: 0 4 5 7 8 9 10 12 13 16 17 18 19 20 21 22 23 24 25
   row 11: 5 6 7 8 9 10 12 13 14 16 17 18 19 20 21 22 23 24 25
   row 12: 2 3 4 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25

The script finds a window's place from the box of the shapes in the clip
that the run wrote, since the run numbers its windows only in drawing
order. In draws 2 and 3 one window beside the notch held a single cell on
the edge of two tiles and was placed by the centre of that cell. On the s6
layout five draws had reached 213 of 378 windows, with no marker outside
the stock rules.

5 Reproducible layout
=====================

The GDS of two final stages differed only in the dates of the library and
cell headers. The merge now writes them as zero. The same merge had also
looked for relative LEF paths from the folder of the DEF and missed the
register file LEF, so it made the register file an empty cell without a
size, and the eight mirrored references (MY) landed one macro width
(8.36 um) west of their macros in the GDS of s6 and r7. Sign-off passed
them, since the register file has no layout. The paths are now absolute
and a missing LEF stops the merge. The layouts of r8 and of s7a, built in
two folders from two checkouts, are byte-identical in GDS and DEF.

6 Integration trial
===================

``.ci/run`` ran on a fresh clone of commit ``4712932``, as CI runs it,
with HOME pointing at an empty folder
(``env -i HOME=EMPTY PATH=/usr/local/bin:/usr/bin:/bin bash .ci/run``). It
found every tool, rebuilt the layout of s7 byte for byte, and ended with
6 passed and 0 failed in 27.9 minutes. The steps are listed below.

.. code-block:: text

   step         result  seconds
   tools        PASS       0
   function     PASS     478
   flow         PASS     714
   equivalence  PASS      68
   own_checks   PASS     113
   early        PASS     484

A first trial on commit ``38bb67f`` had passed all six steps in 30.8
minutes, 9 of them in the early checks after the flow. Commit ``4712932``
runs the early checks beside the equivalence proofs and the own checks.

7 Limits of the run
===================

The run states the following limits of its own, which stand beside the
PASS.

* The DRC deck ran on 68 of the die's 338 windows in the default draw, and
  the markers in 16 rules that stock blocks also break were not judged.
  Section 4 gives the further draws.
* The SRAM has a typical timing and power view only, so every path, power
  and drop figure that touches it is an estimate. The SRAM has no layout,
  and LVS took it as its LEF pins.
* The static drop was computed with ideal supplies on the M9 pin shapes of
  each net, not on bump positions.
* The ``atb_rst_n`` crossings to the read side are listed with a reason and
  are not verified by the crossing check.
* The shift mode was not searched for crossings, and equivalence compares
  only with ``scan_en`` and ``scan_mode`` at 0. The chains are covered by
  the own scan shift check, and no ATPG was run.

.. ==========================================================================
.. signoff_2.rst : Whole sign-off run s6 on the frozen RTL
.. ==========================================================================

====================================
Sign-off run s6: SIGNOFF PASS
====================================

1 What ran
==========

``make final THREADS=8`` built the layout of commit ``e11e417`` (RTL frozen
at ``ef6542f``) in ``build/joigny_te`` in 9.8 minutes. Then
``signoff run signoff/joigny_te.toml --record -j 8`` ran once, whole, in
54 minutes, and wrote ``runs/signoff.csv``. Its output is kept in
``runs/excerpts/signoff_2.txt``.

The bench files were a working copy between commits ``feb8cff`` and
``6fe8f92``, which changed the flush check of the bench while the run was
going. The bench, coverage, mutant and gate-level results of s6 therefore
rest on that copy. The integration run of the final commit repeats the
bench, coverage and mutants on the committed bench.

2 Results
=========

The verdict was SIGNOFF PASS, with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable. The main figures are
listed below.

==========================================  ==============================  ===============
Figure                                      Value                           Limit
==========================================  ==============================  ===============
Setup slack, worst of all modes at SS       +25.4 ps                        0
Hold slack, worst of all modes and corners  +12.3 ps                        0
Timed endpoints                             79,124
Power on the workload (TT)                  86.5 mW, 39.5 mW in the SRAMs   none
Static drop                                 0.47% VDD, 0.46% VSS            3% on each rail
Synthesized cells (sign-off count)          73,842                          170,000
Die and core area                           34,721 and 33,872 um2           none
Standard cell area                          11,938 um2
Wire length                                 867,544 um
Mutants caught                              27 of 30 all, 19 of 20 control  85%
Bench: retired a cycle, ATB bytes a cycle   8 and 16                        8 and 16
Bench: retire to FIFO write                 17 cycles                       20
==========================================  ==============================  ===============

The figures come from the sign-off run itself, except that the cell area
differs from the flow's 12,080 um2 because sign-off counts other cells
(taps and fill aside).

The integration steps of ``make ci`` then ran on a fresh clone of commit
``3a3a682`` with an empty build folder, in 25.7 minutes, and all six passed.
That clone's layout gave the same flow figures as s6 (setup +21.0 ps at SS,
hold +13.1 ps at FF, 59.8% over the L), so the layout rebuilds exactly at
eight threads.

3 Limits of the run
===================

The run states the following limits of its own, which stand beside the
PASS.

* The DRC deck ran on 76 of the die's 378 windows, chosen by its seed, and
  73,090 markers in 16 rules that stock blocks also break were not judged.
  The other 302 windows were not checked.
* The SRAM has a typical timing and power view only, so every path and
  power figure that touches it is an estimate. The SRAM has no layout, and
  LVS took it as its LEF pins.
* The static drop was computed with ideal supplies on the 24 M9 pin shapes
  of each net, not on bump positions.
* The ``atb_rst_n`` crossings to the read side are listed with a reason and
  are not verified by the crossing check.
* The shift mode was not searched for crossings, and equivalence compares
  only with ``scan_en`` and ``scan_mode`` at 0. The chains are covered by
  the own scan shift check.

4 Mutant survivors
==================

The four survivors are listed below with the reason that no test catches
them.

==========  ================================================  ==============================================
Mutant      Change                                            Reason
==========  ================================================  ==============================================
12 (all)    reset of the acknowledge synchronizer stuck off   An AHB reset of the minimum length clears the
                                                              core end within one hclk cycle, so the
                                                              synchronizer reaches 0 anyway
19 (all)    the packer's drop state never set on a core       The queue is cleared before the packer leaves
            reset without room for ALIGN                      reset, so no byte ahead of the restart is ever
                                                              there to drop
22 (all)    bit 0 of the queue occupancy forced to 1 in the   The comparison gives the same result for every
            compare against 16                                value, so the mutant is equivalent
100         the forced-SYNC term of the soft sync enable      Removes a second SYNC that the specification
(control)   stuck at 0                                        allows but does not require (Port behaviour,
                                                              section 4.3)
==========  ================================================  ==============================================

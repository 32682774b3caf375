.. ==========================================================================
.. bench_correction_2.rst : Bench correction for the 0.5333 ns period
.. ==========================================================================

=====================================================
Bench correction 2: the bench at the 0.5333 ns period
=====================================================

1 Failing runs
==============

Sign-off run s15 of release 3.0 (commit 3993746) was open on two runs of the
locked bench at 0.5333 ns, on the RTL and on both netlists alike at the same
simulation times, and on coverage and mutants, which need every run to pass
(release 3.0 run record, section 4; design review, section 9, B-1 and B-2).
The stream of the design equals the model in both runs.

* Overflow: five steps of the clear sweep end with "no OVERFLOW from a burst
  against the clear", and no step of the second pass loses one bundle
  alone.
* Random seed 9: ``STATUS.OVERFLOWED`` reads 1 at 4.229 and 4.239 us where
  the scoreboard expects 0.

2 Cause
=======

The clear sweep measures once how many bundles of a random far burst fill
the byte queue (12 at 0.5333 ns, 13 at 0.625 ns) and then places bursts of
that length plus one. A bundle of the burst takes 20 or 21 bytes with its
random targets, so a burst can fill the 80-byte queue exactly and lose
nothing (9.79 us in the overflow run). The second pass places bursts one
bundle shorter than the calibration, expecting the queue to take one bundle
fewer; at 0.5333 ns those bursts lose nothing at all, so no step loses one
bundle alone.

In random seed 9 the ATB is stalled from before the core reset of 3.354 us
until 4.676 us. The FIFO fills after the reset, the packer drops at 3.364 us
and the design sets ``OVERFLOWED``, as specified for trace lost after a core
reset. The ATB reset of 5.013 us empties the FIFO before that loss's
OVERFLOW restart is sent, so the stream jumps from a bundle retired at
2.608 us to one at 5.034 us. The scoreboard takes the start of that loss
from its last marker, the ATB reset, and so holds no set of the bit before
the reads.

3 Correction
============

``tb/corrections/clear_sweep_and_atb_loss.patch`` is written for the lock and
applied with ``patch -p1`` from the project root. ``tb/`` stays as locked
until the lock takes it. The patch changes the items below, and the bench's
README states them in its event table and its description of the sweep.

* The first pass of the clear sweep places bursts one bundle longer than
  the calibration. The step's offsets are measured from the first lost
  bundle in the stream, as before.
* The second pass places, at each of its 19 steps, a burst one bundle
  shorter than the calibration and one of its length, both with 40 idle
  cycles. At least one step must still lose one bundle alone.
* A loss whose gap crosses an ATB reset may set the bit from the first
  bundle lost after each core reset, or after the last delivered bundle, up
  to the next reset. These sets may happen and are never required, so no
  read is required to return 1 that was not before.

The first two items add steps and keep every check of a step. The third
widens what a read may return, only for reads between a loss and a later ATB
reset that hides it.

4 Runs
======

The corrected bench was run as listed below.

=============================================================  ==========================================
Run                                                            Result
=============================================================  ==========================================
All twelve runs of ``design.json`` on the RTL in the           12 of 12 pass at 0.5333 ns and at 0.625 ns
simulator, at both periods
Overflow run, first and second pass                            0.5333 ns: 18 steps lose one bundle alone,
                                                               OVERFLOWED required 1 in 40, 0 in 39;
                                                               0.625 ns: 23 steps, 1 in 54, 0 in 19
Faulty RTL copy: ``OVERFLOWED`` not cleared by the core reset  resets run fails ("OVERFLOWED read 1 in the
                                                               first hclk cycle after a core reset")
Faulty RTL copy: a clear never applied                         overflow run fails ("OVERFLOWED 1 once the
                                                               clear is copied, expected 0")
Sign-off ``--only design,bench,gatesim,coverage,mutants`` on   see below
the s15 layout with the corrected bench
=============================================================  ==========================================

The sign-off run with the corrected bench applied in the s15 clone
(``signoff run signoff/joigny_te.toml --only
design,bench,gatesim,coverage,mutants -j 8``, 14.6 min) passed every run of
the bench on the RTL and every gate-level run of both netlists from every
start. Its only failures are the rows of ``tb/pending``, which it asks to
remove because nothing fails under them any more. It measured:

=====================================  ===========================================
Figure                                 Corrected bench on the release 3.0 layout
=====================================  ===========================================
Bench runs on the RTL                  12 of 12 pass
Gate-level runs, both netlists         all pass (24 of 26 items, the 2 failures
                                       are pending rows to remove)
Line coverage                          99.63% (1,077 of 1,081), limit 90%
Branch coverage                        98.60% (351 of 356), limit 90%
Mutants caught                         90% (27 of 30), limit 85%
Control mutants caught                 100% (20 of 20), limit 70%
=====================================  ===========================================

The three surviving mutants are those of release 2.2: the acknowledge
synchronizer's reset stuck at 1, ``u_packer.dropping`` stuck at 0 at the
core reset without ALIGN room, and one bit of the byte queue's occupancy
compare. The lines of these runs are in
``runs/excerpts/bench_correction_2.txt``.

5 Until the lock takes it
=========================

``tb/`` equals the lock, and ``tb/pending`` keeps the rows of the two runs
and of gatesim, coverage and mutants, so release 3.0 stays open. Once the
lock takes the patch, the rows go and ``make signoff`` is run again on a
fresh clone.

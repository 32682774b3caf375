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

5 Taken by the lock
===================

The lock took the patch unchanged: ``tb/`` equals the lock with it applied,
the patch file left ``tb/``, and the ``tb/pending`` rows of the two runs and
of gatesim, coverage and mutants went. The release run on the corrected bench
is recorded in the release 3.0 run record, section 7.

6 Patch text
============

The patch as proposed, applied with ``patch -p1`` from the project root; the
lock's ``tb/`` is the result.

::

   --- a/tb/README.rst
   +++ b/tb/README.rst
   @@ -144,6 +144,9 @@
                                   the set may not happen.
    Bundles lost without OVERFLOW  Set may happen from the first lost bundle to the next delivered
                                   one.
   +Bundles lost ahead of an ATB   Set may happen from the first lost bundle after each core reset,
   +reset                          or after the last delivered one, to the next reset. The ATB reset
   +                               empties the FIFO before the OVERFLOW of a full FIFO is sent.
    atb_clk edge with              Set from that edge, certain by five hclk cycles later unless
    ``atb_rst_n`` low              ``core_rst_n`` is low at it or was released within four cycles.
    ``core_rst_n``                 Clear at the first edge in reset. Sets that may fall into the
   @@ -249,13 +252,16 @@

    The clear sweep of the overflow run first measures how many bundles of
    PROGRAM_TWO_FAR, two far targets each and one a cycle, fill the byte queue
   -(13 with seed 1). Each step then writes a clear and starts such a burst so
   -that its first lost bundle lies from 48 cycles before the clear's H0 to 12
   -after it, one cycle further each step. Eight single lanes carry the restart
   +(13 with seed 1 at 0.625 ns, 12 at 0.5333 ns). Each step then writes a clear
   +and starts a burst one bundle longer, since a random bundle can be a byte
   +shorter and fill the queue exactly, so that its first lost bundle lies from
   +48 cycles before the clear's H0 to 12 after it, one cycle further each
   +step. Eight single lanes carry the restart
    and a flush sends it, so the decoder sees the loss before the step ends. A
   -second pass of 19 steps places a burst one bundle shorter, with 40 idle
   -cycles ahead of the single lanes, so that its last bundle is lost alone and
   -the restart finds room. That bundle lies from 16 cycles before the first
   +second pass of 19 steps places a burst one bundle shorter and one of the
   +measured length, each with 40 idle cycles ahead of the single lanes, so that
   +the last bundle of one of them is lost alone and the restart finds room.
   +Which of the two loses one bundle depends on the clock period. That bundle lies from 16 cycles before the first
    core_clk edge at or after H0 to 2 after it, which reaches every cycle in
    which a loss can meet C with no other loss near it.

   --- a/tb/joigny_te_tb.sv
   +++ b/tb/joigny_te_tb.sv
   @@ -1315,16 +1315,21 @@
          fail($sformatf("first lost bundle %0d cycles into a burst", lead));
          lead = 14;
        end
   +    // One bundle more than the calibration, since a random bundle of the
   +    // burst can be a byte shorter and fill the queue exactly
        for (int offset = -48; offset <= 12; offset++)
   -      clear_meets_overflow(offset, lead);
   +      clear_meets_overflow(offset, lead + 1);

        // The burst's last bundle is lost alone and the restart waits behind
   -    // idle cycles, so that no later loss covers a clear that wins at C. The
   -    // burst is one bundle shorter, because the queue then takes one bundle
   -    // fewer than the calibration shows, and a step that loses nothing must
   -    // read 0.
   -    for (int offset = -16; offset <= 2; offset++)
   +    // idle cycles, so that no later loss covers a clear that wins at C.
   +    // Whether the queue then takes one bundle fewer than the calibration
   +    // shows depends on the clock period and the random packet sizes, so a
   +    // burst one bundle shorter and one of the measured length are both
   +    // placed, and a step that loses nothing must read 0.
   +    for (int offset = -16; offset <= 2; offset++) begin
          clear_meets_overflow(offset, lead - 1, ALONE_GAP);
   +      clear_meets_overflow(offset, lead, ALONE_GAP);
   +    end
        if (sweep_alone == 0)
          fail("no step of the clear sweep lost one bundle alone");
        $display("clear sweep: first lost bundle from %0d to %0d cycles after H0 (%0d offsets), burst lead %0d,",
   --- a/tb/te_tb_pkg.sv
   +++ b/tb/te_tb_pkg.sv
   @@ -1080,6 +1080,28 @@
            if (model.expected[j].kind == ITEM_CORE_RESET)
              add_refusal(model.expected[j].retire_time, e.retire_time + RESTART_REACH * period);

   +      // An ATB reset empties the FIFO before the OVERFLOW restart of an
   +      // earlier loss can be sent, so a bundle lost ahead of it may also have
   +      // been lost to a full FIFO. Each stretch between core resets ahead of
   +      // the last ATB reset may therefore have set the bit.
   +      if (crossed_atb) begin
   +        int atb_marker = -1;
   +        int first_kept = -1;
   +        for (int j = 0; j < found; j++)
   +          if (model.expected[j].kind == ITEM_ATB_RESET)
   +            atb_marker = j;
   +        for (int j = 0; j <= atb_marker; j++) begin
   +          te_trace_bundle s = model.expected[j];
   +          if (s.kind == ITEM_BUNDLE && !s.optional && first_kept < 0)
   +            first_kept = j;
   +          if (s.kind != ITEM_BUNDLE && first_kept >= 0) begin
   +            add_set(model.expected[first_kept].retire_time, s.retire_time, 1'b0, e.retire_time,
   +                    model.expected[first_kept].retire_time);
   +            first_kept = -1;
   +          end
   +        end
   +      end
   +
          if (overflow) begin
            if (crossed_atb)
              atb_restarts.push_back(e.retire_time);

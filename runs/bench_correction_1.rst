.. ==========================================================================
.. bench_correction_1.rst : First atb_clk edge after power-on, bench correction
.. ==========================================================================

==============================================================
Bench correction 1: the first atb_clk edge after power-on
==============================================================

1 Failing start
===============

Sign-off run s11 of release 2.0 (commit 85579be) was open on gate-level
simulation alone: from random start 1 of the synthesized netlist every one
of the twelve runs failed with ``atb_afready without atb_afvalid`` at
3.126 ns, the negative edge after the ``clk_align`` pulse edge. The final
netlist passed from every start, and the synthesized netlist from starts 2
and 3 and from all ones. The locked bench, in ``tb/pending``, lists the
miss.

2 Cause
=======

At power-on the divider phase is undefined until the pulse. The pulse in
reset loads phase 0 at once, but its edge raises atb_clk only if the gate
enable was already set (port behaviour document, section 2.3, row
"undefined"), and an ATB flip-flop takes its reset value only at the first
atb_clk edge that samples ``atb_rst_n`` low (section 8.1). The bench took
the pulse edge as its first atb_clk edge, and its ATB reset history started
"not in reset" although ``atb_rst_n`` starts low. So at the pulse edge, and
at the next counted edge four cycles later, the history said that the edge
before was out of reset, and the flush check judged ``atb_afready``
against ``atb_afvalid``. Where no atb_clk edge had come before, the
flip-flop still held its power-on value. The design is not at fault: no
synchronous-reset output is known before its first clock edge.

Random starts show how often this happens. The locked bench failed 637 of
8,063 starts of the synthesized netlist (7.9%), all at the pulse edge. In
random two-state starts of the RTL, 6 of 64 starts failed, 4 of them also
at the second counted edge, where neither the pulse edge nor an earlier
edge had raised atb_clk. Judging from the second counted edge on is
therefore not enough; the correction judges from an edge that is known to
have raised atb_clk.

3 Correction
============

``tb/corrections/first_atb_edge.patch`` is written for the lock and applied
with ``patch -p1`` from the project root. ``tb/`` stays as locked until the
lock takes it. The patch changes the items below, and the bench's own
README gets the rule in its list of checks.

* The ATB reset history starts in reset, as ``atb_rst_n`` does.
* ``atb_valid`` and ``atb_afready`` are judged in reset only after an
  atb_clk edge that ``clk_phase`` shows to have sampled ``atb_rst_n`` low:
  an advance from 3 to 0 before the pulse, or any counted edge after the
  pulse edge. They are thus judged from the pulse edge at the earliest and
  from the third counted edge at the latest. After the release nothing
  changes.

The other checks that use a reset history or a first-edge state were read
for the same fault. The AHB side does not judge its first hclk edge in
reset, and hclk runs free, so its first edge is known. The core side judges
``clk_phase`` only from the pulse, which loads it at once, and no other
port output depends on ``core_rst_n`` (section 8.1). The scan bench judges
only bits shifted in after each chain's length. None needs a change.

4 Figures before and after
==========================

The runs below used scratch copies with the patch applied, each with its
own build folder and ``--out``. Excerpts are in
``runs/excerpts/bench_correction.txt``.

=========  ======================================  ====================================  ===================================
Run        What                                    Locked bench                          Patched bench
=========  ======================================  ====================================  ===================================
bc-bench   bench, release 2.0 RTL                  16 of 16 (s11)                        16 of 16
bc-gs20    gatesim, s11 netlists (r21 layout,      12 of 24: every synthesized item      24 of 24; the scratch copy's
           same GDS)                               fails from start 1 (s11)              pending row then has nothing under it
bc-gs11    gatesim, release 1.1 synthesized        24 of 24 (s10)                        24 of 24
           netlist remade from e9b5dc4, and its
           ECO layout
bc-starts  ``+test=align`` on the synthesized      637 of 8,063 starts fail (seeds 4     0 of 8,380 starts fail (seeds 4 to
           netlist, further random starts, 15      to 8066)                              8383)
           minutes side by side
=========  ======================================  ====================================  ===================================

The patched bench was seen to fail on each bad input, in copies of the
RTL: ``atb_valid`` held at 1 in ATB reset, ``atb_afready`` held at 1 in ATB
reset, ``atb_afready`` at 1 after release without ``atb_afvalid`` (all
twelve runs fail in each), and ``atb_afready`` unknown after release in the
four-state run.

5 RTL assertions from a random start
====================================

The byte queue's write pointer assertion fired from random two-state
starts 2 and 3 of the RTL: the carried stage reset ``reset_c9_n`` started
low for one edge, which set the "reset has acted" flag while C10 still held
its start state. With more starts the packer's three assertions fired the
same way on ``enc_core_rst_n``. Commit 7438369 qualifies both by the reset
of their own stage: a low counts only as the tenth C9 edge in a row (the
eighth enc_clk edge in the packer), which only a reset that held every
stage from C1 at one edge can give; every legal core reset lasts 32 cycles.

``make random_start`` (the bench's align, reset_lengths and resets runs
from 32 random starts each) failed 30 of 96 runs before that commit and
passes 96 of 96 after it, and 192 of 192 with 64 starts. A copy with a
write pointer fault fires the assertion from every start. The synthesized
netlist is unchanged (``09c491972510``), and CI checks that the layout of
s11 is rebuilt byte for byte (``runs/release_2_0.md5``).

6 Open
======

At the time of this record release 2.0 stayed open on the gate-level
simulation until the lock took the patch. The lock then took it as written:
``tb/`` holds the corrected bench, the patch file and the ``tb/pending`` row
are gone, and sign-off run s12 on a fresh clone of b33e4c2 gave ``SIGNOFF
PASS`` with gatesim 24 of 24 (``runs/excerpts/signoff_s12.txt``). The bench still counts a pulse edge in reset as an atb_clk
edge whatever the phase before it, where the design raises atb_clk there
only from phase 3 (section 2.3); this falls in reset, after the outputs are
known, and was left as it is.

.. ==========================================================================
.. release_4_1.rst : Release 4.1, both levels' views under their own names
.. ==========================================================================

=======================================================
Release 4.1: both levels' views under their own names
=======================================================

1 The derivative's name
=======================

Release 4.1 names the derivative ``joigny_te_lite`` in its RTL elaboration,
every netlist, the database and DEF, the GDS top cell, the LEF macro, both
Liberty models, both SPEF files and the SDC views (block specification,
section 20.12). ``rtl/joigny_te.sv`` declares ``joigny_te``, or
``joigny_te_lite`` when the design file defines ``TE_LITE``, and the
derivative's design file names ``joigny_te_lite`` as its top. Every bench
instantiates the module that its defines select.

Synthesis then gave ``joigny_te`` the netlist of release 3.0 byte for byte
(md5 ``66306ddc``), and the derivative the netlist of release 4.0 with the
module line renamed and nothing else changed. The derivative's layout was
run again from that netlist (run n1, ``make final DESIGN=joigny_te_lite
THREADS=8``, 2.4 minutes). With the design name put back to ``joigny_te``
by ``scripts/rename_design.py`` (the DEF's ``DESIGN`` statement, the GDS
top cell's name record and nothing else), both files equal those of release
4.0's run l1 byte for byte, as ``make geometry_check`` gives below.

.. code-block:: text

   geometry_check: PASS: build/joigny_te_lite/6_final.def named joigny_te is build/joigny_te_lite/6_final.def byte for byte (09b644e232d57a279f6e4656eb9d54e4)
   geometry_check: PASS: build/joigny_te_lite/6_final.gds named joigny_te is build/joigny_te_lite/6_final.gds byte for byte (92956823673c66158e5b44bbc6b88668)

The checksums are those of ``runs/release_4_0.md5``. The comparison is seen
to fail once (``make geometry_check_fail_once``) on a DEF with one component
moved by one site and on a GDS with one point moved by 1 nm. The files of
n1 and of joigny_te's layout are listed in ``runs/release_4_1.md5``. The
hand-off views of n1 equal those of release 4.0, file by file, once
``joigny_te_lite`` is replaced by ``joigny_te`` in them: the abstract, the
netlist, both Liberty models, both SPEF files and the three SDC views.

The first form of the change named the module by a macro (``module
`TE_TOP_NAME``). It synthesized and laid out as above, but the derivative's
sign-off trial run ln1 failed its mutant check with 0 of 30 caught. Sign-off
finds the top module by its text, renames it in a copy of the top's file and
simulates the mutated netlist in its place. With the macro it found no
declaration, so the unchanged top stood beside the mutated one and every
run simulated the unchanged design. Both module lines are now written out,
and the mutant runs of both levels were repeated (section 6).

2 Name checks of the hand-off
=============================

``make handoff`` now ends in ``make name_check``, which reads every view of
the level and requires its name exactly in 14 items: the GDS's one top
cell, the LEF ``MACRO`` and ``FOREIGN``, the library and cell of both
Liberty models, the netlist's top module, the DEF ``DESIGN``, the
``*DESIGN`` of both SPEF files and the ``current_design`` of the three SDC
views. ``make family_checks`` then checks that the two levels share no name,
merges both GDS files with cell clashes reported, and links a netlist with
one instance of each level in one session with a slow and a fast corner,
counting each cell and each LEF master by its exact name. The lines on the
views of n1 and of joigny_te's release 3.0 layout are given below.

.. code-block:: text

   NAMES PASS: joigny_te, 14 of 14 items name joigny_te exactly
   NAMES PASS: joigny_te_lite, 14 of 14 items name joigny_te_lite exactly
   NAMES PASS: joigny_te and joigny_te_lite share 0 names
   MERGE PASS: 184 shared cell names, each equal; joigny_te and joigny_te_lite under joigny_te_family in build/family/joigny_te_family.gds, 218 cells
   ok:   slow/fast 1 library cells named joigny_te / joigny_te_lite (4 lines); LEF 1 master of each (2 lines)
   LINK PASS: joigny_te_family linked and timed at slow and fast, one cell and one master of each level

The top netlist has no input or output delays, so the link times only
unconstrained arrivals (1,110 endpoints, latest 1,622.7 ps at SS and 899.1
ps at FF at ``joigny_te``'s ``ahb_rdata[31]``). Its purpose is the link and
the counts.

``make family_checks_fail_once`` runs the three steps on views with the
release 4.0 names, made from the current ones by renaming (every text view,
and the GDS top cell with klayout). Each fails for its own reason, as the
lines below show. The same rule was run once on the real release 4.0 views
of l1 beside joigny_te's release 3.0 views, with the same lines. The made-up
text views equal the real ones byte for byte. The made-up GDS has other
layer order in its bytes and the same content, cell by cell.

.. code-block:: text

   NAMES FAIL: joigny_te_lite, 0 of 14 items name joigny_te_lite exactly
   NAMES FAIL: joigny_te and joigny_te_lite share 14 names
     DIFFER  joigny_te: 1749 and 1122 shapes on 19/0
   MERGE FAIL: 1 cell names with different content: joigny_te; merged GDS not written
   FAIL: slow 2 library cells named joigny_te: joigny_te_slow (joigny_te_slow.lib), joigny_te_slow (joigny_te_lite_slow.lib)
   FAIL: slow 0 library cells named joigny_te_lite: none
   FAIL: LEF  2 masters named joigny_te: joigny_te, joigny_te_lite
   LINK FAIL: 6 of 6 counts differ from one
   family_checks_fail_once: PASS: each step failed on the old name for the expected reason

Under the old names the layout tool only warned. It kept the first LEF macro
of the name, and its timer took the pins of the first Liberty cell and the
delays of the last, so the ``joigny_te`` instance was timed with the
derivative's arcs (latest arrival 712.7 ps at SS, 381.2 ps at FF, against
its own 1,622.7 and 899.1 ps). That is the fault of the release 4.0 views
that the review found.

3 Sign-off record by level
==========================

The exceptions report of each level reads ``runs/signoff.csv`` and keeps the
rows whose level column equals the level's name, and fails when there is
none. At release 4.0 the summary ignored the column, so ``joigny_te`` was
compared with the derivative's rows, the last in the file (12,802 excepted
endpoints against the record's 3,442, and 79,439 timed endpoints against
47,132), and the derivative's summary, which read a file that did not
exist, compared nothing. Now each level's summary reads 16 figures of its
own rows and agrees on excepted endpoints (12,802 and 3,442), timed
endpoints (79,439 and 47,132) and the longest max delay (23.5999 and 23.875
ns). ``make exceptions_record_fail_once`` gives each level a record with the
other level's rows alone, and both fail ("the sign-off record ... holds no
row of joigny_te", and the same for ``joigny_te_lite``).

4 Core reset minimum
====================

The minimum of ``core_rst_n`` is the longer of 32 core_clk cycles and 20 ns,
38 cycles at ``joigny_te``'s 0.5333 ns and 32 at the derivative's 0.625 ns
(block specification, section 3.2). The bench's reset-length runs take it
from the period. The new directed bench ``tests/reset_min`` sets
``OVERFLOWED`` by an 8-cycle ATB reset, starts ``core_rst_n`` at every
core_clk offset within one hclk period, holds it for the minimum and reads
``STATUS`` with its address phase in the first hclk cycle after the
release, requiring ``OVERFLOWED`` clear. The results are listed below.

====================================  ======================  ======================
Run                                   ``joigny_te``           ``joigny_te_lite``
====================================  ======================  ======================
Minimum                               38 cycles, 20.25 ns     32 cycles, 20.00 ns
Offsets passed, RTL                   10 of 10                8 of 8
Offsets passed, final netlist         10 of 10                8 of 8
Shortest length passing every offset  17 cycles, 9.06 ns      15 cycles, 9.38 ns
Copy with one more hclk stage         passes at the minimum   passes at the minimum
Shortest length on that copy          26 cycles, 13.86 ns     23 cycles, 14.38 ns
====================================  ======================  ======================

The bench's hclk runs at exactly 5 ns, and its core_clk half period is a
whole number of picoseconds (0.533 ns), which is why the minimum at
0.5333 ns lasts 20.25 ns there. The sweep runs every offset 20 times from
the minimum downward. At 0.5333 ns two starts whose release would fall on an
hclk edge were moved to the next hclk period and say so in the log.

The planned fail-once run does not fail. ``make reset_min_fail_once`` puts
one more hclk register on ``OVERFLOWED`` ahead of its synchronizer, and the
case still passes at the minimum at both levels, because the cleared bit
arrives about 11 ns before the read. That is a listed miss; the rule stays,
and it is not in CI or the release run, which would stop on it. ``make
reset_min_fault_sweep`` shows the case does see the later clear: the copy
needs 26 and 23 cycles where the RTL needs 17 and 15. The margin comes from
the derivation. Its data-phase cycle falls after the release, and the
unknown phase between the clocks costs less than a whole hclk cycle in
simulation.

The log comparison (``make bench_compare``) now takes the release 4.0 bench
as its baseline at both levels. At ``joigny_te`` it leaves out the
reset-length run, whose longer reset moves every later edge, and says so
("OWN reset_lengths: 2459 and 2440 bench lines, BENCH PASS in both, not
compared"). The other 11 runs are equal. At the derivative all 12 runs are
equal. Other runs of the bench and ``tests/atb_loss`` still hold the core
reset for 32 cycles at 0.5333 ns, under the new minimum. They pass on the
margin above and were left unchanged so that their logs compare.

5 Cases of the derivative
=========================

Each of the derivative's three cases now runs three seeds with different
start words, and the seed draws the stimulus (lanes of a bundle, TARGET
length, gaps, reset lengths and comparator windows). The runs are listed
below. Each passed on the RTL and on the final netlist of n1.

=================  =========================  ==================================================
Run                Start word / stall words   Reset in mid-case
=================  =========================  ==================================================
wrap s1            322 / 400                  none
wrap s2            97 / 480                   core, 33 cycles at byte 2 of word 304
wrap s3            451 / 300                  ATB, 8 cycles at byte 3 of word 481
full s1            200                        none
full s2            37                         core, 34 cycles at byte 4 of word 208
full s3            409                        ATB, 11 cycles at byte 3 of word 68
comparators s1     5                          none
comparators s2     260                        core, 33 cycles, in comparator 1's exclude test
comparators s3     498                        ATB, 12 cycles, in comparator 2's exclude test
=================  =========================  ==================================================

In every wrap run one bundle starts in word 511 and ends in word 0 (bytes 13
to 2 at seed 1, 12 to 2 at seeds 2 and 3), checked byte for byte. The full
runs each wrote exactly 8,224 bytes before the drop. The comparator runs
traced 238 of 505, 237 of 513 and 216 of 465 lanes, with each of
comparators 0 to 3 tested alone as include and as exclude and then all four
together. Six faulty copies each fail every run listed for them: the three
of release 4.0 (wrap, full, comparators) and three new ones (the high bound
of comparator n taken from comparator n/2, the read pointer kept in an ATB
reset, no ALIGN and PAD at a core reset). Only one period is run, each
reset stands alone, and only ISA 0 lanes with one context are used.

6 Trial runs
============

Before the release run the derivative's renamed layout was signed off on its
own (ln1, ``signoff run signoff/joigny_te_lite.toml -j 8`` on commit
``c3bfc50``, 19.9 minutes). Every check passed but mutants, which caught 0
of 30 and 0 of 20 control mutants, with the module named by a macro
(section 1). With both module lines written out (commit ``e1ae059``), the
mutant check alone was run again at both levels (n2m, ``--only mutants``)
and passed: 93.3% of the draw at ``joigny_te_lite`` and 90% at
``joigny_te``, 100% of the control mutants at each, with the survivors of
release 4.0 (11 and 19 at both levels, and 22 at ``joigny_te``, the
occupancy bit of ``te_byte_queue`` that the own proof covers). The own checks, gate tests, equivalence and the view
checks of the derivative also passed on n1 under its new name.

A trial of ``.ci/run`` on a fresh clone of ``1dd1007`` beside the lock
folder, with an empty HOME and an empty environment but ``PATH``, gave 27
passed and 0 failed in 17.3 minutes. Both layouts are now built in the
background while the RTL steps run, which took 9.6 minutes off the release
4.0 trial's 26.8 minutes although the new steps (log comparison at both
levels, reset cases, geometry check, both hand-offs with their name checks,
merge, link and fail-once runs) were added.

7 Release run s19
=================

The release run s19 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record
SIGNOFF_RUN=s19`` on a fresh clone of ``1dd1007`` beside the lock folder,
with an empty HOME and the build folder outside the checkout. It built both
layouts from a clean build folder and ran every step in one run in 73.5
minutes, make exit 0. Its verdict lines are given below.

.. code-block:: text

   SIGNOFF PASS joigny_te: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS joigny_te_lite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``joigny_te``'s layout is byte for byte that of release 3.0 (GDS
``7627e428``, DEF ``fd1a9158``), and the derivative's that of n1 (GDS
``1dba373a``, DEF ``37384e00``), whose geometry is release 4.0's. Every
figure of both levels equals that of s18: the sign-off figures written to
``runs/signoff.csv`` (which did not change), both trace-off figures (47.405
and 26.697 mW), and every line of the own checks, the clock report, the
slack report by unit and the gate slacks. The same run passed, for each
level, the equivalence proofs of both netlists, the seven own checks, the
hand-off with its name check, the abstract and timing-view checks, both
reports against the level's own record rows, the gate tests, the stalled-ATB
bench, the unit benches and proof, the log comparison, the reset minimum
cases on the RTL and the final netlist with the sweep of the faulty copy,
and at the derivative its nine directed runs on the RTL and the final
netlist. It then passed the geometry check, the family checks and their
fail-once runs, and the record check in both directions. The lines are in
``runs/excerpts/signoff_s19.txt``, ``directed_tests_s19.txt``,
``family_s19.txt`` and ``handoff_s19.txt``.

The figures that the release run measured are those of release 4.0 for both
levels, since neither layout moved. The DRC windows of release 4.0 (115 of
150 reached at the derivative, 218 of 338 at ``joigny_te``) stand for the
same geometry and were not drawn again.

8 Rebuild
=========

``make release_4_1`` points at ``1dd1007`` and rebuilds both levels from it
into a folder of its own, then compares them with ``runs/release_4_1.md5``.
It rebuilt both levels byte for byte in 8.5 minutes.
``make release_4_0`` still rebuilt ``34449a4`` byte for byte (10.0 minutes,
both levels) and ``make release_3_0`` still rebuilt ``262060d`` byte for
byte (6.8 minutes), both run after the rename, while s19 ran.

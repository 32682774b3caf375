.. ==========================================================================
.. table.rst : Joigny-TE table of runs
.. ==========================================================================

====================
Joigny-TE run table
====================

1 Layout runs
=============

Every run that reached a layout stage is listed below, oldest first. Slack
is the flow's own extracted figure at the last stage reached (setup at SS,
hold at FF, func mode) unless the row names a sign-off run. TNS is 0 where
WNS is positive. Overflow is that of the last global route, DRC the router's
count or the sign-off deck's judged markers, and area the standard cell area
of the last stage. The record named in the last column, kept in this
folder, gives the details.

=======  =======  =========  ========  ========  =========  ========  ============  ===========  ===============
Run      Commit   Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC           Cells (um2)  Record
=======  =======  =========  ========  ========  =========  ========  ============  ===========  ===============
synth-1  52dc837  synthesis  n/a       n/a       n/a        n/a       n/a           10,163       First synthesis
route-1  trial    route      -167.8    n/a       +14.2      0         3,009 router  n/a          Route 1
route-2  trial    final      +16.5     0         +13.2      0         0 router      n/a          Route 2
full-1   a3201b5  sign-off   +29.2     0         +13.4      0         17,832 deck   11,967       Sign-off run 1
r3       9872d87  final      +23.3     0         +12.5      0         0 router      12,060       Route 3
r4       baca2fc  final      +26.5     0         +12.9      0         0 router      12,115       Route 3
r5       f00041e  final      +24.1     0         +13.0      0         0 router      12,035       Route 3
s5-b     aadf798  sign-off   +28.5     0         +13.1      0         0 deck        12,035       Route 3
r6       f00041e  final      +7.6      0         +13.0      0         0 router      12,083       Route 3
s6 flow  e11e417  final      +21.0     0         +13.1      0         0 router      12,080       Sign-off run s6
s6       e11e417  sign-off   +25.4     0         +12.3      0         0 deck        11,938       Sign-off run s6
r7       cda3ce4  final      +20.1     0         +12.8      0         0 router      12,100       Route 4
r7 s     cda3ce4  sign-off   +25.6     0         +12.6      0         0 deck        11,960       Route 4
r8       ffa2401  final      +20.5     0         +12.7      0         0 router      12,048       Sign-off run s7
s7a      59c257a  sign-off   +23.6     0         +11.9      0         0 deck        11,907       Sign-off run s7
s7       089cdaa  sign-off   +23.6     0         +11.9      0         0 deck        11,907       Sign-off run s7
eco-1    07cbce7  ECO        +19.1     0         +12.7      0         0 router      n/a          ECO 1
eco-2    01aa63b  sign-off   +23.5     0         +11.8      0         n/a           n/a          ECO 1
s8       1b49713  sign-off   +23.5     0         +11.8      0         0 deck        11,922       ECO 1
eco-3    aec287d  ECO        +20.4     0         +12.6      0         0 router      n/a          ECO 1
s9       5d202cb  sign-off   +23.5     0         +11.9      0         0 deck        11,922       ECO 1
s10      e9b5dc4  sign-off   +23.5     0         +11.9      0         0 deck        11,922       ECO 1
r20      d898300  final      +29.8     0         +8.3       0         0 router      11,878       Release 2.0
s-r20    8824bfb  sign-off   +35.1     0         +12.7      0         0 deck        11,878       Release 2.0
r21      d898300  final      +29.8     0         +8.3       0         0 router      11,878       Release 2.0
s-r21    f7258ca  sign-off   +35.1     0         +12.7      0         0 deck        11,878       Release 2.0
s11      85579be  sign-off   +35.1     0         +12.7      0         0 deck        11,878       Release 2.0
s12      b33e4c2  sign-off   +35.1     0         +12.7      0         0 deck        11,878       Release 2.0
t1       trial    final      +29.3     0         +13.1      0         0 router      12,060       Release 2.1
t5       trial    final      +21.3     0         +13.6      0         0 router      11,844       Release 2.1
r22      94ea133  final      +21.3     0         +13.6      0         0 router      11,844       Release 2.1
r23      79c2605  final      +24.1     0         +13.1      0         0 router      11,892       Release 2.1
t7       trial    final      +23.5     0         +10.8      0         0 router      11,882       Release 2.1
t8       trial    final      +19.0     0         +10.9      0         0 router      11,874       Release 2.1
t9       trial    final      +18.9     0         +11.8      0         0 router      11,974       Release 2.1
t10      trial    final      +16.5     0         +11.8      0         0 router      11,969       Release 2.1
t11      trial    final      +28.5     0         +13.1      0         0 router      11,903       Release 2.1
t12      trial    final      +25.7     0         +10.2      0         0 router      11,867       Release 2.1
r24      d1bfcb1  final      +25.7     0         +10.2      0         0 router      11,867       Release 2.1
t21c     d1bfcb1  sign-off   +30.0     0         +10.0      0         0 deck        11,867       Release 2.1
s13      5053372  sign-off   +30.0     0         +10.0      0         0 deck        11,867       Release 2.1
e1       trial    ECO        +25.7     0         +10.2      0         0 router      11,867       Release 2.2
e2       7ba6e2a  ECO        +25.7     0         +10.2      0         0 router      11,867       Release 2.2
e3       1bc7fd3  ECO        +25.7     0         +10.2      0         0 router      11,867       Release 2.2
s-e3     1bc7fd3  sign-off   +30.0     0         +10.0      0         0 deck        11,867       Release 2.2
e4       a320b64  ECO        +25.7     0         +10.2      0         0 router      11,867       Release 2.2
s14a     a320b64  ECO        +25.7     0         +10.2      0         n/a           11,867       Release 2.2
s14      7b9d81e  sign-off   +30.0     0         +10.0      0         0 deck        11,867       Release 2.2
t30a     bb4a6e6  final      +12.3     0         +10.3      0         0 router      12,003       Release 3.0
t30b     trial    route      +5.6      0         +9.5       0         0 router      n/a          Release 3.0
t30c     trial    final      +10.5     0         +10.8      0         0 router      11,962       Release 3.0
t30d     trial    tree       -106.6    n/a       +10.0      n/a       n/a           n/a          Release 3.0
t30e     b173f2d  final      +9.9      0         +10.2      0         0 router      11,886       Release 3.0
s15      3993746  sign-off   +11.2     0         +10.5      0         0 deck        11,886       Release 3.0
s16      262060d  sign-off   +11.2     0         +10.5      0         0 deck        11,886       Release 3.0
lsyn     2aaf300  synthesis  n/a       n/a       n/a        n/a       n/a           5,116        Release 4.0
lpb      trial    placement  -10.4     -14.0     n/a        n/a       n/a           5,921        Release 4.0
lpr      trial    placement  -22.0     -43.7     n/a        n/a       n/a           5,915        Release 4.0
l1       942913b  final      +21.3     0         +10.1      0         0 router      6,326        Release 4.0
ls1      942913b  sign-off   +27.3     0         +10.0      0         0 deck        6,242        Release 4.0
s17      ce28385  sign-off   +11.2     0         +10.5      0         0 deck        11,886       Release 4.0
ls17     ce28385  sign-off   +27.3     0         +10.0      0         0 deck        6,242        Release 4.0
s18      34449a4  sign-off   +11.2     0         +10.5      0         0 deck        11,886       Release 4.0
ls18     34449a4  sign-off   +27.3     0         +10.0      0         0 deck        6,242        Release 4.0
n1       314e2ad  final      +21.3     0         +10.1      0         0 router      6,326        Release 4.1
ln1      c3bfc50  sign-off   +27.3     0         +10.0      0         0 deck        6,242        Release 4.1
s19      1dd1007  sign-off   +11.2     0         +10.5      0         0 deck        11,886       Release 4.1
ls19     1dd1007  sign-off   +27.3     0         +10.0      0         0 deck        6,242        Release 4.1
c1-l     trial    final      +18.7     0         +10.0      0         0 router      6,374        Release 4.2
c1       trial    final      +2.0      0         +10.2      0         0 router      12,221       Release 4.2
m2-l     trial    final      +21.5     0         +10.6      0         0 router      6,446        Release 4.2
m2       trial    final      -7.5      n/a       +10.5      0         0 router      12,368       Release 4.2
m4       trial    final      -11.9     -354.4    +11.4      0         0 router      12,118       Release 4.2
m5       trial    final      +10.2     0         +11.0      0         0 router      12,108       Release 4.2
m5-l     trial    final      +13.4     0         +10.2      0         0 router      6,462        Release 4.2
m6-l     trial    final      +13.1     0         +5.2       0         0 router      6,360        Release 4.2
m6       trial    final      +14.3     0         +6.4       0         0 router      12,005       Release 4.2
m8       trial    clock      -23.4     -278.3    n/a        n/a       n/a           11,929       Release 4.2
m9       trial    final      -23.1     n/a       +5.2       0         0 router      n/a          Release 4.2
m11      trial    clock      +1.4      0         n/a        n/a       n/a           12,279       Release 4.2
s20      ca5f17d  sign-off   +15.6     0         +5.9       0         0 deck        11,864       Release 4.2
ls20     ca5f17d  sign-off   +25.8     0         +5.4       0         0 deck        6,275        Release 4.2
ls21     ca5f17d  sign-off   +25.8     0         +5.4       0         0 deck        6,275        Release 4.2
=======  =======  =========  ========  ========  =========  ========  ============  ===========  ===============

r3 ran the flow of commit 9872d87. r4 ran the scan changes that commit
baca2fc then took in. r5 ran the flow of commit f00041e with the earlier
growth of 1.25, and r6 ran that commit as it stands. s5-b is the sign-off
run on the layout of r5 without the bench, coverage and mutants, and failed
on one port buffer (electrical). s6 is the whole sign-off run, with its flow
figures in the row before it. r7 is the first layout at the frozen
outline, and r7 s its sign-off run without the function group. r8 ran the
RTL change of commit ffa2401 with the GDS merge change that commit 3f97df3
then took in. s7a is
the first whole run of ``make signoff`` on a fresh clone, which failed only
the record check, and s7 the repeat after the record was renewed; both
built the layout of r8 byte for byte.

eco-1 is the first functional ECO of release 1.1 on the rebuilt release 1.0
database, before the repair of the new nets. eco-2 judged the layout with
repair and locked released cells by the sign-off's layout and timing checks
alone. s8 is the first whole ``make signoff`` of release 1.1 on a fresh
clone, which passed every check but the record (no row for the ECO
configuration yet, then written from its layout); its own checks were not
reached. eco-3 added the chain balance rule. s9 passed every check but the record,
which lacked one figure, and s10 is the whole run on the release 1.1
commit. ECO rows give the ECO stage's own extracted slack.

r20 is the first layout of release 2.0, placed at six threads and routed at
eight, and r21 the same flow at eight threads, which gave the GDS of r20
byte for byte. s-r20 failed gatesim, crossings, frozen and the record,
s-r21 wrote the record and was open only on the listed bench miss, and s11
is ``make signoff`` on a fresh clone, which rebuilt the layout of r21 byte
for byte and was open on that miss alone.

s12 is ``make signoff`` on a fresh clone of b33e4c2, where ``tb/`` holds
the locked bench with the correction of the first atb_clk edge and
``tb/pending`` is empty. It rebuilt the layout of s11 byte for byte and gave
``SIGNOFF PASS`` with 30 checks, gatesim 24 of 24; release 2.0 is signed off
by it (``runs/excerpts/signoff_s12.txt``).

The release 2.1 rows are listed with their changes in the run record of
release 2.1, which also gives the trials that stopped at the clock tree
stage (t2 to t4, t6). r22 was not proved equal to the RTL and is not a
release candidate. t11 and t12 are given after their routed ECO to 25 ps.
t21c is the whole sign-off on r24, and s13 ``make signoff`` on a fresh clone
of 5053372, which rebuilt the layout of r24 byte for byte
(``runs/release_2_1.md5``) and gave ``SIGNOFF PASS`` with 30 checks.

The release 2.2 rows are the trials of the change in metal on the release
2.1 database and are listed with their faults in the run record of release
2.2. Their figures are the metal-only stage's own; the area is that of the
release 2.1 cells, of which none was added or removed. s-e3 is the whole
sign-off on e3 (28 of 29 checks, one port buffer item failed), s14a the
first fresh-clone run, which stopped before the sign-off checks on a
missing netlist, and s14 ``make signoff`` on a fresh clone of 7b9d81e,
which rebuilt release 2.1 and e4 byte for byte (``runs/release_2_2.md5``)
and gave ``SIGNOFF PASS`` with 30 checks.

The release 3.0 rows are the trials at the 1.875 GHz clocks in scratch
build folders, listed with their changes in the run record of release 3.0.
t30a ran the release 2.2 RTL with the release 2.2 flow settings; t30b and
t30d were stopped after routing and after the clock stage. t30c and t30e
flow from uncommitted scripts that their commits then took in (t30e is
b173f2d). s15 is ``make signoff`` on a fresh clone of 3993746, which rebuilt
t30e byte for byte and gave ``SIGNOFF OPEN`` with 25 checks and the bench
misses of ``tb/pending``. s16 is ``make signoff`` on a fresh clone of 262060d, with
the bench correction that the lock took, which rebuilt the same layout byte
for byte and gave ``SIGNOFF PASS`` with 29 checks.

The release 4.0 rows whose names start with l are the derivative
``joigny_te_lite``, the others ``joigny_te``. lpb and lpr are the placement
trials of the two bank arrangements, l1 the first full pass and ls1 the
sign-off run on it. s17 and ls17 are the two levels of the first release
run on a fresh clone of ce28385, which signed off both and stopped in the
derivative's floorplan check. s18 and ls18 are ``make signoff`` on a fresh
clone of 34449a4, which rebuilt both layouts byte for byte and signed off
both levels in one run.

n1 is the derivative's layout under its own name, whose geometry equals l1
byte for byte once renamed, and ln1 its sign-off trial, which passed every
check but mutants (0 of 30, with the top module named by a macro). s19 and
ls19 are the two levels of the release 4.1 run, whose layouts and figures
equal those of s18 and ls18 (run record of release 4.1, sections 6 and 7).

The release 4.2 rows are trials on the working tree, at eight threads; rows
ending in -l are the derivative. c1 read the new test-mode constraints with
the release 4.1 RTL, m2 added the six mends, m4 balanced hclk by the shadows
and aimed the tree at 40 ps of leaf slew, m5 copied ``SYNC_PERIOD`` in the
sync scheduler, m6 repaired hold on routes only under the margin, m8 allowed useful
skew in the tree and was stopped at the clock stage, m9 took
the shadow gate's clock a tree level up without the copy, and m11 copied
``SYNC_PERIOD`` for the gap counter alone and built a tree of 691 leaf
buffers. Trial m12, the same with a cluster size of 30, built 645 and was
stopped at the clock stage. s20 and ls20 are the two levels of the release
run on ca5f17d, whose layouts equal m6's byte for byte; each failed only
its mutant check (25 of 30). ls21 is a whole sign-off of ls20's layout alone
on the machine, which passed every check. The derivative's trials at other thread counts
on a second checkout are left out.

2 Bench and gate-level runs
===========================

Runs that judged only the bench or gate-level simulation, on scratch copies
with their own build folder and sign-off output, are listed below. The
commit is that of the sources, with the bench patch named in the record
applied to the copy.

=========  =======  ================================================  ==========================================  ===================
Run        Commit   What                                              Outcome                                     Record
=========  =======  ================================================  ==========================================  ===================
bc-bench   0886c67  bench, patched bench, release 2.0 RTL             16 of 16                                    Bench correction 1
bc-gs20    0886c67  gatesim, patched bench, s11 netlists              24 of 24 runs pass from every start         Bench correction 1
bc-gs11    e9b5dc4  gatesim, patched bench, release 1.1 netlists       24 of 24                                    Bench correction 1
bc-starts  0886c67  align from random starts of the s11 synthesized   locked bench 637 of 8,063 fail; patched     Bench correction 1
                    netlist, 15 minutes a bench                       bench 0 of 8,380
rs-1       7438369  ``make random_start``, patched bench              96 of 96 (before 7438369: 30 of 96 fail)    Bench correction 1
atb-1      262060d  stalled-ATB bench, RTL and s16 final netlist,     3 of 3 cases pass on each; after-reset and  Release 3.0
                    and a copy where a packer drop sets no bit        full-at-reset fail on the copy
unit-1     262060d  unit benches of te_regs and te_packer, and the    both pass; each fails on its survivor;      Release 3.0
                    survivor 21 proof of te_byte_queue                proof exit 0, exit 1 on a copy at 15 bytes
cmp-1      0fba817  bench logs at joigny_te's sizes against release   12 of 12 runs equal; a copy with one        Release 4.0
                    3.0 (+verbose), and a copy with one stimulus      changed stimulus differs in that run
lite-1     4af1cd8  lite_wrap, lite_full, lite_comparators on the     3 of 3 pass on each; each fails on its      Release 4.0
                    RTL, the synthesized and l1 netlists              faulty copy
cmp-2      1dd1007  bench logs at both levels against release 4.0     11 of 11 and 12 of 12 equal;                Release 4.1
                    (+verbose), reset_lengths at 0.5333 ns alone      reset_lengths judged alone and passing
rmin-1     1dd1007  core reset minimum at every hclk offset, RTL and  10 of 10 and 8 of 8 pass on each;           Release 4.1
                    final netlist, sweep, copy with one more stage    shortest 17 and 15 cycles; the copy passes
                                                                      at the minimum, needs 26 and 23
lite-2     1dd1007  three seeds of each derivative case, RTL and n1   9 of 9 pass on each; six faulty copies      Release 4.1
                    netlist, resets in mid-case, lanes of 0 to 3      fail every listed run
rf-1       ca5f17d  13 reset fault cases at seeds 1 and 2, RTL and    26 of 26 pass on each at both levels; all   Release 4.2
                    s20 netlists, and on the release 4.1 RTL          fail on the release 4.1 RTL
ro-1       ca5f17d  the bench's reset_order run, and on the release   BENCH PASS at both levels; four errors on   Release 4.2
                    4.1 RTL                                           the release 4.1 RTL
cmp-3      ca5f17d  bench logs at both levels against release 4.0     10 of 10 equal at each level; sync,         Release 4.2
                                                                      reset_lengths, random seed 9 judged alone
tv-1       1f5a326  timing views of the s20 layouts written again     within 4.1 ps (joigny_te) and 6.4 ps of     Release 4.2
                    with the test ports free, hand-off checks         the flat block; s20's views fail
mut-1      648e0fb  sign-off mutants of joigny_te, little else on     25 of 30; survivor 22 stopped at the        Release 4.2
                    the machine                                       proof's 20 s CPU limit
mut-2      1f5a326  the same with patience = 5 in a copy of the       25 of 30; the proof's limit unchanged       Release 4.2
                    configuration
p22        1f5a326  sign-off's proof command for survivor 22 with     equivalent after 69 s of CPU                Release 4.2
                    600 s of CPU
mut-4      59379c6  sign-off mutants of joigny_te with the tool: row  mutants open, 25 of 30, the row read         Release 4.2
                    in tb/pending
cw-1       7bfb635  clear window and first read cases of              clear window 0 of 4 a level (a miss at      Release 4.2
                    OVERFLOWED, RTL, seeds 1 to 4, both levels        H0 - R = 11 edges); first read 4 of 4
drc-s20    59379c6  DRC draws, default and seeds 1 to 7, on the s20   all pass, no marker outside the stock       Release 4.2
                    layouts of both levels                            rules; 124 of 338 and 38 of 150 unreached
mut-5      3f34486  sign-off mutants of joigny_te tried again with    25 of 30, mutants open; survivor 22's       Release 4.2
                    sign-off 1.6d                                     proof still stopped at 20 s of CPU
cw-2       3d8ab3d  clear window case judged by time, and the same    4 of 4 pass a level (1 up to 10.92          Release 4.2
                    case with its window one period wider             periods); the wider window fails 4 of 4
=========  =======  ================================================  ==========================================  ===================

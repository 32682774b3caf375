.. ==========================================================================
.. release_2_2.rst : Release 2.2 change in metal, trials and sign-off
.. ==========================================================================

=====================================================
Release 2.2: bus error status in metal, trials, s14
=====================================================

1 What ran
==========

Release 2.2 adds ``STATUS.BUS_ERROR`` (write-one-to-clear) and moves
``ID.REVISION`` to 2 (block specification, section 18) by a change in metal
on the release 2.1 layout. ``rtl/``, ``tb/`` and ``model/`` stay at release
2.1. The RTL and bench changes are ``eco/patches/0001-rtl-bus-error.patch``
and ``eco/patches/0002-bench-bus-error.patch``, which ``make eco_src``
applies to a copy in ``build/joigny_te_eco/src``. The model needs no change.
The copy is synthesized with the released script for the proofs only.

The metal-only stage ``make eco_layout`` reads the release 2.1 final
database, which ``make final`` rebuilds byte for byte
(``runs/release_2_1.md5``), and runs in about 90 s at eight threads. Its
steps are listed below.

1. ``eco/find_terms.py`` finds the nets of the release 2.1 final netlist
   that carry each term of the change, by value signatures over 57,344
   random patterns and then an exact check over every value of the leaves of
   both cones (section 3).
2. ``eco/metal_eco.tcl`` picks the new register and its clock leaf, aims each
   spare gate of its change list at the pins it connects to, takes the
   nearest free spare of its kind, and applies the list with no cell
   created, removed, moved or resized.
3. The touched nets are routed again on M2 to M4 with every other net held,
   and the database, netlist, DEF, GDS, parasitics and chain files are
   written as a final stage of their own in ``build/joigny_te_eco``.

The trials are listed below with the stage's own figures (setup at SS and
hold at FF, func mode).

=====  =======  ================================================  ========  =========  =============================
Trial  Commit   What changed against the trial before             WNS (ps)  Hold (ps)  Outcome
=====  =======  ================================================  ========  =========  =============================
e1     trial    first run of the stage                            +25.7     +10.2      register on a gated leaf,
                                                                                       211 um away (section 4)
e2     7ba6e2a  leaves traced to ``hclk`` through buffers only    +25.7     +10.2      frozen passes; equivalence
                                                                                       fails on the new register
e3     1bc7fd3  exact check of every matching net                 +25.7     +10.2      whole sign-off: 28 of 29,
                                                                                       port buffer item fails
e4     a320b64  changed ports driven by spare inverters           +25.7     +10.2      equivalence and frozen pass
s14    7b9d81e  make signoff on a fresh clone                      +30.0     +10.0      SIGNOFF PASS (section 6)
=====  =======  ================================================  ========  =========  =============================

2 The change
============

The new register is spare ``spare_r03c03_sdfh0``. The stage takes the leaves
of the hclk tree that no clock gate stands above, whose wiring lies on M1
to M4 and that clock two flip-flops next to each other on the chain over a
hop wired on those layers: leaves 19, 20 and 21 qualify. Leaf 19 has the
nearest spare flip-flop, 4.70 um from its buffer. The register is spliced
into chain 7 between ``u_regs.registers_q[2123]`` and
``u_regs.registers_q[2097]``, both on leaf 19, with SE on ``net188`` of the
``scan_en`` tree. The chain grows from 2,140 to 2,141.

The 19 gates of the change list use six clusters, as listed below.

================  =======  ==================  ================================================
Gate              Kind     Spare               Function
================  =======  ==================  ================================================
status_low_n      NAND2    r03c00 nand1        a2 | a1
status_offset     NOR2     r03c01 nor0         ~a2 & ~a1 & a0
id_low_n          NAND2    r03c00 nand0        ~(a1 & ~a0)
id_offset         NOR2     r03c00 nor0         a2 & a1 & ~a0
id_read_n         NAND2    r04c00 nand0        ~(bit 8 & ID offset)
id_read           INV      r04c00 inv0
data_8_n          NAND2    r04c00 nand1        ~(bit 8 & ~ID read)
data_8            INV      r04c00 inv1         drives ``ahb_rdata[8]``
data_9_n          NOR2     r04c00 nor0         ~(bit 9 | ID read)
data_9            INV      r03c00 inv0         drives ``ahb_rdata[9]``
status_read_n     NAND2    r03c01 nand0        ~(read & global select & status offset)
status_bit        NOR2     r03c01 nor1         status read & BUS_ERROR
data_3_n          NOR2     r03c00 nor1         ~(bit 3 | status bit)
data_3            INV      r03c00 inv1         drives ``ahb_rdata[3]``
status_write_n    NAND2    r02c02 nand0        ~(write enable & global select & status offset)
status_write      INV      r03c03 inv0
hold              AOI22    r03c03 aoi220       BUS_ERROR & ~(status write & ``ahb_wdata[3]``)
hold_n            INV      r03c03 inv1
next_state        OAI22    r04c02 oai220       ``ahb_rst_n`` & (ERROR first cycle | hold)
================  =======  ==================  ================================================

Every input of a used gate is on a signal net. The AOI22 joins B1 and B2 on
the register's QN and the OAI22 A1 and B1 on the reset term, so no pair is
split. Each changed output keeps its port buffer, which now drives the
spare gates in place of the port, so the long wires from the read
multiplexer to the port buffers, which reach M7, stay as they are.

3 Terms
=======

The terms are written in ``eco/find_terms.py`` over register states and
input ports. The nets found, before the stage keeps those wired on M1 to M4
alone, and the net taken are listed below.

=================  ====================================  =====  =======  ===================
Term               Function                              Nets   Refused  Taken
=================  ====================================  =====  =======  ===================
address_0, 1, 2    ``u_ahb.addr_q[0]`` to ``[2]``        6,3,6  0        ``net9935`` (-),
                                                                         ``_013108_`` (+),
                                                                         ``_002155_`` (-),
                                                                         ``_002156_`` (-)
read_global        read phase & global select            3      0        ``_013336_`` (+)
write_global       write enable & global select          2      0        ``_060590_`` (+)
write_data_3       ``ahb_wdata[3]``                      3      0        ``net14272`` (+)
error_first        ``u_ahb.error_first_q``               1      0        ``_011816_`` (-)
reset              ``ahb_rst_n``                         19     56       ``net252`` (-)
status_select      STATUS select                         0      0        built from the bits
id_select          ID select                             0      0        built from the bits
=================  ====================================  =====  =======  ===================

No net carries the STATUS or ID select alone, as release 1.1 found for the
ID select, so both are built from the address bits. The 56 refused nets
matched ``ahb_rst_n`` on all random patterns but are ``ahb_rst_n`` ORed
with a write decode that no pattern reached (section 4).

4 Faults found on the way
=========================

e1 put the register on ``clknet_leaf_2__013014_``, a leaf under a register
clock gate, 211 um from the spare. The leaf search traced the leaf to its
root with the scan stitcher's procedure, which passes through clock gates.
This is the failing case of M-1 in the plan's review. The stage now follows
a leaf to ``hclk`` through buffers and inverters only.

e2 took ``_064989_`` for the inverted reset. It matched ``~ahb_rst_n`` on all
57,344 patterns, but it is ``~ahb_rst_n | (a2 & ~a1 & ~a0 & ...)``, the
reset ORed with a rare write decode, so a write to that address would have
cleared the new register. The frozen check passed, but sign-off
equivalence found the next state of the new register different. Every
matching net is now checked exactly over all values of the leaves of both
cones (at most 20), which refuses 56 nets, and e3 passed equivalence.

e3's whole sign-off run passed 28 checks and failed one item of the
electrical check: ``ahb_rdata[8]`` and ``ahb_rdata[9]`` were driven by a
NOR2 and a NAND2, with no buffer between logic and port. The change list now
ends each changed port on a spare inverter (e4, same gate count), and the
stage stops if a port is driven by any other kind. That stop was seen to
fail on a copy of the script with a NAND2 at ``ahb_rdata[8]``
("data_8 drives ahb_rdata[8] through a nand, not an inverter or buffer").

5 Layers and timing
===================

The 44 touched nets (the change's 30 own nets, the taps, the leaf, the scan
enable, the hop, the three ports and the tie nets of the used clusters)
were routed again on M2 to M4 with every other net held, with no router
violation and no wiring fault. The frozen check counts 44 nets rerouted and
finds no change in the base layers, pins, pin order, outline, V4 to V9 and
M5 to M9. The GDS of e4 differs from release 2.1's on the layers listed
below, in 23 of the 338 DRC windows
(``scripts/gds_window_diff.py``).

=========  ===========  ==================
GDS layer  Layer        Difference shapes
=========  ===========  ==================
20/0       M2           183
21/0       V1           103
25/0       V2           272
30/0       M3           233
35/0       V3           223
40/0       M4           110
=========  ===========  ==================

M1, V0 and every base layer are unchanged, so the masks made again are V1,
M2, V2, M3, V3 and M4. The abstract LEF of e4 equals release 2.1's byte for
byte (``make eco_lef_compare``).

The new paths at the stage's extraction are listed below. No hold cell was
needed; the spare buffers stay unused.

===============================  ===========  ==========
Endpoint                         Setup (ps)   Hold (ps)
===============================  ===========  ==========
new register D                   +1,925.0     +74.2
new register SI                  +4,748.3     +20.6
``registers_q[2097]`` SI         +4,694.6     +39.0
``ahb_rdata[3]``                 +777.0       +82.9
``ahb_rdata[8]``                 +883.3       +61.8
``ahb_rdata[9]``                 +841.9       +76.8
===============================  ===========  ==========

The hclk tree has 2,147 sinks with the new one (release 2.1: 2,146), and
its skew stays 13.7 ps (own clock report on e3 and e4).

6 Sign-off
==========

Trial e3 was judged by the whole sign-off once, with ``--record``, which
wrote the release 2.2 rows of ``runs/signoff.csv``. It passed 28 checks and
failed the port buffer item of the electrical check (section 4). e4 then
passed the electrical, equivalence and frozen checks on their own.

The first fresh-clone run, s14a, rebuilt release 2.1 and the change byte for
byte and then stopped on a missing file: ``make signoff`` made the layout of
the change but not the patched sources and their netlist, which the sign-off
configuration reads. The recipe now makes both (7b9d81e).

The release sign-off is s14, ``make signoff THREADS=8`` on a fresh clone of
7b9d81e with an empty HOME (56.3 minutes). It rebuilt the release 2.1 GDS
and DEF byte for byte (``runs/release_2_1.md5``), then the change in metal,
whose GDS and DEF equal those of e4 (``runs/release_2_2.md5``), and gave
``SIGNOFF PASS joigny_te_2_2: 30 passed; not applicable: antenna, rebuilt,
levels, faults``. Its figures against release 2.1 are listed below.

========================================  ================  ================
Figure                                    Release 2.1 s13   Release 2.2 s14
========================================  ================  ================
Cells added, removed, moved, resized      n/a               0, 0, 0, 0
Nets rerouted against release 2.1         n/a               44
Frozen base layers, pins, order, outline  n/a               0 changes
Frozen V4 to V9 and M5 to M9              n/a               0 changes
Worst setup at SS, every mode             +30.0 ps          +30.0 ps
Hold at SS and FF, every mode             +10.0 ps          +10.0 ps
Power on the sign-off workload            77.966 mW         77.968 mW
Trace-off power (goal 48.72 mW)           46.482 mW         46.483 mW
Static drop VDD, VSS                      0.50%, 0.49%      0.50%, 0.49%
Synthesized cells (patched sources)       69,198            69,568
Registers                                 11,957            11,958
Wire length                               879,708 um        880,203 um
hclk chain                                2,140             2,141
hclk skew (own clock report)              13.7 ps           13.7 ps
Gate-level runs (gatesim)                 24 of 24          24 of 24
Mutants caught, all and control           90%, 100%         90%, 100%
========================================  ================  ================

Both equivalence proofs of release 2.1 passed on the rebuilt base, the own
proof of the two final netlists passed, the seven own checks passed on
each layout, the bus error run passed on the release 2.2 final netlist and
failed as required on the release 2.1 one, and the gate activity test, the
trace-off test and the random starts (96 of 96) passed on the patched
sources (``runs/excerpts/signoff_s14.txt``). ``make release_2_2`` rebuilt
the release from 7b9d81e in ``build/release_2_2`` and found the GDS and DEF
of s14 byte for byte. The hand-off views and both
reports of the s14 layout are in ``runs/excerpts/handoff_s14.txt``.

7 Verification
==============

The bench patch adds the run ``bus_error`` and the same cases at the end of
``errors`` (17 cases, ``runs/excerpts/eco_bench_2_2.txt``), models bit 3 in
every STATUS read and changes the revision to 2. No run, case or check is
removed. On the release 2.1 RTL and on its synthesized and final netlists
the run fails with 93 errors, all of them reads of bit 3 at 1 that return 0
(91) and the two ID reads. On the release 2.2 netlists it passes from five
starts (``make eco_bench_gates``). The own proof of the two final netlists
(``make eco_equiv_base``) passed on e3 and e4, and was seen to fail on three
faulty copies (``runs/excerpts/eco_equiv_base_fail_once.txt``). The spare
check lists the 20 spares in use, finds no used input on a tie, and was seen
to fail on a controlling tie, on spares in use with no edit list and on a
listed spare not in use (``runs/excerpts/spare_check_fail_once_2_2.txt``).
The random starts, the gate activity test and the trace-off test passed on
the patched sources (96 of 96, 93 gates within bounds, every case).

8 Not done
==========

The DRC draws of the changed windows (M-4) are not complete. The default
draw of s14 and seeds 1 to 14, 15 of the 24 draws set beforehand, reached 21
of the 23 windows whose GDS changed and 254 of the 338 in all, with no
marker outside the rules that stock blocks also break
(``runs/excerpts/drc_draws_e4.txt``, ``runs/drc_windows_e4.tsv``). Windows
x05y05 (row hit rate 0.267, M2, V2 and M3 changed) and x00y08 (row hit rate
0.110, M3 changed) were reached by no draw. The last nine draws of the
budget were not run in this session.

The slack report by unit was not run on release 2.2.

The layout picture is not renewed: the change lies in six clusters on the
west side and shows at the picture's scale as no more than the release 2.1
layout does.

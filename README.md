# Joigny-TE

Joigny-TE is the per-core instruction trace encoder of a hypervisor-capable
server SoC. Every 1.875 GHz core clock cycle it takes a retire bundle of up to
eight instructions, rebuilds the address of every lane, filters the lanes with
16 address range comparators and the exception level, and turns the traced
lanes into compressed trace packets. A byte packer on the 937.5 MHz encoder
clock writes the stream into a 16 KiB FIFO of sixteen `fakeregfile_128x64`
SRAMs, and an AMBA ATB master on the 468.75 MHz ATB clock drains it to the
trace funnel. Configuration is a 32-bit AHB-Lite slave on the 200 MHz fabric
clock. The encoder never stalls the core: trace that cannot be kept is
dropped, and the stream restarts with an overflow packet and a full
synchronization.

The block is hardened as two levels in the ASAP7 kit from the same sources.
`joigny_te` is release 3.0, the 1.875 GHz speed grade with 16 comparators,
the 16 KiB FIFO and the L-shaped outline of release 2.2, for the SoC's bin
with LPDDR5X-7500 memory. `joigny_te_lite` is the derivative for the
family's smaller SoC: four comparators, an 8 KiB FIFO in eight
`fakeregfile_128x64` SRAMs, a 147.42 x 98.28 um rectangle, and the
requirements' own clocks (1.6 GHz core, 800 MHz encoder, 400 MHz ATB), with
the function, ports and port names of release 3.0. The sizes come from two
defines of `te_pkg`, set for the derivative by `designs/joigny_te_lite.json`,
which also selects the top module `joigny_te_lite`. Since release 4.1 each
level carries its own name in its layout and every view, so one library can
hold both; software tells the levels apart by `ID` (0x0000_0210 and
0x0000_0204). The specification is `doc/specification.rst` (section 20 for
the derivative). The tools of each step are named in `tools/README.rst`.

![Routed joigny_te, release 3.0: SRAM banks, the notch and the clock wires](runs/joigny_te_layout.png)
![Routed joigny_te_lite, releases 4.0 and 4.1: four SRAM banks in the northeast and the clock wires](runs/joigny_te_lite_layout.png)

## Targets and measured results

The current release is 4.1, commit `1dd1007`, and both levels are **signed
off**. The release run s19 is `make signoff THREADS=8 SIGNOFF_FLAGS=--record
SIGNOFF_RUN=s19` on a fresh clone of that commit with an empty HOME and a
build folder outside the checkout. It built and signed off both levels in
one run (73.5 minutes, make exit 0): `SIGNOFF PASS joigny_te: 29 passed`
and `SIGNOFF PASS joigny_te_lite: 28 passed`. Both trace-off configurations,
the proofs, the own checks, the slack reports by unit, both levels' hand-off
views with their name checks and reports, the family checks of both levels
together, the geometry check of the renamed derivative, the gate tests and
the directed tests of each level passed in the same run
(`runs/excerpts/signoff_s19.txt`, `directed_tests_s19.txt`,
`family_s19.txt`, `handoff_s19.txt`). Both layouts and every figure equal
those of release 4.0's run s18.

### joigny_te, release 3.0

The layout of `joigny_te` in s19 is byte for byte that of release 3.0
(`runs/release_3_0.md5`, s15, s16 and s18), and every figure that s19
recorded equals s16's, so the table keeps the figures of s16 (s18 and s19
also ran the lock check, which s16 ran as well). Rows marked 3.0 are the
targets that release 3.0 adds (specification, section 19.4), and rows
marked 4.1 those of release 4.1, measured in s19.

| Target                                      | Limit                          | Measured                                                             | Run                       |
|---------------------------------------------|--------------------------------|----------------------------------------------------------------------|---------------------------|
| Sign-off verdict                            | `SIGNOFF PASS`                 | `SIGNOFF PASS`: 29 passed; antenna, rebuilt, levels, faults and record not applicable | s16 |
| core_clk, enc_clk, atb_clk periods (func)   | 3.0: 0.5333, 1.0667, 2.1333 ns | 0.5333 ns core_clk; uncertainty 16, 32, 64 ps; sdc check passes      | s16                      |
| Setup at SS, func, shift, capture           | slack >= 0                     | +11.2 ps, gating checks included                                     | s16                      |
| Hold at SS and FF, every mode               | slack >= 0, 8 ps uncertainty   | +10.5 ps                                                             | s16                      |
| Endpoints with 70 ps of setup room          | 3.0: reported; hclk, atb_clk all | 90.7% of 26,469 (u_byte_queue 56.5%, u_clkgen 46.2%, u_retire 72.9%); every hclk and atb_clk endpoint above 250 ps; SRAM inputs +46.8 ps, gate enables +47.7 ps | own slack report, s16 |
| Clock gate enables                          | slack >= 0 at SS and FF        | worst +47.7 ps setup at SS, +65.3 ps hold at FF (93 gates)          | own gate slack report, s16 |
| Pins, pin order, outline, macro places      | 3.0: those of release 2.2      | frozen check against the release 2.2 DEF, 4 of 4 items              | s16                      |
| Utilization over the L, spares included     | 62.0%                          | 61.6% routed (cells 12,026.9 um2 with taps, SRAMs 4,494.3 um2)       | own floorplan check, s16 |
| SLVT share of instances                     | 25%, planned 15%               | 15.31% (12,765 of 83,393)                                            | own SLVT check, s16      |
| Power on the sign-off workload (TT)         | 3.0: 88.6 mW                   | 84.73 mW (SRAMs estimated)                                           | s16                      |
| Power with trace off, same window           | 3.0: 51.6 mW                   | 47.41 mW: logic 15.41 mW, 31.4% of release 1.1's 41.80 mW scaled to 1.875 GHz | s16; split by group on s15's run |
| Retire to FIFO write                        | 20 cycles                      | 17 cycles                                                            | bench workload, s16      |
| Retired instructions a core_clk cycle       | 8                              | 8                                                                    | bench workload, s16      |
| ATB bytes an atb_clk cycle                  | 16                             | 16                                                                   | bench workload, s16      |
| Insertion delay, core_clk                   | 380 ps                         | 252.8 ps mean, 260.6 ps latest                                       | own clock report, s16    |
| Insertion delay, enc_clk / atb_clk          | 450 ps                         | 259.6 / 257.1 ps latest                                              | own clock report, s16    |
| Skew in each domain                         | 60 ps                          | 16.1 / 10.9 / 8.9 / 12.6 ps (core, enc, atb, hclk)                   | own clock report, s16    |
| Skew at crossing registers, each direction  | 60 ps                          | 9.0 ps worst register pair at SS and FF; 12.9 ps over all crossing and SRAM pins (estimate) | own crossing skew, s16 |
| Registers within 20 um of a spare cluster   | every one                      | every one of 11,958, farthest 17.96 um; 69 clusters                  | own spare check, s16     |
| Port budgets, 5% OCV                        | as specified                   | sdc, slack and clocks checks pass                                    | s16                      |
| Signal layers                               | M1 to M7                       | M2 to M7, routing check passes                                       | s16                      |
| Static IR drop                              | 3% a rail                      | 0.60% (estimate)                                                     | s16                      |
| Instances                                   | 170,000                        | 69,497 synthesized, 83,393 placed                                    | s16                      |
| Equivalence with the RTL                    | proved                         | sign-off equiv and rtl pass; own proofs of both netlists             | s16                      |
| DRC, LVS, routing                           | clean                          | pass; 8 draws reached 218 of 338 windows, no marker outside the stock rules | s16; 8 draws on the same GDS |
| Scan chains                                 | 7 family + 1 hclk, no mixing   | 5 x 1,803 core, 337 enc, 453 atb, 2,141 hclk; all shift              | own scan check, s16      |
| Mutants caught, line and branch coverage    | 85% and 70%; 90%               | 90% of the draw of 30 (27 caught), 100% of 20 control mutants; 99.63% lines, 98.60% branches | s16                      |
| Bench runs on the RTL and both netlists     | every run passes               | 16 of 16 bench runs, 24 of 24 gate-level runs                        | s16                      |
| Bench weakness W-1, surviving mutants       | a test or a proof each         | stalled-ATB bench 3 of 3 cases on the RTL and the final netlist; unit benches of survivors 11 and 19 pass; survivor 21 proved equal; each seen to fail on its faulty copy | s16; `directed_tests_s16.txt` |
| Names in every hand-off view                | 4.1: the level's name          | 14 of 14 items name `joigny_te`; both levels merge and link in one session, one cell of each name a corner | s19; `family_s19.txt` |
| Minimum core reset, STATUS after it         | 4.1: 38 cycles (20.27 ns)      | 10 of 10 hclk offsets read `OVERFLOWED` 0 on the RTL and the final netlist; shortest passing 17 cycles; the copy with one more stage passes (listed miss) | s19; `directed_tests_s19.txt` |

### joigny_te_lite, release 4.1

The derivative's targets (specification, section 20.11, and its locked
limits) are listed below against run s19. Its layout is that of n1, the
geometry of release 4.0's first full pass l1 under the name
`joigny_te_lite` (`runs/release_4_1.md5`; renamed back, its DEF and GDS
equal l1's byte for byte), and every figure equals that of s18.

| Target                                          | Limit                          | Measured                                                                                                                                    | Run                              |
|-------------------------------------------------|--------------------------------|---------------------------------------------------------------------------------------------------------------------------------------------|----------------------------------|
| Sign-off verdict                                | `SIGNOFF PASS`                 | `SIGNOFF PASS`: 28 passed; frozen, antenna, rebuilt, levels, faults and record not applicable                                               | s19                              |
| core_clk, enc_clk, atb_clk periods (func)       | 0.625, 1.25, 2.5 ns            | 0.625 ns core_clk; uncertainty 19, 38, 75 ps; sdc check passes                                                                              | s19                              |
| Setup at SS, func, shift, capture               | slack >= 0                     | +27.3 ps, gating checks included                                                                                                            | s19                              |
| Hold at SS and FF, every mode                   | slack >= 0, 8 ps uncertainty   | +10.0 ps                                                                                                                                    | s19                              |
| Endpoints with 70 ps of setup room              | reported; hclk, atb_clk all    | 90.8% of 15,700 (u_byte_queue 61.7%, u_context 78.9%, u_clkgen 88.5%); every hclk and atb_clk endpoint, the least +346.5 ps                 | own slack report, s19            |
| Clock gate enables                              | slack >= 0 at SS and FF        | worst +127.0 ps setup at SS, +91.1 ps hold at FF (36 gates)                                                                                 | own gate slack report, s19       |
| Outline                                         | 14,489 um2 (locked goal)       | 147.42 x 98.28 um, 3:2, goal on `die_area_um2` passes                                                                                       | s19                              |
| Utilization over the rectangle, spares included | 60.0% to 62.0%                 | 61.40% routed (cells 6,326 um2 with taps, SRAMs 2,247 um2 over 13,962 um2)                                                                  | own floorplan check, s19         |
| SLVT share of instances                         | 25%, planned 10%               | 5.63% (2,403 of 42,656)                                                                                                                     | own SLVT check, s19              |
| Power on the sign-off workload (TT)             | 52.0 mW                        | 45.73 mW (SRAMs estimated)                                                                                                                  | s19                              |
| Power with trace off, own window                | 30.0 mW                        | 26.70 mW, 5157 to 5205 ns of the filter run                                                                                                 | s19                              |
| Retire to FIFO write                            | 20 cycles                      | 17 cycles                                                                                                                                   | bench workload, s19              |
| Retired instructions a core_clk cycle           | 8                              | 8                                                                                                                                           | bench workload, s19              |
| ATB bytes an atb_clk cycle                      | 16                             | 16                                                                                                                                          | bench workload, s19              |
| Insertion delay, core_clk                       | 380 ps                         | 246.6 ps mean, 262.1 ps latest                                                                                                              | own clock report, s19            |
| Insertion delay, enc_clk / atb_clk              | 450 ps                         | 247.0 / 252.8 ps latest                                                                                                                     | own clock report, s19            |
| Skew in each domain                             | 60 ps                          | 23.0 / 7.7 / 19.2 / 5.4 ps (core, enc, atb, hclk)                                                                                           | own clock report, s19            |
| Skew at crossing registers, each direction      | 60 ps                          | 11.6 ps worst register pair at SS and FF; 19.1 ps over all crossing pins (estimate)                                                         | own crossing skew, s19           |
| Registers within 20 um of a spare cluster       | every one                      | every one of 7,182, farthest 17.77 um; 36 clusters                                                                                          | own spare check, s19             |
| Port budgets, 5% OCV                            | as specified                   | sdc, slack and clocks checks pass                                                                                                           | s19                              |
| Signal layers                                   | M1 to M7                       | M2 to M7, routing check passes                                                                                                              | s19                              |
| Static IR drop, 2 mW a macro                    | 3% a rail                      | 0.46% (estimate)                                                                                                                            | s19                              |
| Instances                                       | 114,000 (estimate 57,000)      | 35,464 synthesized, 42,656 in the final netlist                                                                                             | s19                              |
| Equivalence with the RTL                        | proved                         | sign-off equiv and rtl pass; own proofs of both netlists                                                                                    | s19                              |
| DRC, LVS, routing                               | clean                          | pass; 8 draws reached 115 of 150 windows, no marker outside the stock rules                                                                 | s19; 8 draws on l1's geometry   |
| Scan chains                                     | by family, hclk alone, 200 MHz | 5 x 1,162 core, 333 enc, 446 atb, 581 hclk; all shift                                                                                       | own scan check, s19              |
| Mutants caught, line and branch coverage        | 85% and 70%; 90%               | 93.3% of the draw of 30 (28 caught), 100% of 20 control mutants; 99.63% lines, 98.60% branches                                              | s19                              |
| Bench runs on the RTL and both netlists         | every run passes               | 16 of 16 bench runs, 24 of 24 gate-level runs                                                                                               | s19                              |
| Directed cases of the derivative                | each passes and fails once     | FIFO wrap, full FIFO and comparators at three seeds each, with a bundle across the wrap, a core and an ATB reset in mid-case and comparators 0 to 3 judged by their lanes: 9 of 9 on the RTL and the final netlist; six faulty copies fail | s19; `make lite_tests_fail_once` |
| Names in every hand-off view                    | 4.1: the level's name          | 14 of 14 items name `joigny_te_lite`; the names of the two levels differ | s19; `family_s19.txt` |
| Minimum core reset, STATUS after it             | 4.1: 32 cycles (20.00 ns)      | 8 of 8 hclk offsets read `OVERFLOWED` 0 on the RTL and the final netlist; shortest passing 15 cycles; the copy with one more stage passes (listed miss) | s19; `directed_tests_s19.txt` |

## Release 4.1

Release 4.1 (specification, sections 3.2 and 20.12) gives the derivative
its own name in its layout and every view, and changes no function, pin,
outline or timing target. `rtl/joigny_te.sv` declares `joigny_te`, or
`joigny_te_lite` when the design file defines `TE_LITE`, and every bench
instantiates the module that its defines select. `joigny_te`'s netlist and
layout stay byte for byte those of release 3.0. The derivative's layout,
renamed back to `joigny_te`, equals release 4.0's l1 byte for byte in its
DEF and GDS (`make geometry_check`). A first form that named the module by
a macro hid the top from sign-off's mutant run, which finds it by its text,
and caught no mutant (trial ln1); the module lines are now written out.

The hand-off now checks every view of each level for its name (14 items),
merges both levels' GDS with cell clashes reported and links one instance
of each level in one session with a slow and a fast corner, counting each
cell once a corner (`make family_checks`). Each step fails on views with the
release 4.0 names, made by renaming and once on the real release 4.0 views.
The exceptions report reads the sign-off record by exact level and fails on
a record of the other level alone.

The minimum of `core_rst_n` is the longer of 32 core_clk cycles and 20 ns,
38 cycles at `joigny_te`'s 0.5333 ns. The bench's reset-length runs take it
from the period, and a new directed bench starts the reset at every core_clk
offset of an hclk period and requires `OVERFLOWED` clear at the first read;
the shortest length passing every offset is 17 and 15 cycles. The log
comparison now takes the release 4.0 bench as its baseline at both levels
and leaves out only `joigny_te`'s reset-length run, saying so. The
derivative's directed cases run three seeds each with resets in mid-case and
lane checks of comparators 0 to 3. The review rows V-1 to V-4 and R4.1-1 to
R4.1-4 (design review, section 12) name their runs, and the run record is
`runs/release_4_1.rst`.

| Step | Command | Record |
|---|---|---|
| Both levels: layout, sign-off, trace-off figure, proofs, own checks, hand-off with name checks and reports, family checks, gate and directed tests | `make signoff THREADS=8` | `runs/release_4_1.rst`, `runs/excerpts/signoff_s19.txt` |
| Names of one level's views | `make handoff RUN=NAME` (ends in `make name_check`) | `runs/excerpts/family_s19.txt` |
| Both levels in one library, and the fail-once runs on the old names | `make family_checks family_checks_fail_once` | `runs/excerpts/family_s19.txt` |
| Sign-off record by level, both directions | `make exceptions_record_fail_once` | `runs/release_4_1.rst`, section 3 |
| Derivative's geometry against release 4.0 | `make geometry_check geometry_check_fail_once` | `runs/release_4_1.rst`, section 1 |
| Core reset minimum, RTL and netlist, sweep and faulty copy | `make reset_min_test reset_min_gates reset_min_sweep reset_min_fault_sweep reset_min_fail_once` | `tests/reset_min/README.rst` |
| Bench logs against release 4.0 at a level | `make bench_compare bench_compare_fail_once` | `tb/README.rst` |
| Both levels from the release commit, byte for byte | `make release_4_1` | `runs/release_4_1.md5` |

## Release 4.0

Release 4.0 (specification, section 20) adds the derivative `joigny_te_lite`.
`te_pkg` takes the comparator count and the FIFO depth from two defines with
`joigny_te`'s values as defaults, and derives the bank select, rows, byte
pointer and comparator groups from them (one C5 address copy, shadow gate
group and filter gate group for every four comparators). `joigny_te`'s
synthesized netlist stayed byte for byte that of release 3.0, so its layout
did too. The derivative's first synthesis gave 35,472 instances against the
estimate of 57,000, and one address copy left `u_lane_pc` 1,848 registers
of 3,384 (`runs/release_4_0.rst`, section 1).

The outline is a 3:2 rectangle sized from the routed estimate at 61% and
fixed at its first full pass. The four banks stand as two rows of two in the
northeast: the wire estimate written before the trial favoured one row along
the north edge by 7%, but the placement trial gave 27% less FIFO wire and
the better placed slack for two rows of two. The first full pass, l1, met
every target without a closure step (+21.3 ps in the flow, +27.3 ps at
sign-off), so the ECO stage only touched hold.

The top-level bench takes its 16 KiB and 16-comparator figures from
`te_pkg`; at `joigny_te`'s sizes every run's log equals that of the release
3.0 bench (`make bench_compare`), and at four comparators every kind of
filter range is still tested. New directed cases cover the FIFO wrapping at
512 words behind a stalled ATB, a full 8 KiB FIFO with its overflow restart,
and the registers of comparators 4 to 15 with `ID`; each was seen to fail on
a faulty copy. The release 3.0 directed tests run at the derivative's sizes
too. The review rows L-1 to L-4 (design review, section 11) name their runs.

Run s17, the first release run on `ce28385`, gave `SIGNOFF PASS` for both
levels but stopped in the derivative's own checks: the floorplan check of
the rectangle still took the width fixed after l1 for a setting of the L.
The check now holds the die to that width (it fails on a setup fixing
148.23 um), and s18 ran every step again on `34449a4` with make exit 0. Both
layouts of s18 are byte for byte those of s17, and its figures equal
s17's. `make release_4_0`, which points at `34449a4`, rebuilt both levels
from that commit byte for byte in 11.0 minutes (`runs/release_4_0.md5`),
and `make release_3_0` still rebuilds `262060d` byte for byte (7.1 minutes).

| Step | Command | Record |
|---|---|---|
| Both levels: layout, sign-off, trace-off figure, proofs, own checks, slack report by unit, gate and directed tests | `make signoff THREADS=8` | `runs/release_4_0.rst`, `runs/excerpts/signoff_s18.txt` |
| One level | `make final DESIGN=joigny_te_lite`, and the same `DESIGN=` on every rule below | |
| Bench logs against release 3.0, and the fail-once run | `make bench_compare bench_compare_fail_once` | `tb/README.rst` |
| Directed cases of the derivative, RTL and netlist, and their fail-once runs | `make lite_tests lite_gates lite_tests_fail_once` | `tests/lite/` |
| Census by unit of both levels | `make synth_units` | `runs/release_4_0.rst`, section 1 |
| DRC draws and their union | `SEEDS="default 1 2 3 4 5 6 7" CONFIG=signoff/joigny_te_lite.toml BUILD=build/joigny_te_lite scripts/drc_draws.sh OUT` | `runs/drc_windows_l1.tsv`, `runs/excerpts/drc_draws_l1.txt` |
| Both levels from the release commit, byte for byte | `make release_4_0` | `runs/release_4_0.md5` |

## Release 3.0

Release 3.0 (specification, section 19) takes the release 2.2 function into
`rtl/` and `tb/` natively; the patch and metal-only flow of release 2.2 left
main, and `make release_2_2` rebuilds it from its commit. The first trial,
t30a, ran the release 2.2 RTL with the release 2.2 flow settings at the new
clocks. Its placement missed 568 endpoints by up to 47.2 ps (byte queue,
comparators, sync scheduler, `clk_align`, and the byte rotation into the
SRAM data pins on enc_clk), and the clock stage's repair closed them all, so
no stage was added and no RTL was changed (17 cycles from retire to FIFO
write). `rtl/` equals the release 2.2 patched sources file for file, so no
unit proof against release 2.2 applies; sign-off's equiv and rtl checks and
the own proofs of both netlists against the RTL stand. t30a broke two other
limits instead, 26.45% SLVT and 62.1% utilization, because the repair sizes
the whole block, at the clock stage and again on the routes. The closure and area tables were committed before
any change (`runs/release_3_0.rst`).

The flow now repairs the routes only on the failing paths' cells, and after
the clock stage's repair it takes sizes and SLVT cells back by slack,
keeping 70 ps on the paths with room and 25 ps on the others (t30e: 61.6%,
15.3% SLVT, +9.9 ps in the flow, +11.2 ps at sign-off). The trees of release
2.2 are kept, at 253 ps of insertion and 9 to 16 ps of skew. The abstract
LEF equals release 2.2's byte for byte.

Run s15 on `3993746` was open only on two runs of the locked bench at the
new period. Both were faults of the bench's expectations, and the lock took
the correction that the project proposed (bench correction 2). The
correction leaves one weakness: a loss with a full FIFO ahead of a later ATB
reset may read `OVERFLOWED` 0 in the locked bench. A directed bench of its
own, `tests/atb_loss`, now requires 1 there, on the RTL and on the final
netlist. Three mutants of the draw of 30 still survive the locked bench,
because the block's ports cannot show them; unit benches of `te_regs` and
`te_packer` catch two, and a proof shows the third equal to the unchanged
byte queue. Each of these tests was seen to fail on its faulty copy (design
review, section 10). The release run s16 on `262060d` then gave `SIGNOFF
PASS` with the layout of s15 byte for byte, and `make release_3_0`, which
now points at `262060d`, rebuilt that commit byte for byte in 6.3 minutes
(`runs/release_3_0.md5`).

| Step | Command | Record |
|---|---|---|
| Layout, sign-off, trace-off figure, proofs, own checks, slack report by unit, gate and directed tests | `make signoff THREADS=8` | `runs/release_3_0.rst`, `runs/excerpts/signoff_s16.txt` (s15: `signoff_s15.txt`) |
| Stalled-ATB bench on the RTL and the final netlist, and on its faulty copy | `make atb_loss_test atb_loss_gates atb_loss_fail_once` | `tests/atb_loss/README.rst`, `runs/excerpts/directed_tests_s16.txt` |
| Unit benches and proof of the surviving mutants, and their fail-once runs | `make unit_tests mutant_proof unit_tests_fail_once mutant_proof_fail_once` | `tests/units/README.rst`, `runs/excerpts/directed_tests_s16.txt` |
| Slack report by unit and clock, with causes | `make slack_units` | `runs/excerpts/slack_units_t30.txt` |
| Hand-off views and checks, excepted paths, crossing skew, gate slacks | `make handoff RUN=NAME`, `make handoff_reports` | `runs/excerpts/handoff_t30e.txt` |
| DRC draws and their union | `scripts/drc_draws.sh` | `runs/drc_windows_t30e.tsv`, `runs/excerpts/drc_draws_t30e.txt` |

## Release 2.2, the 1.6 GHz grade

Release 2.2, commit `7b9d81e`, added `STATUS.BUS_ERROR` and `ID.REVISION` 2
by a change in metal alone on the release 2.1 layout, and was signed off by
run s14 (`SIGNOFF PASS`, 30 checks). It stays the 1.6 GHz grade and is
rebuilt from its commit by `make release_2_2` (`runs/release_2_2.md5`),
which was run again after release 3.0 and found its GDS and DEF byte for byte
in 6.8 minutes; its abstract LEF equals release 3.0's byte for byte. Its
figures at 0.625 ns are listed below.

| Figure | Release 2.2 (s14) |
|---|---|
| Setup at SS, hold at SS and FF | +30.0 ps, +10.0 ps |
| Power, power with trace off | 77.968 mW, 46.483 mW |
| Utilization over the L, SLVT share | 61.55%, 5.6% |
| Endpoints with 70 ps of setup room | 94.4% (release 2.1), u_byte_queue 65.7% |
| Insertion core and divided, skew, crossing skew | 298.9 / 284.9 ps, 23.1 ps, 16.6 ps |
| Cells changed against release 2.1, masks made again | 0; V1 to V3 and M2 to M4 |

Its records are `runs/release_2_2.rst`, `runs/excerpts/signoff_s14.txt`,
`runs/excerpts/handoff_s14.txt` and `runs/drc_windows_e4.tsv`.

## Earlier releases

Each release is rebuilt from its commit by `make release_1_0` to
`make release_4_1` and compared byte for byte with `runs/release_*.md5`.

| Release | Commit | Sign-off | Change | Records |
|---|---|---|---|---|
| 2.1 | `5053372` | s13, `SIGNOFF PASS`, 30 checks | 66 spare clusters paid by area recovery | `runs/release_2_1.rst`, `signoff_s13.txt`, `handoff_s13.txt` |
| 2.0 | `b33e4c2` | s12, `SIGNOFF PASS`, 30 checks | 93 register clock gates | `runs/release_2_0.rst`, `signoff_s11.txt`, `signoff_s12.txt` |
| 1.1 | `e9b5dc4` | s10, `SIGNOFF PASS`, 31 checks | `OVERFLOWED` write-one-to-clear, `ID.REVISION`, by ECO | `runs/eco_1.rst`, `signoff_s10.txt` |
| 1.0 | `089cdaa` | s7, `SIGNOFF PASS`, 29 checks | first release | `runs/signoff_3.rst`, `runs/freeze.rst`, `runs/handoff.rst` |

## Open items

- `joigny_te_lite`: 35 of the 150 DRC windows were reached by none of the
  eight draws of the budget, 27 of them over the register files and their
  channels and 8 along the die's edges (`runs/drc_windows_l1.tsv`).
- `joigny_te_lite`: the trace-off window rests on sign-off's own bench run
  for the beats and traced bundles and on the project's simulator, 15 ns
  apart at the step's end, for the CTRL writes and SRAM accesses; no single
  run showed all of them. The window keeps clear of both timings.
- The reset minimum case passes on the copy whose cleared `OVERFLOWED`
  takes one more hclk stage, at both levels, because about 11 ns of the 20 ns
  minimum is margin in simulation (`make reset_min_fail_once` fails, a listed
  miss, `runs/excerpts/reset_min_fail_once.txt`). The sweep sees the copy,
  which needs 26 and 23 cycles against the RTL's 17 and 15.
- When an overflow restart is still owed at the start of a core reset, as
  after an ATB reset that ended after the core reset with no traced bundle
  since, `OVERFLOWED` reads 0 at the first read after the core reset and 1
  five hclk cycles later with no new loss; the port behaviour document,
  section 7.3, ends the restart at a core reset. Seen on a scratch copy of
  the bench, not covered by a committed test, and not changed in release
  4.1, which changes no function.
- Runs of the bench other than `reset_lengths`, and `tests/atb_loss`, still
  hold `core_rst_n` for 32 cycles at 0.5333 ns, under the new 38-cycle
  minimum, so that their logs still compare; they pass on the margin above.
- `joigny_te_lite`: the directed cases run one period; each reset stands
  alone with nothing else in flight, and only ISA 0 lanes of one context are
  used. The unit benches run at their own fixed clocks at either size.
- The bench's log comparison covers the 12 runs of each design file in the
  project's simulator only; a drain point added to the errors run for 8 KiB
  does not act at 16 KiB with seed 1 but could with other seeds.
- The one-session link of both levels times only unconstrained arrivals,
  since its top has no port delays; it checks the link and the cell counts.
- Survivors 11 and 19 of the mutant draw are caught only by unit benches,
  since the block's ports cannot show them under the specified reset
  lengths; the occupancy survivor of `te_byte_queue` (21 in the unit
  bench's numbering, 22 in sign-off's draw) is proved equal to the
  unchanged unit in the functional mode only (design review, section 10).
- The stalled-ATB bench judges a packer drop in two of its three cases; in
  the third a held-back bundle also sets the bit. It runs one seed and one
  period.
- The SLVT share is 15.31%, just over the planned 15% (limit 25%).
- DRC: 120 of the 338 windows were reached by none of the eight draws of the
  budget (50 in the notch, 10 on its edge, 50 on the register files, 10 of
  cells only; `runs/drc_windows_t30e.tsv`).
- Only 56.5% of `u_byte_queue`'s endpoints keep 70 ps of setup room, so a
  metal-only fix there needs more than a spare gives.
- The bench still counts a `clk_align` pulse edge in reset as an atb_clk
  edge whatever the phase before it; the design raises atb_clk there only
  from phase 3. This falls in reset, after the outputs are known.
- The trace-off window is a short stretch of the filter run, the only
  trace-off period with traffic and no trace in flight that a locked run
  holds.
- The idle gates are proved only with their enables held open; their closing
  rests on the bench, the RTL assertions and the gate activity test.
- The register file has a typical-only timing and power view and no layout;
  its figures are estimates and its corrected LEF is to be confirmed.
- Equivalence compares with `scan_en` and `scan_mode` at 0; no ATPG was
  run. The static drop uses ideal supplies on the M9 pins, and the slow and
  fast SPEF are the same.
- `ahb_ready` is tied to `ahb_readyout` in the bench, so a wait state held
  by another slave is not exercised, and the set and clear timing of
  `BUS_ERROR` cannot be told from one edge later at the ports.

## Build and test

The test command is `make ci`, which CI runs through `.ci/run`. For each
level it runs the sign-off command on the lock, the design, the bench,
coverage and mutants, the gate activity and trace-off tests and the
random-start runs, the directed tests with their fail-once runs, the flow at
full size, the early checks on the placement with the spares, both proofs
against the RTL, the directed benches on the final netlist and the own
checks. It also compares the bench's logs with release 4.0's at both
levels, runs the core reset minimum cases and the sweep of their faulty copy,
checks both layouts byte for byte against `runs/release_4_1.md5` and the
renamed derivative against release 4.0, writes both levels' hand-off views
with their name checks, runs the family checks with their fail-once runs on
the old names and the record check, runs the frozen check of `joigny_te`,
and ends with a line `N passed, M failed`. Both layouts are built in the
background while the RTL steps run. A trial of `.ci/run` on a fresh clone
of commit `1dd1007` beside the lock folder with an empty HOME gave 27 passed
and 0 failed in 17.3 minutes; its layout step found both layouts of s19 byte
for byte. `make signoff` runs outside CI.

| Target | Result |
|---|---|
| `make final` | layout, fill, GDS and views in `build/joigny_te/`; `DESIGN=joigny_te_lite` builds the derivative in `build/joigny_te_lite/`, as for every rule below |
| `make equiv` | synthesized and final netlists against the RTL |
| `make own_checks` | floorplan and scan rules, spare clusters, clock report, crossing skew, four-state run, scan shift, SLVT share |
| `make slack_units`, `make gate_slack` | setup room by unit, clock, endpoint kind and cause; enable slack of the clock gates |
| `make gate_activity`, `make trace_off_test` | the gate tests of `tests/` |
| `make atb_loss_test`, `make atb_loss_gates` | the stalled-ATB bench on the RTL and on the final netlist |
| `make unit_tests`, `make mutant_proof` | the unit benches and the proof of the surviving mutants |
| `make atb_loss_fail_once`, `make unit_tests_fail_once`, `make mutant_proof_fail_once` | the same tests on their faulty copies, which they must fail |
| `make random_start` | the bench from random two-state starts of the RTL |
| `make handoff RUN=NAME`, `make handoff_reports` | hand-off views with manifest and checks, and the reports |
| `make bench_compare`, `make lite_tests`, `make lite_gates` | the bench's logs against release 4.0; the derivative's directed cases on the RTL and the final netlist |
| `make reset_min_test`, `make reset_min_gates`, `make reset_min_sweep`, `make reset_min_fault_sweep` | the core reset minimum at every hclk offset on the RTL and the final netlist, the shortest passing length, and that length on the faulty copy |
| `make name_check`, `make family_checks`, `make family_checks_fail_once` | the names in one level's views; both levels merged and linked in one session; the same on views with the old names |
| `make geometry_check`, `make exceptions_record_fail_once` | the renamed derivative against release 4.0; the sign-off record read by exact level |
| `make signoff` | for both levels, the layout from a clean build folder, the whole sign-off, the trace-off figure, proofs, own checks, hand-off and reports, gate tests and directed tests, then the family, geometry and record checks |
| `make release_1_0` to `make release_4_1` | a release from its commit, checked byte for byte |

Required tools: the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, Verilator, OpenROAD and KLayout for
pictures and the GDS merge, and the installed sign-off command `signoff`.
Only a `SIGNOFF PASS` of that command counts as signed off. `tb/pending`
and `signoff/pending` have no entry.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface behaviour, microarchitecture, review table, integration notes |
| `rtl/` | RTL of releases 3.0 to 4.1, sized by two defines of `te_pkg`; `TE_LITE` selects the derivative's module name |
| `designs/` | design file of `joigny_te_lite` (its top, the defines and its clocks); `design.json` is `joigny_te`'s |
| `tb/`, `model/` | testbench (release 3.0's with bench correction 2, its sizes taken from `te_pkg`, its core reset minimum from the period) and the locked reference model |
| `tests/` | gate activity monitor, trace-off, stalled-ATB, reset minimum and derivative benches with the cases in `tests/cases/`, unit benches |
| `constraints/` | SDC of the func, shift and capture modes; `joigny_te_lite.sdc` is the derivative's func mode |
| `flow/` | floorplan, power grid, scan, placement, spare cell, clock, routing and ECO scripts, a folder for each level; hand-off, reports and the checks of both levels together |
| `tools/` | tool commands, synthesis script, hooks, versions |
| `signoff/` | sign-off configurations, locked limits, the cut DEFs of releases 1.1, 2.0 and 2.2 |
| `scripts/` | own checks and reports, name checks, GDS merge and link of both levels, geometry check, DRC draws, power groups, faulty RTL copies and the integration steps |
| `runs/` | run table, run records, layout picture and report excerpts |

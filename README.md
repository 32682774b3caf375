# Joigny-TE

Joigny-TE is the per-core instruction trace encoder of a hypervisor-capable
server SoC. Every 1.6 GHz core clock cycle it takes a retire bundle of up to
eight instructions, rebuilds the address of every lane, filters the lanes with
16 address range comparators and the exception level, and turns the traced
lanes into compressed trace packets. A byte packer on the 800 MHz encoder clock
writes the stream into a 16 KiB FIFO of sixteen `fakeregfile_128x64` SRAMs,
and an AMBA ATB master on the 400 MHz ATB clock drains it to the trace funnel.
Configuration is a 32-bit AHB-Lite slave on the 200 MHz fabric clock. The
encoder never stalls the core: trace that cannot be kept is dropped, and the
stream restarts with an overflow packet and a full synchronization.

The block is hardened as one level, `joigny_te`, in the ASAP7 kit. The
specification is `doc/specification.rst`. Release 2.0 gates the clocks of
9,225 of its 11,957 registers with 93 register clock gates. Release 2.1 adds
66 clusters of spare cells for metal-only changes after tape-out and pays
for them by area recovery, with the RTL, function, pins and outline of
release 2.0. Release 2.2 adds a sticky bus error status bit and moves
`ID.REVISION` to 2 by a change in metal alone on the release 2.1 layout,
with 20 of those spares.

![Routed joigny_te, release 2.1, whose base layers release 2.2 keeps: SRAM banks, the notch and the clock wires](runs/joigny_te_layout.png)

## Targets and measured results

The current release is 2.2, commit `7b9d81e`. Its targets are listed below
against the figures of run s14, which is `make signoff THREADS=8` on a fresh
clone of that commit with an empty HOME. It rebuilt release 2.1 byte for
byte, made the change in metal on it and judged the result with the release
2.2 configuration, `signoff/joigny_te_2_2.toml`. The sign-off verdict of
s14 is `SIGNOFF PASS` with 30 checks, so release 2.2 is **signed off**. The
proofs, the seven own checks of each layout and the gate tests passed.
Rows marked 2.1 and 2.2 are the targets that those releases add
(specification, sections 17.7 and 18.5).

| Target                                      | Limit                          | Measured                                                             | Run, commit               |
|---------------------------------------------|--------------------------------|----------------------------------------------------------------------|---------------------------|
| Sign-off verdict                            | `SIGNOFF PASS`                 | `SIGNOFF PASS`, 30 checks, gatesim 24 of 24                          | s14, 7b9d81e              |
| Power on the sign-off workload (TT)         | 80.0 mW; 2.1, 2.2: 78.5 mW     | 77.97 mW (release 2.1: 77.97 mW; SRAMs estimated)                    | s14, 7b9d81e              |
| Logic power with trace off, same window     | 40% of release 1.1's           | 14.48 mW, 34.6% of 41.80 mW (46.48 against 73.80 mW in all)          | s14; 1.1: `power_r11.txt` |
| Routed standard cell area, spares included  | 2.1: 11,878 um2 (release 2.0)  | 11,867 um2, of it 129 um2 of spares                                  | s14, 7b9d81e              |
| Utilization over the L, spares included     | 2.1: 61.6% (release 2.0)       | 61.6% routed (61.55%)                                                | own floorplan check, s14  |
| Pins, pin order, outline, base layers       | 2.2: those of release 2.1      | frozen check against the release 2.1 DEF, 0 changes                  | s14, 7b9d81e              |
| Registers within 20 um of a spare cluster   | 2.1: every one                 | every one of 11,957, farthest 17.98 um                               | own spare check, s14      |
| core_clk setup at SS, func, shift, capture  | 0.625 ns, slack >= 0; 2.1: +20 ps | +30.0 ps, gating checks included                                  | s14, 7b9d81e              |
| enc_clk, atb_clk, hclk setup                | 1.25, 2.5, 5.0 ns              | met (worst of all clocks above)                                      | s14, 7b9d81e              |
| Endpoints with 70 ps of setup slack at SS   | reported                       | 94.4% (release 2.0: 95.1%); u_byte_queue lowest at 65.7%             | own slack report, r24 (2.1) |
| Hold at SS and FF, every mode               | slack >= 0, 8 ps uncertainty   | +10.0 ps                                                             | s14, 7b9d81e              |
| Clock gate enables                          | slack >= 0 at SS and FF        | worst +112.3 ps setup at SS, +70.5 ps hold at FF (93 gates, spares left out) | own gate slack report, s14 |
| Port budgets, uncertainty, 5% OCV           | as specified                   | sdc, slack and clocks checks pass                                    | s14, 7b9d81e              |
| Die area at the frozen outline              | 33,750 um2                     | 33,732 um2 (259.74 x 129.87 um)                                      | s14, 7b9d81e              |
| Insertion delay, core_clk                   | 380 ps                         | 284.9 ps mean, 298.9 ps latest, gated sinks included                 | own clock report, s14     |
| Insertion delay, enc_clk / atb_clk          | 450 ps                         | 284.9 / 283.2 ps latest                                              | own clock report, s14     |
| Skew in each domain                         | 60 ps                          | 23.1 / 10.5 / 14.0 / 13.7 ps                                         | own clock report, s14     |
| Skew at crossing registers, each direction  | 60 ps                          | 16.6 ps worst register pair at SS and FF; 17.7 ps over all crossing and SRAM pins (estimate) | own crossing skew, s14 |
| SLVT share of instances                     | 25%                            | 5.6%                                                                 | own SLVT check, s14       |
| Signal layers                               | M1 to M7                       | M2 to M7, routing check passes                                       | s14, 7b9d81e              |
| Static IR drop                              | 3% a rail                      | 0.50% VDD, 0.49% VSS (estimate)                                      | s14, 7b9d81e              |
| Instances                                   | about 85,000                   | 69,568 synthesized (patched sources)                                                   | s14, 7b9d81e              |
| Retired instructions a core_clk cycle       | 8                              | 8                                                                    | bench workload, s14       |
| ATB bytes an atb_clk cycle                  | 16                             | 16                                                                   | bench workload, s14       |
| Retire to FIFO write                        | 20 cycles                      | 17 cycles                                                            | bench workload, s14       |
| Mutants caught                              | 85% all, 70% control           | 90% (27 of 30), 100% (20 of 20); gate enables 50 of 53 by the benches, 53 of 53 with the second proof | s14; `runs/excerpts/gate_mutants.txt` |
| Line and branch coverage                    | 90%                            | 99.6% lines, 98.6% branches                                          | s14, 7b9d81e              |
| Equivalence with the RTL and with release 1.1 | proved                       | 2.2 final netlist against the patched sources proved (scan_en, scan_mode at 0); both release 2.1 proofs pass on the rebuilt base | s14, 7b9d81e |
| DRC, LVS, routing                           | clean                          | pass; changed DRC windows of release 2.2 below                               | s14, 7b9d81e              |
| Scan chains                                 | 7 family + 1 hclk, no mixing   | 5 x 1803 core, 337 enc, 453 atb, 2141 hclk; all shift; 131 spare flip-flops off the chains, 1 in use | own scan check, s14 |
| Cells added, removed, moved, resized        | 2.2: 0                         | 0, 0, 0, 0; 44 nets routed again                                     | s14, 7b9d81e              |
| Layers changed against release 2.1          | 2.2: M1 to M4 and vias below M4 | V1, M2, V2, M3, V3, M4 in 23 of 338 windows; V4 to V9, M5 to M9 0 changes | s14; GDS comparison, e4 |
| Ports and registers but the new ones        | 2.2: equal to release 2.1      | proved equal, the new register and `ahb_rdata[3]`, `[8]`, `[9]` left out | own proof, s14       |
| `BUS_ERROR`, `ID.REVISION` at the ports     | 2.2: as specified              | 17 bench cases pass on the 2.2 final netlist, fail on 2.1's (93 errors, new checks only) | s14, 7b9d81e |
| hclk skew with the new sink                 | 2.2: 60 ps                     | 13.7 ps, 2,147 sinks                                                 | own clock report, s14     |

The own checks of the table ran on the release 2.2 layout inside s14, and
before it on trial e4 in the build folder, whose GDS and DEF s14 rebuilt
byte for byte. The slack report by unit was not run again on release 2.2;
its figure is release 2.1's, and the change touches no unit but the
register file's hclk logic.

## Release 2.2

Release 2.2 (specification, section 18) adds `STATUS.BUS_ERROR`, set by
every ERROR response of the slave and cleared by writing 1, and reads
`ID.REVISION` as 2. It is the first change in metal alone: the release 2.1
database, which `make final` still rebuilds byte for byte, gets one spare
flip-flop and 19 spare gates of six clusters wired in by
`eco/metal_eco.tcl` (`make eco_layout`), with no cell added, removed,
moved or resized. `rtl/`, `tb/` and `model/` stay at release 2.1; the RTL
and bench changes are the patches of `eco/patches/`, which make applies to
a copy, and the copy is synthesized only for the proofs.

The nets that carry each term of the change were found on the release 2.1
netlist by value signatures over random patterns and then checked exactly
over every value of their cones' leaves (`eco/find_terms.py`). The new
register sits on leaf 19 of the ungated hclk tree, 4.7 um from its buffer,
and is spliced into the hclk chain, which grows to 2,141. Only the 44 nets
that the change touches were routed again, on M2 to M4, with every other
net held, so the masks to be made again are V1 to V3 and M2 to M4
(integration notes, section 13). Four trials led to the release; e1 put the
register on a gated leaf, e2 tapped a net that matched the reset only on
the random patterns, and e3 drove two ports with logic gates. Each fault,
its check and its fix are in `runs/release_2_2.rst`.

Release 2.2 keeps the function of every other register bit and port,
which an own proof of the two final netlists shows (`make eco_equiv_base`),
and its abstract LEF equals release 2.1's byte for byte. The sign-off
configuration holds the base layers, pins, pin order and outline, and the
layers from V4 up, against the release 2.1 layout; the layer list was
written before its first run. `make release_2_2` rebuilt the release from
`7b9d81e` and found the GDS and DEF of s14 byte for byte
(`runs/release_2_2.md5`). The patched bench adds 17 bus error cases,
which fail on the release 2.1 netlists and pass on release 2.2's
(`make eco_bench_gates`). The spare check now requires the spares in use to
be exactly those of the change's edit list, and the scan check accepts the
one spare flip-flop that the list names as a register.

DRC: the changed layers lie in 23 of the 338 windows, on the west side. The
default draw of s14 and seeded draws 1 to 14, 15 of a budget of 24 draws set
beforehand, reached 21 of them and 254 windows in all, and found no marker
outside the rules that stock blocks also break. Windows x05y05 (row hit
rate 0.27) and x00y08 (0.11, M3 only) were reached by no draw; the last
nine draws of the budget were not run (`runs/excerpts/drc_draws_e4.txt`,
`runs/drc_windows_e4.tsv`).

| Step | Command | Record |
|---|---|---|
| Release 2.1 rebuilt, change in metal, sign-off, trace-off figure, proofs, own checks, gate tests | `make signoff THREADS=8` | `runs/release_2_2.rst`, `runs/excerpts/signoff_s14.txt` |
| Change in metal alone, on `make final`'s database | `make eco_layout` | `build/joigny_te_eco/metal_eco.log`, `eco_edits.tsv` |
| Own proof against release 2.1, bus error run on a netlist | `make eco_equiv_base`, `make eco_bench_gates` | `runs/excerpts/eco_equiv_base_fail_once.txt`, `runs/excerpts/eco_bench_2_2.txt` |
| Own checks of the release 2.2 layout | `make eco_own_checks` | `runs/excerpts/spare_check_fail_once_2_2.txt` |
| Hand-off views, checks, reports, LEF against release 2.1 | `make eco_handoff RUN=s14`, `make eco_handoff_reports`, `make eco_lef_compare` | `runs/excerpts/handoff_s14.txt` |
| DRC draws and the changed windows | `scripts/drc_draws.sh`, `scripts/gds_window_diff.py` | `runs/drc_windows_e4.tsv`, `runs/excerpts/drc_draws_e4.txt` |


## Release 2.1

Release 2.1, commit `5053372`, was signed off by run s13 (`SIGNOFF PASS`,
30 checks). Release 2.1 (specification, section 17) places 66 clusters of 15 spare
cells, each of two `SDFHx1` flip-flops, an `ICGx1`, nine gates and two tie
cells, in a flow stage of its own after placement (`flow/joigny_te/spares.tcl`),
so that every register lies within 20 um of one. Spare inputs are tied,
outputs open, and the flip-flops' clock pins tied low, so they take no part
in the clock trees. The plan was reviewed before the specification was
written (design review, section 7, P-1 to P-5).

The spares cost 129 um2, and release 2.0 had 11,878 um2 against a target of
at most that. Tracing release 2.0's 432 um2 of hold cells showed that two
thirds of them padded scan shift hops between registers on different clock
tree leaves, because the chains were stitched before the trees; `ahb_wdata`,
which the plan named as the cause, accounted for under 2 um2. The chains are
now stitched again by clock leaf after the trees are built, which cut the
hold cells on scan inputs from 222 to 39 um2 and shortened the chains from
36.0 to 32.3 mm. An input port bit that four or more registers need hold
delay from gets it once after its port buffer (9 bits), the hold margins of
the tree and global route stages are 10 and 5 ps, and the routed ECO now
repairs setup to 25 ps, the room a metal-only fix needs. A 45 ps clock slew
aim gave more clock buffers and was not kept. `runs/release_2_1.rst` gives
the trials, the area by class before and after, and one fault found on the
way: the first restitch moved a repair buffer with functional loads, which
equivalence and the power workload caught before any sign-off.

Own checks added: `make spare_check` (per region cells, ties, open outputs
and register reach), the spare flip-flops listed by `make scan_check`, the
spares counted in `make check_floorplan`, and `make slack_units` (share of
endpoints with 70 ps of setup slack by unit). Each was seen to fail once
(`runs/excerpts/spare_check_fail_once.txt`). `make release_2_1` rebuilds
the release from its commit and compares it with `runs/release_2_1.md5`;
its first run found the GDS and DEF of s13 byte for byte.

DRC: the layout is new, so it was drawn again within a budget of eight
seeded draws set beforehand. The default draw of s13's deck and seeds 1 to
8 at -j 3 (two side by side, 4,152 s of wall time; 9,565 s of draw time
summed) reached 226 of the 338 windows. The 112 windows that no draw
reached (50 in the notch, 9 on its edge, 44 on the register file macros, 9
of cells only) are listed with the hit rate of their row in
`runs/drc_windows_r24.tsv`: the south rows are reached by 0.26 to 0.35 of
the windows a draw, the north rows, where the macros and the notch stand,
by 0.05 to 0.21. No draw found a marker outside the rules that stock blocks
also break (`runs/excerpts/drc_draws_r24.txt`).

| Step | Command | Record |
|---|---|---|
| Layout, sign-off, trace-off figure, both proofs, own checks, gate tests | `make signoff THREADS=8` | `runs/release_2_1.rst`, `runs/excerpts/signoff_s13.txt` |
| Spare check, its fail-once inputs, scan check listing | `make spare_check`, `make scan_check` | `runs/excerpts/spare_check_fail_once.txt` |
| Setup slack room by unit | `make slack_units` | `runs/excerpts/slack_units_r24.txt` |
| Hand-off views, manifest and checks | `make handoff RUN=s13`, `make handoff_checks` | `runs/excerpts/handoff_s13.txt` |
| Excepted paths, crossing skew and gate slacks | `make handoff_reports` | `runs/excerpts/handoff_s13.txt` |
| DRC draws and their union | `scripts/drc_draws.sh` | `runs/drc_windows_r24.tsv`, `runs/excerpts/drc_draws_r24.txt` |

## Release 2.0

Release 2.0, commit `b33e4c2`, adds 93 register clock gates (specification,
section 16) and was signed off by run s12 (`SIGNOFF PASS`, 30 checks, setup
+35.1 ps, hold +12.7 ps, 78.3 mW, trace-off logic power 34.6% of release
1.1's, 11,878 um2), which rebuilt the layout of s11 (commit `85579be`) byte
for byte on the corrected bench that the lock now holds. s11 had been open
only on a miss of the earlier bench at the `clk_align` pulse edge in reset
(design review, section 6, S2-1; `runs/bench_correction_1.rst`).
`make release_2_0` rebuilds the release from its commit and compares its
GDS and DEF with `runs/release_2_0.md5`; its first run, on commit `9f91107`,
found both byte for byte. Its records are `runs/release_2_0.rst`,
`runs/excerpts/signoff_s11.txt`, `runs/excerpts/signoff_s12.txt`,
`runs/excerpts/handoff_s11.txt` and `runs/drc_windows_r20.tsv` (243 of 338
DRC windows reached by twelve draws), and the integration notes, section 11.

## Release 1.1

Release 1.1, commit `e9b5dc4`, made `STATUS.OVERFLOWED` write-one-to-clear
and added `ID.REVISION` as an ECO on the routed release 1.0 block, and was
signed off by run s10 (`SIGNOFF PASS`, 31 checks, setup +23.5 ps, hold
+11.9 ps, 86.1 mW). `make release_1_1` rebuilds it from its commit in
`build/release_1_1` and compares its GDS and DEF with `runs/release_1_1.md5`;
run r11 did so byte for byte in 9 minutes. Its records are `runs/eco_1.rst`
and `runs/excerpts/signoff_s10.txt`, and the integration notes, section 10.

## Release 1.0

Release 1.0, commit `089cdaa`, was signed off by run s7 (`SIGNOFF PASS`, 29
checks, setup +23.6 ps, hold +11.9 ps, 86.1 mW). `make release_1_0`
rebuilds it from its commit and compares it with `runs/release_1_0.md5`.
Its records are `runs/signoff_3.rst`, `runs/freeze.rst` and
`runs/handoff.rst`.

## Open items

- The bench still counts a `clk_align` pulse edge in reset as an
  atb_clk edge whatever the phase before it; the design raises atb_clk there
  only from phase 3. This falls in reset, after the outputs are known.
- The trace-off window is 125 ns of the filter run, the only trace-off
  period with traffic and no trace in flight that a locked run holds.
- The idle gates are proved only with their enables held open; their closing
  rests on the bench, the RTL assertions and the gate activity test.
- Mutants: the sign-off draw keeps three survivors; the three bench survivors
  of the gate mutants are caught only by the second equivalence proof.
- The register file has a typical-only timing and power view and no layout;
  its figures are estimates and its corrected LEF is to be confirmed.
- Equivalence compares with `scan_en` and `scan_mode` at 0; no ATPG was
  run. The static drop uses ideal supplies on the M9 pins, and the slow and
  fast SPEF are the same.
- Release 2.1's routed cell area lies 11 um2 under its target. The clock
  buffers (230 um2, twice release 1.1's) were not reduced: the one measure
  tried, a wider clock slew aim, added buffers (`runs/release_2_1.rst`).
- Hold at sign-off is +10.0 ps in release 2.1 against +12.7 ps in 2.0, since
  the hold margins of the tree and global route stages were lowered.
- In `u_byte_queue` only 65.7% of the endpoints have the 70 ps of setup
  slack in which a fix through a spare fits without repair; a metal-only
  change there may need more room than a spare gives.
- The second equivalence proof (against release 1.1) reads the synthesized
  netlist, which has no spares; the spares are in the final netlist, which
  the first proof (against the RTL) covers. The script that turns the gates
  into enables reads only the synthesis netlist's format, and a run of it on
  the final netlist stopped there.
- Release 2.2 has used 20 of the 990 spares. With r03c00 and r04c00 spent,
  the farthest register from an unused NAND2 is now 34.5 um, from an unused
  inverter 33.2 um and from an unused OAI22 28.4 um (own spare check, s14),
  so a further change near those clusters needs longer wires.
- The set and clear timing of `BUS_ERROR` cannot be told from one edge
  later at the ports, and `ahb_ready` is tied to `ahb_readyout` in the
  bench, so a wait state held by another slave is not exercised. Four hand
  faults of this kind pass the bench (`runs/excerpts/eco_bench_2_2.txt`).
- The slack report by unit was not run again on release 2.2.
- Two changed DRC windows of release 2.2, x05y05 and x00y08, were reached by
  none of the 15 draws run; nine draws of the budget of 24 are left.
- The early sign-off run on the placement with the spares came after the
  first routed trials, not before them.

## Build and test

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
sign-off command on the lock, the design, the bench, coverage and mutants,
the gate activity and trace-off tests and the random-start runs, the design
and bench checks of the patched release 2.2 sources, the flow at full size
with a byte-for-byte check of the layout of release 2.1
(`runs/release_2_1.md5`), the change in metal with a byte-for-byte check of
release 2.2 (`runs/release_2_2.md5`), the early checks on the placement with
the spares and on the release 2.2 DEF, the frozen checks of both releases and
the equivalence of release 2.2 beside both proofs of release 2.1, the own
checks, the own proof against release 2.1 and the own checks of the release
2.2 layout, and the bus error run on its final netlist, and ends with a line
`N passed, M failed`. A trial of `.ci/run` on a fresh clone of commit
`7b9d81e` with an empty HOME gave 17 passed and 0 failed in 21.6 minutes
(1,293 s); its layout steps found the GDS and DEF of s14 byte for byte.
`make signoff` runs outside CI.

| Target | Result |
|---|---|
| `make final` | layout, fill, GDS and views in `build/joigny_te/` |
| `make equiv`, `make equiv_release` | netlists against the RTL, and against release 1.1's netlist |
| `make own_checks` | floorplan and scan rules, spare clusters, clock report, crossing skew, four-state run, scan shift, SLVT share |
| `make spare_check`, `make slack_units` | spare clusters of the final layout; share of endpoints with 70 ps of setup slack by unit |
| `make gate_activity`, `make trace_off_test` | the gate tests of `tests/` |
| `make random_start` | the bench from random two-state starts of the RTL |
| `make handoff RUN=NAME`, `make handoff_reports` | hand-off views with manifest and checks, and the reports |
| `make eco_layout`, `make eco_own_checks` | the release 2.2 change in metal in `build/joigny_te_eco/`, and its own checks |
| `make eco_equiv_base`, `make eco_bench_gates` | release 2.2 against release 2.1, and the bus error run on a netlist |
| `make signoff` | release 2.1 from a clean build folder, the change in metal, then the whole sign-off of release 2.2 |
| `make signoff_2_1` | the sign-off of release 2.1 on its own layout |
| `make release_1_0` to `make release_2_2` | a release from its commit, checked byte for byte |

Required tools: the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, Verilator, OpenROAD and KLayout for
pictures and the GDS merge, and the installed sign-off command `signoff`.
Only a `SIGNOFF PASS` of that command counts as signed off. `tb/pending`
and `signoff/pending` have no entry.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface behaviour, microarchitecture, review table, integration notes |
| `rtl/` | release 2.0 RTL, also that of release 2.1; release 2.2 is a patch of it |
| `eco/` | release 2.2 patches, term search and the change in metal |
| `tb/`, `model/` | testbench (release 1.1's, with the correction of the first atb_clk edge) and reference model, as locked |
| `tests/` | gate activity monitor and the trace-off bench |
| `constraints/` | SDC of the func, shift and capture modes |
| `flow/` | floorplan, power grid, scan, placement, spare cell, clock, routing and ECO scripts |
| `tools/` | tool commands, synthesis script, hooks, versions |
| `signoff/` | sign-off configurations of releases 2.1 and 2.2, locked limits, the cut release 1.1 and 2.0 DEFs |
| `scripts/` | own checks and reports, DRC draws, power groups and the integration steps |
| `runs/` | run table, run records, layout picture and report excerpts |

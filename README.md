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
9,225 of its 11,957 registers with 93 register clock gates and keeps the
function, pins and outline of release 1.1.

![Routed joigny_te, release 2.0: SRAM banks, the notch and the clock wires](runs/joigny_te_layout.png)

## Targets and measured results

The current release is 2.0, commit `b33e4c2`. Its targets are listed below
against the figures of run s12, which is `make signoff THREADS=8` on a fresh
clone of that commit with an empty HOME. The sign-off verdict of s12 is
`SIGNOFF PASS` with 30 checks, so release 2.0 is **signed off**. s12 rebuilt
the layout of s11 (commit `85579be`) byte for byte and judged it on the
corrected bench that the lock now holds; both equivalence proofs, the six
own checks and the gate tests passed.

| Target                                      | Limit                          | Measured                                                             | Run, commit               |
|---------------------------------------------|--------------------------------|----------------------------------------------------------------------|---------------------------|
| Sign-off verdict                            | `SIGNOFF PASS`                 | `SIGNOFF PASS`, 30 checks, gatesim 24 of 24                          | s12, b33e4c2              |
| Power on the sign-off workload (TT)         | 80.0 mW                        | 78.3 mW (release 1.1: 86.1 mW; SRAMs estimated)                      | s12, b33e4c2              |
| Logic power with trace off, same window     | 40% of release 1.1's           | 14.46 mW, 34.6% of 41.80 mW (46.46 against 73.80 mW in all)          | s12; 1.1: `power_r11.txt` |
| Routed standard cell area                   | 11,922 um2 (release 1.1)       | 11,878 um2                                                           | s12, b33e4c2              |
| Pins, pin order, outline, macro places      | those of release 1.1           | frozen check passes against the release 1.1 DEF                      | s12, b33e4c2              |
| core_clk setup at SS, func, shift, capture  | 0.625 ns, slack >= 0           | +35.1 ps, gating checks included                                     | s12, b33e4c2              |
| enc_clk, atb_clk, hclk setup                | 1.25, 2.5, 5.0 ns              | met (worst of all clocks above)                                      | s12, b33e4c2              |
| Hold at SS and FF, every mode               | slack >= 0, 8 ps uncertainty   | +12.7 ps                                                             | s12, b33e4c2              |
| Clock gate enables                          | slack >= 0 at SS and FF        | worst +66.0 ps setup at SS, +74.5 ps hold at FF                      | own gate slack report, r21 |
| Port budgets, uncertainty, 5% OCV           | as specified                   | sdc, slack and clocks checks pass                                    | s12, b33e4c2              |
| Die area at the frozen outline              | 33,750 um2                     | 33,732 um2 (259.74 x 129.87 um)                                      | s12, b33e4c2              |
| Utilization over the L                      | 62% (sized at RTL freeze)      | 61.6% routed                                                         | own floorplan check, s12  |
| Insertion delay, core_clk                   | 380 ps                         | 263.4 ps mean, 282.2 ps latest, gated sinks included                 | own clock report, s12     |
| Insertion delay, enc_clk / atb_clk          | 450 ps                         | 270.7 / 265.6 ps latest                                              | own clock report, s12     |
| Skew in each domain                         | 60 ps                          | 29.4 / 12.0 / 13.1 / 20.8 ps                                         | own clock report, s12     |
| Skew at crossing registers, each direction  | 60 ps                          | 10.2 ps worst register pair at SS and FF; 14.5 ps over all crossing and SRAM pins (estimate) | own crossing skew, s12 |
| SLVT share of instances                     | 25%                            | 10.8%                                                                | own SLVT check, s12       |
| Signal layers                               | M1 to M7                       | M2 to M7, routing check passes                                       | s12, b33e4c2              |
| Static IR drop                              | 3% a rail                      | 0.56% VDD, 0.45% VSS (estimate)                                      | s12, b33e4c2              |
| Instances                                   | about 85,000                   | 69,198 synthesized                                                   | s12, b33e4c2              |
| Retired instructions a core_clk cycle       | 8                              | 8                                                                    | bench workload, s12       |
| ATB bytes an atb_clk cycle                  | 16                             | 16                                                                   | bench workload, s12       |
| Retire to FIFO write                        | 20 cycles                      | 17 cycles                                                            | bench workload, s12       |
| Mutants caught                              | 85% all, 70% control           | 90% (27 of 30), 100% (20 of 20); gate enables 50 of 53 by the benches, 53 of 53 with the second proof | s12; `runs/excerpts/gate_mutants.txt` |
| Line and branch coverage                    | 90%                            | 99.6% lines, 98.6% branches                                          | s12, b33e4c2              |
| Equivalence with the RTL and with release 1.1 | proved                       | both proved (scan_en and scan_mode at 0; idle gates held open against 1.1) | s12, b33e4c2         |
| DRC, LVS, routing                           | clean                          | pass; DRC windows of release 2.0 below                               | s12, b33e4c2              |
| Scan chains                                 | 7 family + 1 hclk, no mixing   | 5 x 1803 core, 337 enc, 453 atb, 2140 hclk; all shift                | own scan check, s12       |

## Release 2.0

Release 2.0 adds 93 register clock gates (specification, section 16):
load-enable gates on the configuration shadows, the register file words,
the byte queue rows and transfer halves and the ATB buffer, and idle gates
on the pipeline stages from C5 to C10 that are read only behind a trace
enable or valid flag. The plan and the specification were reviewed before
the RTL was used (design review, section 5). The locked release 1.1 bench
passes its twelve runs on the new RTL. `runs/release_2_0.rst` records the
power by group before and after, the gate slacks, timing, trees and area;
`runs/table.rst` lists the runs.

Run s11 on commit `85579be` was open only on a miss of the locked bench:
from random start 1 of the synthesized netlist the bench judged
`atb_afready` at the `clk_align` pulse edge in reset, which in that start is
also the first atb_clk edge, before the ATB reset had acted. The bench was
corrected to judge `atb_valid` and `atb_afready` in reset only after an
atb_clk edge that `clk_phase` shows (design review, section 6, S2-1;
`runs/bench_correction_1.rst`), and the lock took the correction. Run s12
on commit `b33e4c2`, with `tb/` equal to the lock and `tb/pending` empty,
signed release 2.0 off with gatesim 24 of 24 (`runs/excerpts/signoff_s12.txt`).
The byte queue and packer assertions, which random two-state starts of the
RTL fired, wait for a reset that held every stage (S2-2); `make
random_start` runs the bench from 32 such starts of each of three runs.
`make release_2_0` rebuilds the release from its commit and compares its
GDS and DEF with `runs/release_2_0.md5`; its first run, on commit `9f91107`,
found both byte for byte.

DRC: the layout is new, so it was drawn again. Twelve draws on the release
2.0 layout (the default draw of s11's deck and seeds 1 to 11 at -j 3, the
last four side by side, about 3.1 hours of draw time summed) reached 243 of
the 338 windows. The 95 windows that no draw reached (50 in the notch, 7 on
its edge, 34 on the register file macros, 4 of cells only) are listed with
the hit rate of their row in `runs/drc_windows_r20.tsv`: the south rows are
reached by 0.28 to 0.32 of the windows a draw, the north rows, where the
macros and the notch stand, by 0.05 to 0.12. No draw found a marker outside
the rules that stock blocks also break.

| Step | Command | Record |
|---|---|---|
| Layout, sign-off, trace-off figure, both proofs, own checks, gate tests | `make signoff THREADS=8` | `runs/release_2_0.rst`, `runs/excerpts/signoff_s11.txt`, `runs/excerpts/signoff_s12.txt` |
| Power by group | `scripts/power_groups.py` on a power run | `runs/excerpts/power_r11.txt`, `runs/release_2_0.rst` |
| Hand-off views, manifest and checks | `make handoff RUN=s11`, `make handoff_checks` | `runs/excerpts/handoff_s11.txt` |
| Excepted paths, crossing skew and gate slacks | `make handoff_reports` | `runs/excerpts/handoff_s11.txt`, `runs/excerpts/gate_slack_r21.txt` |
| Gate activity, trace-off test, gate mutants | `make gate_activity`, `make trace_off_test`, `scripts/gate_mutants.sh` | `runs/excerpts/gate_activity.txt`, `runs/excerpts/gate_mutants.txt` |
| DRC draws and their union | `scripts/drc_draws.sh` | `runs/drc_windows_r20.tsv`, `runs/excerpts/drc_draws_r20.txt` |
| Bench correction: random starts of the RTL and the netlist | `make random_start`, `scripts/gatesim_starts.sh` | `runs/bench_correction_1.rst`, `runs/excerpts/bench_correction.txt` |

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
- The routed cell area is only 44 um2 under release 1.1's: the register
  file words now take `ahb_wdata` straight from the port and need more hold
  cells (`runs/release_2_0.rst`, section 4).

## Build and test

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
sign-off command on the lock, the design, the bench, coverage and mutants of
release 2.0, the gate activity and trace-off tests and the random-start
runs, the flow at full size with a byte-for-byte check of the layout of s11
(`runs/release_2_0.md5`), the early checks on the placement and the frozen
check beside both equivalence proofs, and the own checks, and ends with a
line `N passed, M failed`. A trial of `.ci/run` on a fresh clone of commit
`0a1acfa` with an empty HOME gave 9 passed and 0 failed in 15.1 minutes
(903 s); its layout step found the GDS and DEF of s11 byte for byte. `make signoff` runs outside CI.

| Target | Result |
|---|---|
| `make final` | layout, fill, GDS and views in `build/joigny_te/` |
| `make equiv`, `make equiv_release` | netlists against the RTL, and against release 1.1's netlist |
| `make own_checks` | floorplan and scan rules, clock report, crossing skew, four-state run, scan shift, SLVT share |
| `make gate_activity`, `make trace_off_test` | the gate tests of `tests/` |
| `make random_start` | the bench from random two-state starts of the RTL |
| `make handoff RUN=NAME`, `make handoff_reports` | hand-off views with manifest and checks, and the reports |
| `make signoff` | every stage from a clean build folder, then the whole sign-off |
| `make release_1_0`, `make release_1_1`, `make release_2_0` | a release from its commit, checked byte for byte |

Required tools: the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, Verilator, OpenROAD and KLayout for
pictures and the GDS merge, and the installed sign-off command `signoff`.
Only a `SIGNOFF PASS` of that command counts as signed off. `tb/pending`
and `signoff/pending` have no entry.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface behaviour, microarchitecture, review table, integration notes |
| `rtl/` | release 2.0 RTL |
| `tb/`, `model/` | testbench (release 1.1's, with the correction of the first atb_clk edge) and reference model, as locked |
| `tests/` | gate activity monitor and the trace-off bench |
| `constraints/` | SDC of the func, shift and capture modes |
| `flow/` | floorplan, power grid, scan, placement, clock, routing and ECO scripts |
| `tools/` | tool commands, synthesis script, hooks, versions |
| `signoff/` | sign-off configurations, locked limits, the cut release 1.1 DEF |
| `scripts/` | own checks and reports, DRC draws, power groups and the integration steps |
| `runs/` | run table, run records, layout picture and report excerpts |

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
specification is `doc/specification.rst`.

![Routed joigny_te, release 1.1: SRAM banks, the notch and the clock wires](runs/joigny_te_layout.png)

## Targets and measured results

The current release is 1.1, commit `e9b5dc4`. The targets of the
requirements are listed below against its figures. Run s10 is
`make signoff THREADS=8` on a fresh clone of that commit: it rebuilt release
1.0 byte for byte, made the ECO of release 1.1, gave `SIGNOFF PASS` on the
ECO configuration, and the ECO equivalence proof and the six own checks
passed on the ECO layout.

| Target                                     | Limit                        | Measured                                                                         | Run, commit              |
|--------------------------------------------|------------------------------|----------------------------------------------------------------------------------|--------------------------|
| core_clk setup at SS, func, shift, capture | 0.625 ns, slack >= 0         | +23.5 ps                                                                         | s10, e9b5dc4             |
| enc_clk, atb_clk, hclk setup               | 1.25, 2.5, 5.0 ns            | met (worst of all clocks above)                                                  | s10, e9b5dc4             |
| Hold at SS and FF, every mode              | slack >= 0, 8 ps uncertainty | +11.9 ps                                                                         | s10, e9b5dc4             |
| Port budgets, uncertainty, 5% OCV          | as specified                 | sdc and slack checks pass                                                        | s10, e9b5dc4             |
| Die area at the frozen outline             | 33,750 um2                   | 33,732 um2 (259.74 x 129.87 um)                                                  | s10, e9b5dc4             |
| Notch                                      | 0.40 W x 0.45 H, at least    | 0.400 W x 0.451 H                                                                | own floorplan check, s10 |
| Utilization over the L                     | 62%                          | 61.8% routed                                                                     | own floorplan check, s10 |
| Insertion delay, core_clk                  | 380 ps                       | 244.8 ps mean, 253.2 ps latest                                                   | own clock report, s10    |
| Insertion delay, enc_clk / atb_clk         | 450 ps                       | 248.9 / 249.1 ps latest                                                          | own clock report, s10    |
| Skew in each domain                        | 60 ps                        | 14.2 / 12.5 / 12.1 / 10.8 ps                                                     | own clock report, s10    |
| Skew at crossing registers, each direction | 60 ps                        | 8.4 ps worst pair, SS and FF; 12.6 ps over all crossing and SRAM pins (estimate) | own crossing skew, s10   |
| SLVT share of instances                    | 25%                          | 8.5%                                                                             | own SLVT check, s10      |
| Signal layers                              | M1 to M7                     | M2 to M7, routing check passes                                                   | s10, e9b5dc4             |
| Static IR drop                             | 3% a rail                    | 0.52% VDD, 0.47% VSS (estimate)                                                  | s10, e9b5dc4             |
| Power on the workload                      | none                         | 86.1 mW (SRAMs estimated)                                                        | s10, e9b5dc4             |
| Instances                                  | about 85,000                 | 74,142 synthesized                                                               | s10, e9b5dc4             |
| SRAMs placed                               | 16                           | 16, R0 or MY                                                                     | s10, e9b5dc4             |
| Retired instructions a core_clk cycle      | 8                            | 8                                                                                | bench workload, s10      |
| ATB bytes an atb_clk cycle                 | 16                           | 16                                                                               | bench workload, s10      |
| Retire to FIFO write                       | 20 cycles                    | 17 cycles                                                                        | bench workload, s10      |
| Mutants caught                             | 85% all, 70% control         | 90% all (27 of 30), 100% control; 12 of 12 hand mutants of the new logic         | s10, e9b5dc4             |
| Line and branch coverage                   | 90%                          | 99.5% lines, 98.3% branches                                                      | s10, e9b5dc4             |
| DRC, LVS, routing, antennas                | clean                        | pass; DRC windows in release 1.1 below                                           | s10, e9b5dc4             |
| Scan chains                                | 7 family + 1 hclk, no mixing | 5 x 1803 core, 337 enc, 453 atb, 2140 hclk; all shift                            | own scan check, s10      |
| ECO: cells moved, resized                  | 0, 0 (ECO goals)             | 0, 0                                                                             | s10, e9b5dc4             |
| ECO: cells added, removed, nets rerouted   | 408, 782, 870 (ECO goals)    | 175 (fillers not counted), 39, 637                                               | s10, e9b5dc4             |

## Release 1.1

Release 1.1 makes `STATUS.OVERFLOWED` write-one-to-clear and adds
`ID.REVISION` (specification, section 9.2). It was made as an ECO on the
routed release 1.0 block: the released RTL, bench and model are unchanged,
the patch series in `eco/patches` is applied to a copy, and
`eco/functional_eco.tcl` patches the release 1.0 database that make rebuilds.
The change was reviewed from its specification before the RTL was used
(design review, section 4). `runs/eco_1.rst` records the ECO, its frozen
figures, timing before and after and the DRC windows; `runs/table.rst` lists
the runs.

DRC: the GDS of release 1.1 differs from that of release 1.0 in 135 of the
338 windows. Ten draws on the release 1.1 layout reached 124 of
them; with the release 1.0 draws counted in the windows that did not change,
246 windows were reached and 92 were not, each listed with the hit
rate of its row in `runs/drc_windows_r11.tsv`. No draw found a marker
outside the rules that stock blocks also break.

| Step | Command | Record |
|---|---|---|
| Both releases, sign-off of 1.1, ECO equivalence, own checks | `make signoff THREADS=8` | `runs/eco_1.rst`, `runs/excerpts/signoff_s10.txt` |
| Hand-off views of 1.1, manifest and checks | `make eco_handoff RUN=s9` | `runs/excerpts/handoff_s9.txt` |
| Excepted paths and crossing skew of 1.1 | `make eco_handoff_reports RUN=s9` | `runs/excerpts/handoff_s9.txt` |
| DRC draws on 1.1 and their union | `scripts/drc_draws.sh`, `scripts/drc_union.py` | `runs/drc_windows_r11.tsv` |
| Hand mutants of the clear logic | `scripts/eco_mutants.sh` | `runs/excerpts/eco_mutants.txt` |

## Release 1.0

Release 1.0 is commit `089cdaa`, signed off by run s7 (`SIGNOFF PASS`, 29
checks, setup +23.6 ps, hold +11.9 ps, 86.1 mW). Its RTL, bench and model
are locked. `make signoff_release_1_0` repeats that run, and every
`make signoff` rebuilds its layout and checks it against the checksums of s7
(`runs/release_1_0.md5`). The records are `runs/signoff_3.rst`,
`runs/freeze.rst` and `runs/handoff.rst`; the integration notes,
`doc/integration.rst`, describe the block and section 10 gives what release
1.1 changes for the cluster.

## Open items

- DRC: 92 of 338 windows were reached by no draw (most in the notch and
  on the register file macros).
- Mutants: the sign-off draw keeps survivors 12, 19 and 22 of release 1.0;
  twelve hand mutants of the new clear logic are all caught (`runs/excerpts/eco_mutants.txt`).
- The register file has a typical-only timing and power view and no layout;
  its figures are estimates and its corrected LEF is to be confirmed.
- Equivalence compares with `scan_en` and `scan_mode` at 0; no ATPG was
  run. The static drop uses ideal supplies on the M9 pins, and the slow and
  fast SPEF are the same.
- The bench checks the clear against windows of its own that are in part
  wider than those of the port behaviour document, section 7.3
  (`runs/eco_1.rst`).

## Build and test

The test command is `make ci`, which CI runs through `.ci/run`. It builds
the patched sources, runs the sign-off command on the lock, the design, the
bench, coverage and mutants of release 1.1, the flow at full size and the
ECO, the early checks on the released placement beside the frozen checks of
the ECO, the equivalence proof of the ECO netlist, and the own checks on the
ECO layout, and ends with a line `N passed, M failed`. A trial of `.ci/run` on a fresh clone of commit `7c97912` with an
empty HOME gave 8 passed and 0 failed in 18.8 minutes and rebuilt both
layouts byte for byte (`runs/eco_1.rst`, section 8). `make signoff` runs
outside CI.

| Target | Result |
|---|---|
| `make final` | release 1.0 layout, fill, GDS and views in `build/joigny_te/` |
| `make eco_layout` | release 1.1 ECO on that layout, in `build/joigny_te_eco/` |
| `make eco_equiv` | equivalence of the ECO netlist with the patched RTL |
| `make eco_own_checks` | floorplan and scan rules, clock report, crossing skew, four-state run, scan shift, SLVT share on the ECO layout |
| `make eco_handoff RUN=NAME` | hand-off views of release 1.1 with manifest and checks |
| `make eco_picture` | `runs/joigny_te_layout.png` from the ECO DEF |
| `make signoff` | both releases from a clean build folder, then the whole sign-off of 1.1 |
| `make signoff_release_1_0` | the sign-off of release 1.0 alone |

Required tools: the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, Verilator, OpenROAD and KLayout for
pictures and the GDS merge, and the installed sign-off command `signoff`.
Only a `SIGNOFF PASS` of that command counts as signed off. `signoff/pending`
and `tb/pending` have no entry.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface behaviour, microarchitecture, review table, integration notes |
| `rtl/`, `tb/`, `model/` | release 1.0 RTL, testbench and reference model, as locked |
| `eco/` | release 1.1 patch series, netlist difference and ECO scripts |
| `constraints/` | SDC of the func, shift and capture modes |
| `flow/` | floorplan, power grid, scan, placement, clock, routing and ECO scripts |
| `tools/` | tool commands, synthesis script, hooks, versions |
| `signoff/` | sign-off configurations of both releases, locked limits, frozen table |
| `scripts/` | own checks, DRC draws and the integration steps |
| `runs/` | run table, run records, layout picture and report excerpts |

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

![Routed joigny_te: SRAM banks, the notch and the clock wires](runs/joigny_te_layout.png)

## Status

The block is signed off: the whole sign-off run s6 gave `SIGNOFF PASS`
(28 checks passed, none pending) on the layout that `make final THREADS=8`
built at commit `e11e417`, and the project's own checks passed on the same
layout. The record of sign-off run s6 in `runs/` lists the limits that the
command itself states beside the PASS: its DRC deck ran on 76 sampled
windows of 378, the SRAM has a typical-only timing and power view and no
layout, and the static drop was computed with ideal supplies on the M9 pins.
Flat timing across a hierarchy does not apply, because the block is a single
level with no hardened partition.

RTL freeze is declared at commit `ef6542f`. At 62% utilization over the L
the routed cells and macros (16,574 um2) need a core of 26,732 um2. On the
4.32 um outline step this gives a die of 263.52 x 131.76 um (34,721 um2
bounding box) with a notch of 105.41 x 58.32 um at its northeast corner, and
a routed utilization of 59.8%. The derivation is in the RTL freeze record, and
the hand-off reports of excepted paths and crossing skew and the table of
runs are kept in `runs/` as well.

Known limits that stay open: four mutants survive (27 of 30 and 19 of 20
caught; the reasons are in the run record), the bench scoreboard accepts an
extra SYNC up to 40 cycles after a request where the port behaviour allows
two cycles, and the bench, coverage, mutant and gate-level results of s6 ran
on a working copy of the bench that the next commit finished; CI repeats the
bench, coverage and mutants on the committed files. The register file LEF
that the flow and sign-off read is a corrected copy of the kit's (section
13.3 of the specification), to be confirmed against the real macro.

## Targets and measured results

The targets of the requirements are listed below against the measured
figures, each with the run and commit that produced it.

| Target                                     | Limit                        | Measured                                | Run, commit                 |
|--------------------------------------------|------------------------------|-----------------------------------------|-----------------------------|
| core_clk setup at SS, func, shift, capture | 0.625 ns, slack >= 0         | +25.4 ps                                | s6, e11e417                 |
| enc_clk, atb_clk, hclk setup               | 1.25, 2.5, 5.0 ns            | met (worst of all clocks above)         | s6, e11e417                 |
| Hold at SS and FF, every mode              | slack >= 0, 8 ps uncertainty | +12.3 ps                                | s6, e11e417                 |
| Port budgets, uncertainty, 5% OCV          | as specified                 | sdc and slack checks pass               | s6, e11e417                 |
| Insertion delay, core_clk                  | 380 ps                       | 268.7 ps                                | own clock report, s6 layout |
| Insertion delay, enc_clk / atb_clk         | 450 ps                       | 263.4 / 260.4 ps                        | own clock report, s6 layout |
| Skew in each domain                        | 60 ps                        | 19.0 / 11.1 / 9.1 / 9.5 ps              | own clock report, s6 layout |
| Skew at crossing registers and SRAM clocks | 60 ps                        | 12.3 ps                                 | own clock report, s6 layout |
| SLVT share of instances                    | 25%                          | 10.2%                                   | own SLVT check, s6 layout   |
| Utilization over the L                     | 62%                          | 59.8% (outline step)                    | s6 flow, e11e417            |
| Signal layers                              | M1 to M7                     | M2 to M7, routing check passes          | s6, e11e417                 |
| Static IR drop                             | 3% a rail                    | 0.47% VDD, 0.46% VSS                    | s6, e11e417                 |
| Power on the workload                      | none                         | 86.5 mW (39.5 mW SRAMs)                 | s6, e11e417                 |
| Instances                                  | about 85,000                 | 73,858 synthesized, 83,467 routed       | s6 flow, e11e417            |
| SRAMs placed                               | 16                           | 16, R0 or MY                            | s6, e11e417                 |
| Retired instructions a core_clk cycle      | 8                            | 8.00                                    | bench workload, s6          |
| ATB bytes an atb_clk cycle                 | 16                           | 16.00                                   | bench workload, s6          |
| Retire to FIFO write                       | 20 cycles                    | 17 cycles                               | bench workload, s6          |
| Mutants caught                             | 85%                          | 90% all, 95% control                    | s6, e11e417                 |
| Line and branch coverage                   | 90%                          | coverage check passes                   | s6, e11e417                 |
| DRC, LVS, routing, antennas                | clean                        | pass (DRC on 76 sampled windows)        | s6, e11e417                 |
| Scan chains                                | 7 family + 1 hclk, no mixing | 5 core, 1 enc, 1 atb, 1 hclk, all shift | own scan check, s6 layout   |

## Build and test

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
sign-off command on the lock, the design description, the bench, coverage and
mutants, the flow at full size to the final database and GDS, the sign-off
command's early checks on the placed design, the equivalence proof of the
synthesized and final netlists against the RTL, and the project's own checks.
It ends with a line `N passed, M failed`. `make signoff` rebuilds every stage
from an empty build folder and runs the whole sign-off and the own checks; it
runs outside CI.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/joigny_te/synth/` |
| `make place` | floorplan, power grid, scan and placement |
| `make route` | clock trees and routing |
| `make final` | ECO, fill, GDS, LEF, Liberty, netlist, SPEF and SDC hand-off views |
| `make picture` | `runs/joigny_te_layout.png` from the final DEF |
| `make equiv` | equivalence of the synthesized and final netlists with the RTL |
| `make own_checks` | floorplan and scan rules, clock report, four-state run, scan shift, SLVT share |
| `make signoff` | every stage from a clean build folder, then the whole sign-off run |

Required tools: the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, Verilator, OpenROAD and KLayout for
pictures and the GDS merge, and the installed sign-off command `signoff`.
Only a `SIGNOFF PASS` of that command counts as signed off. Items that do not
pass yet stand in `signoff/pending` with their figures.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface behaviour, microarchitecture, review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model (encoder and decoder) |
| `tb/` | self-checking top-level testbench, SRAM model, scan shift bench |
| `constraints/` | SDC of the func, shift and capture modes |
| `flow/` | floorplan, power grid, scan, placement, clock, routing and ECO scripts |
| `tools/` | tool commands, synthesis script, hooks, versions |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | own checks and the integration steps |
| `runs/` | run table, run records, layout picture and report excerpts |

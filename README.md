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

Release 1.0 is commit `089cdaa`. On a fresh clone of that commit,
`make signoff THREADS=8` rebuilt every stage from an empty build folder and
the whole sign-off run s7 gave `SIGNOFF PASS`; the equivalence proofs and
the project's own checks passed on the same layout. The two hand-off
reports, the hand-off views and the DRC draws were made from that layout by
committed scripts. The later commits change only records, documents and the
DRC draw script, none of which is an input of the layout or of the sign-off
run.
The record of sign-off run s7 in `runs/` gives the details, and the
integration notes are `doc/integration.rst`.

The outline follows from the RTL freeze: at 62% utilization over the L the
routed cells and macros of the frozen design (16,574 um2) need a core of
26,732 um2, and the smallest die on the outline step of one row that holds
it is 259.74 x 129.87 um (33,732 um2), with a notch of 103.90 x 58.59 um
(0.400 W x 0.451 H) from (155.844, 71.28) um. The RTL freeze record gives
the derivation and the one RTL change after the freeze, whose reason was a
failing bench seed.

DRC: the deck of the sign-off run checks a fifth of the die's windows in a
draw (68 of 338). Four further draws on the same layout reached 188 of the
338 windows in all, with no marker outside the stock rules. The other 150
windows were not checked by any draw (50 wholly in the notch, 12 on its
edge, 61 on a register file macro, 27 with standard cells only); the record
of sign-off run s7 lists them.

Known limits that stay open:

- Three mutants of the draw of 30 survive (12, 19 and 22). No legal
  stimulus shows 12 or 19 at the ports, and 22 looks equivalent; the run
  record of s7 gives each reason. Every control mutant is caught.
- The register file has a typical-only timing and power view and no layout.
  Its timing, power and drop figures are estimates, and the flow and
  sign-off read a corrected copy of its LEF (specification, section 13.3),
  to be confirmed with the macro's owner.
- Equivalence and the sign-off logic checks compare with `scan_en` and
  `scan_mode` at 0. The chains are covered by the own scan shift
  simulation, and no ATPG was run.
- The static drop was computed with ideal supplies on the M9 pins, and the
  slow and fast SPEF are the same, since the kit has one set of extraction
  rules.
- The SYNC request window of the port behaviour document rests on
  simulation, not on a proof.

## Release 1.0

Release 1.0 is commit `089cdaa`. A fresh clone of it rebuilds the released
layout with `make signoff THREADS=8`, in 77 minutes at eight cores with about
36 GB of memory, and the commands below then make the hand-off views, the two
reports and the DRC draws from that layout.

| Step | Command | Record |
|---|---|---|
| Layout, whole sign-off run, equivalence, own checks | `make signoff THREADS=8` | `runs/signoff_3.rst`, `runs/excerpts/signoff_3.txt` |
| Hand-off views, manifest and their checks | `make handoff handoff_checks RUN=s7` | `runs/excerpts/handoff_s7.txt` |
| Excepted paths and crossing skew | `make handoff_reports LAYOUT=s7` | `runs/handoff.rst` |
| Further DRC draws | `scripts/drc_draws.sh OUT` with `SEEDS="1 2 3 4"` | `runs/excerpts/drc_draws_s7.txt`, `runs/drc_windows_s7.tsv` |

The views, the corner and mode that each serves, and how the cluster uses
them are given in the integration notes, `doc/integration.rst`. The outline
and the change after the RTL freeze are in `runs/freeze.rst`, and the layout
runs that led to the release in `runs/route_4.rst` and `runs/table.rst`.

## Targets and measured results

The targets of the requirements are listed below against the measured
figures, each with the run and commit that produced it. Run s7 is the whole
sign-off run of `make signoff` at commit `089cdaa`; its layout is
byte-identical to that of run r8 and of the first build of that run (GDS
and DEF checksums), so the own checks and reports of those builds stand for
it.

| Target                                     | Limit                        | Measured                                | Run, commit                 |
|--------------------------------------------|------------------------------|-----------------------------------------|-----------------------------|
| core_clk setup at SS, func, shift, capture | 0.625 ns, slack >= 0         | +23.6 ps                                | s7, 089cdaa                 |
| enc_clk, atb_clk, hclk setup               | 1.25, 2.5, 5.0 ns            | met (worst of all clocks above)         | s7, 089cdaa                 |
| Hold at SS and FF, every mode              | slack >= 0, 8 ps uncertainty | +11.9 ps                                | s7, 089cdaa                 |
| Port budgets, uncertainty, 5% OCV          | as specified                 | sdc and slack checks pass               | s7, 089cdaa                 |
| Die area at the frozen outline             | 33,750 um2                   | 33,732 um2 (259.74 x 129.87 um)         | s7, 089cdaa                 |
| Notch                                      | 0.40 W x 0.45 H, at least    | 0.400 W x 0.451 H                       | own floorplan check, s7     |
| Utilization over the L                     | 62%                          | 61.7% routed, 60.4% placed              | own floorplan check, s7     |
| Insertion delay, core_clk                  | 380 ps                       | 243.2 ps mean, 250.7 ps latest          | own clock report, s7        |
| Insertion delay, enc_clk / atb_clk         | 450 ps                       | 248.6 / 248.7 ps latest                 | own clock report, s7        |
| Skew in each domain                        | 60 ps                        | 13.1 / 12.5 / 12.1 / 10.8 ps            | own clock report, s7        |
| Skew at crossing registers, each direction | 60 ps                        | 7.3 ps worst pair, SS and FF            | own crossing skew, s7       |
| Skew over all crossing and SRAM clock pins | 60 ps                        | 12.6 ps at SS (SRAM pins estimates)     | own crossing skew, s7       |
| SLVT share of instances                    | 25%                          | 8.5%                                    | own SLVT check, s7          |
| Signal layers                              | M1 to M7                     | M2 to M7, routing check passes          | s7, 089cdaa                 |
| Static IR drop                             | 3% a rail                    | 0.52% VDD, 0.47% VSS (estimate)         | s7, 089cdaa                 |
| Power on the workload                      | none                         | 86.1 mW (39.5 mW SRAMs, estimate)       | s7, 089cdaa                 |
| Instances                                  | about 85,000                 | 73,897 synthesized, 83,332 placed       | s7, 089cdaa                 |
| SRAMs placed                               | 16                           | 16, R0 or MY                            | s7, 089cdaa                 |
| Retired instructions a core_clk cycle      | 8                            | 8                                       | bench workload, s7          |
| ATB bytes an atb_clk cycle                 | 16                           | 16                                      | bench workload, s7          |
| Retire to FIFO write                       | 20 cycles                    | 17 cycles                               | bench workload, s7          |
| Mutants caught                             | 85% all, 70% control         | 90% all (27 of 30), 100% control        | s7, 089cdaa                 |
| Line and branch coverage                   | 90%                          | 99.5% lines, 98.2% branches             | s7, 089cdaa                 |
| DRC, LVS, routing, antennas                | clean                        | pass; DRC as in the Status section      | s7, 089cdaa                 |
| Scan chains                                | 7 family + 1 hclk, no mixing | 5 core, 1 enc, 1 atb, 1 hclk, all shift | own scan check, s7          |
| Timing view against the flat block         | 10 ps (own tolerance)        | 2.9 ps worst port                       | own view check, r8 layout   |

CI: `.ci/run` on a fresh clone of commit `4712932` with an empty HOME gave
6 passed and 0 failed in 27.9 minutes, and rebuilt the layout of s7 byte
for byte (record of sign-off run s7, section 6).

## Build and test

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
sign-off command on the lock, the design description, the bench, coverage and
mutants, the flow at full size to the final database and GDS, the sign-off
command's early checks on the placed design, the equivalence proof of the
synthesized and final netlists against the RTL, and the project's own checks.
It ends with a line `N passed, M failed`. Before it, `.ci/run` installs any
missing base package with apt-get and stops with one `MISSING` line for each
tool of the machine image that it cannot find (`make check_tools`).
`make signoff` rebuilds every stage
from an empty build folder and runs the whole sign-off and the own checks; it
runs outside CI.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/joigny_te/synth/` |
| `make place` | floorplan, power grid, scan and placement |
| `make route` | clock trees and routing |
| `make final` | ECO, fill, GDS, LEF, Liberty, netlist, SPEF and SDC hand-off views |
| `make picture` | `runs/joigny_te_layout.png` from the final DEF |
| `make handoff RUN=NAME` | hand-off views with their manifest and checks, from the routed block |
| `make handoff_reports` | excepted paths and crossing skew reports of the routed block |
| `scripts/drc_draws.sh` | the DRC check over further draws of sampled windows |
| `make equiv` | equivalence of the synthesized and final netlists with the RTL |
| `make own_checks` | floorplan and scan rules, clock report, crossing skew, four-state run, scan shift, SLVT share |
| `make signoff` | every stage from a clean build folder, then the whole sign-off run |

Required tools: the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, Verilator, OpenROAD and KLayout for
pictures and the GDS merge, and the installed sign-off command `signoff`.
Only a `SIGNOFF PASS` of that command counts as signed off. Items that do not
pass yet would stand in `signoff/pending` (sign-off and own checks) or
`tb/pending` (bench runs) with their figures; neither list has an entry at
release 1.0.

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

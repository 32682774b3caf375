.. ==========================================================================
.. eco_1.rst : Release 1.1 overflow-clear ECO on the routed block
.. ==========================================================================

=======================================================
ECO 1: STATUS.OVERFLOWED clear on the release 1.0 block
=======================================================

1 What ran
==========

Release 1.1 makes ``STATUS.OVERFLOWED`` write-one-to-clear and adds
``ID.REVISION`` (block specification, section 9.2). The released RTL,
bench and model stay as they are. The patch series in ``eco/patches``
(0001 for the RTL, 0003 for the bench; the model needs no change) is
applied by make to a copy of the released sources in
``build/joigny_te_eco/src``, which is synthesized with the released script
and settings.

The ECO stage ``make eco_layout`` starts from the release 1.0 final
database, which make rebuilds from the unchanged flow. That database was
rebuilt byte for byte: the GDS and DEF checksums equal those of sign-off run
s7 (``runs/release_1_0.md5``), here and in every later build of this
session. The stage took about four minutes at eight threads.

2 Difference of the netlists
============================

Synthesis does not keep the released structure around a change: the
patched netlist differs from the released one textually almost everywhere,
and a structural comparison found thousands of changed register inputs,
because the AHB ready logic was mapped anew. ``eco/netlist_diff.py``
therefore compares functions. Every net of both netlists gets the values of
7,168 random patterns, in seven groups of different density, with every
register output and input port drawn from its name. An endpoint (register
input or output port) whose values differ is changed, and a net of the
patched netlist whose values equal those of a net that the released layout
still holds is reused. The difference found is listed below.

==================================  ==================================================
Endpoint                            Change
==================================  ==================================================
``u_packetizer.overflowed``, D      new next state (clear, refusal window, held-back
                                    bundles)
``u_packetizer.loss_age[2:0]``      three new registers
``u_shadow.overflow_clear_q``       new register, clear taken with the copy
``u_regs.overflow_clear_q``         new register, clear flag of the slave
``ahb_rdata[8]``                    ID read adds bit 8 (``REVISION`` = 1)
==================================  ==================================================

The cones of these endpoints down to reused nets need 136 new cells: 5
flip-flops and 131 gates, of which about 100 rebuild the read multiplexer of
``ahb_rdata[8]``, whose patched structure shares no intermediate net with
the released one. A single OR gate of the old bit and an ID select would
serve, but no net of either netlist gives the ID select alone, and the
search for it (section 7) stays open. 51 released cells are used only by
the changed endpoints. The bounds of the frozen figures were set from these
counts before the ECO was run (``eco_diff.txt`` of the ECO build), as listed
below.

==============  =====  ==========================================================
Figure          Bound  Basis
==============  =====  ==========================================================
cells_added     408    three for each new cell (the cell and two gap fillers)
cells_removed   782    twice the 51 released cone cells, five fillers a new cell
cells_resized   0      the ECO sizes no released cell
cells_moved     0      the ECO moves no released cell
nets_rerouted   870    pins of new and removed cells, four for each new flip-flop,
                       two for each changed endpoint
==============  =====  ==========================================================

3 The patch
===========

``eco/functional_eco.tcl`` reads the released ``6_final.odb`` and the
generated edit list, and then:

1. creates the new cells under the patched netlist's names (registers
   keep theirs, gates take the prefix ``eco``), with the flip-flops as their
   scan twins, and reconnects the changed endpoints;
2. removes the 39 released cells that only the replaced cones used;
3. puts each new cell at the mean of the pins that it connects to, hooks
   each new flip-flop to the clock leaf of the nearest flip-flop of its tree
   and stitches it into a chain of that tree right after the nearest
   flip-flop of the shortest chains;
4. repairs slew and load on the new nets with every released cell held
   (dont_touch) and locked in place, which added 39 buffers;
5. places every new cell and buffer in the nearest run of fillers wide
   enough within 5 um, taking out only the fillers under it and filling the
   rest of their width again (719 fillers out, 100 in);
6. destroys the wires of the 365 nets that it touched and routes them again
   by incremental global routing and detailed routing, and writes the
   database, DEF, GDS, netlist, SPEF, SDC and chain files of release 1.1.

The new flip-flops and their places in the chains are listed below.

===================================  ========  =========================================
Register                             Clock     Chain position
===================================  ========  =========================================
``u_packetizer.loss_age[0]``         core_clk  chain 2, after ``u_filter.target1_c6[61]``
``u_packetizer.loss_age[1]``         core_clk  chain 3, after ``u_packetizer.pkt_forced_sync``
``u_packetizer.loss_age[2]``         core_clk  chain 1, after ``u_filter.bundle_c7[85]``
``u_shadow.overflow_clear_q``        core_clk  chain 0, after ``u_shadow.config_q[1034]``
``u_regs.overflow_clear_q``          hclk      chain 7, after ``u_regs.registers_q[478]``
===================================  ========  =========================================

The chains are then 1803 flip-flops each on core_clk, 337 on enc_clk, 453
on atb_clk and 2140 on hclk.

4 Finding and fix
=================

The first ECO runs routed clean, but the layout part of the sign-off found
three faults, each fixed in the script:

* 13 nets had partial parasitics. The new registers had been created with
  bus brackets unescaped, so the netlist written from the layout named them
  as bus bits and the SPEF did not match. Registers are now created with the
  escaped names of the released flip-flops.
* Eight pins exceeded the 320 ps slew limit, on weak new gates that drive
  long nets across the block, and ``ahb_wdata[1]`` met logic without a port
  buffer, because that port's buffer is a hold cell, which the script did
  not recognize. The repair of step 4 and a port buffer test that takes
  either kind fixed both.
* The repair first moved 39 released cells and a clock leaf buffer while
  legalizing its buffers, which the frozen placement and clock tree checks
  failed. Released cells are now locked in place around the repair.
* The own floorplan and scan check then failed on chain balance (1802,
  1802, 1806, 1802 and 1803 on core_clk), because three new flip-flops had
  joined the chain of their nearest neighbour. A new flip-flop now joins the
  nearest flip-flop of the shortest chains of its tree. This moved the
  layout, so the DRC draws were made again on the final one.

5 Results
=========

Timing before and after the ECO at the slow corner, from the script's own
extraction, is listed below for the touched endpoints.

==========================================  ==================  ==================
Endpoint                                    Released (setup /   ECO (setup /
                                            hold, ps)           hold, ps)
==========================================  ==================  ==================
``u_packetizer.overflowed``, D              298.9 / 34.3        77.2 / 68.9
``ahb_rdata[8]`` port buffer input          1031.6 / 80.0       838.3 / 78.7
``u_packetizer.loss_age[0..2]``, D          new                 107.4 / 56.6 worst
``u_shadow.overflow_clear_q``, D            new                 149.0 / 60.2
``u_regs.overflow_clear_q``, D              new                 1936.9 / 16.1
Whole block, core_clk                       20.5 / 34.5         20.4 / 34.5
==========================================  ==================  ==================

The sign-off command's layout checks on the ECO layout (run eco-2, all
layout and timing checks of the configuration but the function group and
DRC) passed, with the figures below.

=========================================  ===================  ==================
Figure                                     Release 1.0 (s7)     Release 1.1 (eco-2)
=========================================  ===================  ==================
Setup slack, worst of all modes and        +23.6 ps             +23.5 ps
corners
Hold slack, worst                          +11.9 ps             +11.8 ps
Power on the workload                      86.1 mW              86.14 mW
Static drop VDD / VSS                      0.52% / 0.47%        0.52% / 0.47%
Excepted endpoints, exceptions             12,796, 14           12,802, 14
Frozen pins, pin order, outline,           start                0 changes each
placement, clock tree
=========================================  ===================  ==================

6 Bench
=======

The bench patch adds the directed cases of the change to existing runs,
since the bench has twelve runs, the sign-off command's limit:
``overflow`` (a clear with no loss, with the bit at 0, with ATB stalled and
the FIFO full, a clear followed by an overflow, a sweep of 61 steps that
puts the first lost bundle from 49 cycles before H0 to 11 after it, and 19
steps with one bundle lost alone near C), ``resets`` (a clear during an ATB
reset, a STATUS read, write and clear in the first hclk cycle after each
reset, a clear in flight at a core reset from 8 cycles before H0 to 8
after), ``shadow`` (a clear in flight at an AHB reset 1 to 4 hclk cycles
after H0, and at core and AHB resets together) and ``errors`` (``ID`` with
its revision). Every STATUS read of every run is judged at the end of the
run against the events that the bench saw at the ports. The twelve runs
take 19.8 s together, against 16.5 s before the change on the same machine
load and the 40 s limit. The reference model works at packet level and
needed no change.

The sign-off draw of mutants put none of its 50 mutants in the new logic,
so twelve mutants of it were made by hand (``scripts/eco_mutants.sh``).
The first bench caught 8 of them. Four survived because its clear sweep
accepted either value where the port behaviour document, section 7.3,
requires 1 (a bundle lost with R from H0 - 11 on), and because no case had a
loss at C alone. The bench was changed to the document's rule and given the
lone-loss steps, and then caught all 12 (``runs/excerpts/eco_mutants.txt``).

Where the bench is wider or stricter than the document:

* it requires 0 when the overflow restart lies more than 22 cycles before
  H0, a check kept from the first bench, where the document allows either
  value down to H0 - 64;
* it accepts either outcome for a clear whose write completed before an AHB
  reset, where the document gives one;
* whether a lone loss meets C exactly depends on the queue calibration of
  the run, and no run clears while ``clk_align`` holds an edge.

7 Open points of the ECO
========================

* The read multiplexer of ``ahb_rdata[8]`` was rebuilt whole (about 100
  cells), because no net of either netlist gives the ID select alone. A
  search over pairs of nets, or a patch written from the RTL difference,
  would need one or two gates.
* The router rerouted neighbours of the touched nets, 637 nets in
  the sign-off command's count in s9 against the 365 that the script released.
* The sign-off command's ``cells_removed`` does not count fillers. The ECO's
  own list counts 719 fillers taken out and 100 put back in the gaps.

8 Sign-off runs and integration trial
=====================================

Each run below is ``make signoff THREADS=8`` on a fresh clone. Every one
rebuilt release 1.0 with the GDS and DEF checksums of s7, and every one after
the chain balance fix built the ECO layout with GDS ``3bea8dc5452d`` and DEF
``14c831780862``.

=====  ========  =====================================================================
Run    Commit    Outcome
=====  ========  =====================================================================
s8     1b49713   30 checks passed, record failed: the configuration had no row in the
                 record yet; written from its layout (``--only ... --record``)
s9     5d202cb   30 checks passed, record failed on one figure (timed endpoints) that
                 the renewal had left out; written from the s9 layout
s10    e9b5dc4   SIGNOFF PASS, 31 checks; ECO equivalence and six own checks pass (44.8 minutes)
=====  ========  =====================================================================

The figures of s9 and s10 are listed below.

=========================================  ====================
Figure                                     Value
=========================================  ====================
Setup slack, worst of every mode and       +23.5 ps
corner
Hold slack, worst                          +11.9 ps
Power on the workload                      86.1 mW (estimate)
Static drop VDD / VSS                      0.52% / 0.47%
Synthesized cells (patched netlist)        74,142
Wire length                                879,910 um
cells_added, cells_removed                 175, 39 (goals 408, 782)
cells_resized, cells_moved                 0, 0 (goals 0, 0)
nets_rerouted                              637 (goal 870)
Coverage                                   99.5% lines, 98.3% branches
Mutants                                    27 of 30, 20 of 20 control
=========================================  ====================

``.ci/run`` ran on a fresh clone of commit ``7c97912``, as CI runs it, with
HOME pointing at an empty folder. It ended with 8 passed and 0 failed in
18.8 minutes (1,125 s), against 27.9 minutes for release 1.0, and rebuilt
both layouts byte for byte. The steps are listed below; early and frozen
ran beside the equivalence proof and the own checks.

.. code-block:: text

   step         result  seconds
   tools        PASS       0
   sources      PASS       0
   function     PASS     321
   flow         PASS     519
   equivalence  PASS      23
   own_checks   PASS      64
   early        PASS     285
   frozen       PASS     196

The own checks of that trial on the ECO layout passed: four-state run, scan
shift through every chain, SLVT share 8.49%, floorplan and scan rules on the
routed database (61.8% over the L, chains of 1803 on core_clk), clock report
(core_clk insertion 244.8 ps mean and 253.2 ps latest, skew 14.2 ps) and
crossing skew.

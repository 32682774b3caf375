.. ==========================================================================
.. integration.rst : Joigny-TE integration notes for the cluster
.. ==========================================================================

===========================
Joigny-TE integration notes
===========================

1 Block and views
=================

``joigny_te`` is the instruction trace encoder of one core of the server
SoC. In each 1.875 GHz core_clk cycle of release 3.0 (1.6 GHz in release
2.2) it takes a retire bundle of up to eight
instructions, encodes the traced lanes into a packet stream held in sixteen
``fakeregfile_128x64`` register files, and drains the stream to the trace
funnel as an ATB master, with an AHB-Lite slave for its configuration.

The block is hardened as one level in ASAP7 and is placed in the cluster as
a hard macro. The views and figures given here are those of the closing
layout s7, built by ``make signoff`` at commit ``089cdaa`` on a fresh clone,
and of sign-off run s7 that judged it, unless a figure names another run.
The GDS and DEF of s7 are byte-identical to those of layout run r8, so the
hand-off folder, its checks and the crossing skew and exception reports
made on r8 describe s7 as well.

Release 1.1 changes the function of ``STATUS.OVERFLOWED`` and adds
``ID.REVISION`` by an ECO on this layout. Section 10 gives what that changes
for the cluster; outline, pins, supply and clock trees stay as described
here. Release 4.0 adds a second level, ``joigny_te_lite``, with views of its
own (section 15).

The RTL is the frozen RTL with one later change in ``te_sync_sched``, after
which the periodic sync is switched on by the registered period (Joigny-TE
RTL freeze, section 1). Sign-off counts 73,897 cells in the synthesized
netlist.

1.1 Hand-off views
------------------

The hand-off views are listed below with the corner and mode that each
serves.

======================  =========================  ===================  =======  ==================================
View                    File                       Corner               Mode     Content
======================  =========================  ===================  =======  ==================================
Routed database         ``joigny_te.odb``          all                  all      routed block with fill
Layout                  ``joigny_te.gds``          all                  all      register files as empty cells
Abstract                ``joigny_te.lef``          all                  all      pins, obstructions over the L
Liberty timing model    ``joigny_te_slow.lib``     SS, 0.63 V, 100 C    func     arcs from core_clk and hclk
Liberty timing model    ``joigny_te_fast.lib``     FF, 0.77 V, 0 C      func     arcs from core_clk and hclk
Gate netlist            ``joigny_te.v``            all                  all      without fill and taps
Parasitics              ``joigny_te_slow.spef``    SS                   all      extracted routed nets
Parasitics              ``joigny_te_fast.spef``    FF                   all      extracted routed nets
Constraints             ``joigny_te_func.sdc``     SS and FF            func     clocks, budgets, exceptions
Constraints             ``joigny_te_shift.sdc``    SS and FF            shift    clocks at 200 MHz, scan budgets
Constraints             ``joigny_te_capture.sdc``  SS and FF            capture  clocks at 200 MHz, scan budgets
======================  =========================  ===================  =======  ==================================

The make target ``handoff`` collects these files for a named layout run
and writes the manifest ``manifest.tsv`` beside them, which lists the size,
checksum, run and commit of each file. The folder of the closing layout was
made as ``make handoff RUN=r8``, so its manifest names run r8 and commit
``ffa2401`` (marked as built with uncommitted changes). Its GDS checksum is
that of the s7 GDS. The LEF that the final stage of the flow writes beside
the layout obstructs the whole rectangle, the notch included, and is not a
hand-off view.

The abstract check of the folder passed. It found the size of the abstract
equal to the die, no obstruction or pin shape in the notch, obstructions
over the L on 13 layers with openings at the pins, and the 574 signal pins
matching the ports of the netlist in name, direction, side and layer. The
router found access points on every signal pin. The obstructions follow the
L, but the bounding box of the abstract is still the whole 259.74 x
129.87 um rectangle and covers the notch. A cluster tool that keeps other
cells out of the bounding box of a macro therefore also keeps the debug
block out of the notch, unless it is set to take the obstructions alone.

In the GDS of s7 the eight register files in MY orientation are placed on
their macros. The GDS of s6 and r7 had these eight references one macro
width to the west, and neither of those files is used for the cluster.

1.2 Timing views
----------------

Each Liberty model serves func mode at one corner. It was written in a
session that loaded that corner alone, from the func constraints without
``set_driving_cell`` and with ``scan_en`` and ``scan_mode`` free. Its arcs
therefore hold no input driver, and the cluster times the block with the
drivers it places and holds both test ports at 0 on the instance's pins in
func mode. With the test ports held at 0 on the block's own ports, the
model writer gave ``ahb_rdata`` fall arcs of release 4.2 up to 40 ps beyond
the latest arrival that the same session timed, so the views of that
release are written with the ports free. The arcs start at the
clock pins of the block and include its clock trees, so the latency of
section 5.5 is already part of each clock-to-output and setup value. The
four ``atb_bytes`` pins carry no arc, since they are held at 15. The
cluster applies the global derates of the block (0.95 early, 1.05 late) to
the instance of the view.

The timing view check of the hand-off folder timed each model at the block
boundary against the flat block at the same corner, with setup at SS and
hold at FF. The reconvergence credit was left out of the flat session,
because a view cannot carry it. Every port slack of the views lies within
10 ps of the flat block; the worst difference was 2.9 ps on r8 and 6.4 ps
on the release 4.2 views of run tv-1. Against
the sign-off of the block itself, which takes that credit, a cluster sees
output slacks up to about 45 ps lower for setup at SS and up to about 22 ps
lower for hold at FF.

The bound on ``atb_rst_n`` into its core_clk synchronizer is a maximum
delay with the clock latency ignored (section 7), and the model writer
leaves out every exception given with ``-to``. A view cannot carry this
bound, so the cluster times ``atb_rst_n`` against its port budget of
section 7 and not by its arcs. ``ahb_rst_n`` reaches only hclk registers
and is timed like the other AHB-Lite inputs.

The slow and fast SPEF files are identical, because the kit has one set of
extraction rules for both corners. The corners differ only in the cell
views. The test modes have no Liberty model, and the scan ports are timed
by the shift and capture constraints alone.

At the end of its flow s7 had a worst setup slack of +20.5 ps at SS and a
worst hold slack of +12.7 ps at FF in func mode. Sign-off run s7 read
+23.6 ps and +11.9 ps, the worst of all modes and corners.

2 Outline
=========

The block is a 2:1 rectangle with its northeast corner removed, so the core
is L-shaped. The debug block of the cluster sits in the notch. The outline
of s7 was measured on its final DEF and floorplan log and is given below,
with coordinates from the southwest corner of the die.

==============================  ==============================================
Quantity                        Value
==============================  ==============================================
Die width x height              259.74 x 129.87 um
Bounding-box area               33,732 um2
Notch, west edge                x = 155.844 um
Notch, south edge               y = 71.280 um
Notch width x height            103.896 x 58.590 um
Notch share                     0.400 W x 0.451 H
Core margin                     1.08 um on each side, along the notch too
L-shaped core                   26,808 um2
Routed utilization over the L   61.7% (12,048 um2 of cells, 4,494 um2 of SRAMs)
==============================  ==============================================

The notch is a hard keep-out of the block for placement and for routing on
M1 to M9 and Pad, and no shape of the block lies in it. The cluster
therefore has all of it for the debug block and its wiring. The standard
cell rows stop 1.08 um short of the notch, the M8 straps beside it end at
x = 154.844 um and the M9 straps below it end at y = 70.280 um. The ATB and
divider phase pins face the notch from its west side and the timestamp pins
from its south side (section 3), so the debug block reaches them without
crossing the block.

The outline of s6 (263.52 x 131.76 um) no longer applies. Its notch was
0.443 H tall and overlapped the debug block by about 1 um (Route 4: the
frozen outline at 62% utilization, section 2).

3 Pins
======

The block has 574 signal pins and the two supply pins of section 4. The
signal pins lie on the south and west edges and on both sides of the notch,
and the east and north edges carry none. Each signal pin is a shape of
0.024 x 0.288 um on its layer, reaching into the block from its edge. The
pins on the notch sides end 0.1 um short of the notch edges.

The pin groups of s7, counted in its final DEF and in the hand-off
abstract, are listed below. The stretch runs from the first to the last pin
centre along the edge.

=========================  ===================================  =========================  =====================  =====  ==============  ====
Group                      Ports                                Side                       Stretch (um)           Layer  Pitch (um)      Pins
=========================  ===================================  =========================  =====================  =====  ==============  ====
Retire and clock control   ``rt_*``, ``core_clk``,              south edge                 x 65.148 to 194.508    M5     0.480 to 0.528  257
                           ``clk_align``, ``core_rst_n``
Divider phase and ATB      ``clk_phase``, ``atb_*``             notch west side,           y 71.436 to 128.556    M4     0.384 to 0.432  147
                                                                x = 155.600
Timestamp                  ``ts_value``                         notch south side,          x 156.636 to 257.820   M5     1.584 to 1.632  64
                                                                y = 71.036
AHB-Lite                   ``ahb_*``, ``hclk``                  west edge                  y 45.852 to 116.460    M4     0.768 to 0.816  88
Test                       ``scan_*``                           west edge, south end       y 4.572 to 27.852      M4     1.344 to 1.392  18
Total                                                                                                                                     574
=========================  ===================================  =========================  =====================  =====  ==============  ====

The clock and reset pins stand at the places below in s7.

==============  =============================  ====================================
Pin             Position (um)                  Place in its group
==============  =============================  ====================================
core_clk        x = 129.852, south edge        middle of the retire pins
clk_align       x = 129.324, south edge        beside ``core_clk``
core_rst_n      x = 130.332, south edge        beside ``core_clk``
hclk            y = 116.460, west edge         north end of the AHB-Lite pins
ahb_rst_n       y = 83.964, west edge          within the AHB-Lite pins
atb_rst_n       y = 127.020, notch west side   near the north end of the ATB pins
clk_phase       y = 128.172 and 128.556        north end of the notch west side
==============  =============================  ====================================

The groups stand on the stretches that the block specification plans
(section 13.4), with ``core_clk``, ``clk_align`` and ``core_rst_n`` in the
middle of the retire pins and ``hclk`` at the north end of the AHB-Lite
pins. Three inputs are not read by the logic (``ahb_addr[1:0]`` and
``ahb_trans[0]``), and ``atb_bytes`` is held at 15.

4 Supply
========

4.1 Supply pins
---------------

The block has one supply, VDD, and its ground, VSS. Both are pins on M8 and
M9 only, formed by the top straps of the grid. The pin shapes of s7 are
listed below.

=====  =====  ==========  ==========  ==========  ======  ===========================================
Net    Layer  Direction   Width (um)  Pitch (um)  Shapes  Extent (um)
=====  =====  ==========  ==========  ==========  ======  ===========================================
VDD    M9     vertical    1.6         10.8        23      centres x 10.48 to 248.08
VSS    M9     vertical    1.6         10.8        24      centres x 5.08 to 253.48
VDD    M8     horizontal  1.6         10.8        12      centres y 9.037 to 127.837
VSS    M8     horizontal  1.6         10.8        12      centres y 6.337 to 125.137
=====  =====  ==========  ==========  ==========  ======  ===========================================

The straps of the two nets alternate at 5.4 um. The M9 straps run from
y = 1.071 um to 128.799 um west of the notch and to 70.280 um below it. The
M8 straps run from x = 1.080 um to 258.660 um below the notch and to
154.844 um beside it.

4.2 Grid
--------

The grid layers of the block are listed below. Signals are routed on M2 to
M7, and sign-off run s7 found no signal wire on M1, M8 or M9.

=====  ==========  ==========  ==========  ======================================================
Layer  Direction   Width (um)  Pitch (um)  Use
=====  ==========  ==========  ==========  ======================================================
M1     horizontal  0.018       row         rails along the standard cell rows
M2     horizontal  0.018       row         rails over the M1 rails, and signals
M3     vertical                            signals only
M4     horizontal                          signals, and the supply pins of the register files
M5     vertical    0.12        2.7         straps across the core and over the register files,
                                           tied to their M4 supply pins
M6     horizontal  0.288       5.4         straps across the core
M7     vertical    0.544       10.8        straps that join M6 to M8
M8     horizontal  1.6         10.8        straps carrying the supply pins
M9     vertical    1.6         10.8        straps carrying the supply pins
=====  ==========  ==========  ==========  ======================================================

Each M8 strap lies over an M6 strap of the same net, and the two meet only
through the M7 straps. A via array along the whole overlap would leave an M7
bar wider than the 0.64 um that the kit allows.

4.3 Joining the cluster grid
----------------------------

The cluster joins the block from above only, with vias from its grid on the
layer above M9 onto the M9 straps of both nets. The abstract obstructs M8
and M9 over the L, so the cluster runs no wire on those layers across the
block, and the M8 pins are fed through the M9 straps. The cluster lands on
all M9 straps of both nets, because the drop figures of section 4.4 assume
a supply on each of them.

4.4 Static drop
---------------

The static drop of the block alone, from sign-off run s7, is listed below.
The analysis ran at the typical corner (0.7 V) with the activity of the
bench workload, and with ideal supplies on the 23 VDD and 24 VSS pin shapes
on M9. The workload drew 86.1 mW, of which 39.5 mW was in the register
files. That share is the Liberty power of the typical-only SRAM view plus
2 mW for each macro, so both drop figures are estimates.

=====  ==========  =========  =====================  =========================================
Rail   Worst drop  Of 0.7 V   Share of the 3% limit  Worst instance, position (um)
=====  ==========  =========  =====================  =========================================
VDD    3.61 mV     0.52%      17%                    ``clkbuf_leaf_98_core_clk``, (146.718, 3.51)
VSS    3.28 mV     0.47%      16%                    ``clkbuf_leaf_110_core_clk``, (156.546, 3.78)
=====  ==========  =========  =====================  =========================================

About 2.5% of each rail is left for the grid and bumps of the cluster.
Against 18.9 mV, the 3% of 0.63 V that the block specification (section
13.5) takes, the VDD drop is 19% of the limit. Sign-off run s6 read 0.47% on
VDD and 0.46% on VSS on the older outline.

5 Clocks
========

The clocks of the block are listed below, with the func periods of release
3.0 (release 2.2: 0.625, 1.25 and 2.5 ns). Setup uncertainty is 3% of each
period, rounded up to 16, 32 and 64 ps, and hold uncertainty is 8 ps. Cells and wires are derated by 5% each
way, and the register files by 10%.

==========  ========================================  ========  ============  ============
Clock       Source                                    func      shift and     Pin
                                                                capture
==========  ========================================  ========  ============  ============
core_clk    port                                      0.5333    5.0 ns        south edge
                                                      ns
enc_clk     core_clk through the gate                 1.0667    5.0 ns        none
                                                      ns
            ``u_clkgen.u_enc_gate.u_cell/GCLK``
atb_clk     core_clk through the gate                 2.1333    5.0 ns        none
                                                      ns
            ``u_clkgen.u_atb_gate.u_cell/GCLK``
hclk        port, asynchronous to the others          5.0 ns    5.0 ns        west edge
==========  ========================================  ========  ============  ============

5.1 core_clk
------------

The block was closed with ``core_clk``, like all inputs, driven by a
``BUFx4_ASAP7_75t_L``. The cluster drives it from a clock buffer at least as
strong, placed near the pin. The pin loads the cluster tree with 9.38 fF at
SS and 9.84 fF at FF, and the views allow a transition of up to 310 ps at
SS and 309 ps at FF there.

The tree of the block starts at the pin, and the views carry its latency.
The cluster balances its tree with the block's ``core_clk`` pin reached
earlier than the cluster registers by that latency (section 5.5), so the
registers that exchange data with the block are clocked together with the
port registers of the block.

5.2 Divider alignment and phase
-------------------------------

``clk_align`` is a pulse of one core_clk cycle, sampled at each core_clk
edge and driven from a core_clk register of the cluster clock controller
within the 280 ps input budget. The edge that samples it high names an edge
that loads phase 0. While ``core_rst_n`` is low and ``atb_rst_n`` has been
low for the three core_clk edges before, that edge loads phase 0 at once.
Outside reset the counter holds for one to three edges, so that the named
edge plus four loads phase 0. A hold lengthens one enc_clk cycle and one
atb_clk cycle and never shortens one, and a pulse during a hold is ignored.
The phase is undefined until the first pulse.

The cluster aligns the block with its own divided clocks by giving the
pulse at an edge on which the cluster atb_clk rises. From then on the
atb_clk edges of the block fall on those of the cluster, the ATB funnel and
the timestamp of the debug block included. A repeated pulse on an aligned
edge changes nothing.

``clk_phase[1:0]`` is an output register that loads the same value as the
phase counter. After each core_clk edge it shows the phase loaded at that
edge, counting 0, 1, 2, 3. A core_clk edge after which it reads 0 is also an
enc_clk and an atb_clk edge, and one after which it reads 2 is an enc_clk
edge. A value repeats only during a hold, and it jumps only at a pulse in
reset (Joigny-TE port behaviour, section 2). The cluster can compare it
with its divider to check the alignment.

5.3 Divided clocks
------------------

enc_clk and atb_clk are core_clk passed by two clock gates in
``te_clkgen``, each enabled in the cycle before the edge that it passes. The
constraints declare them as clocks generated from the ``core_clk`` port at
the gate outputs, enc_clk on edges 1, 2 and 5 and atb_clk on edges 1, 2 and
9 of core_clk. Each is therefore high for the first half of the core_clk
cycle after its rising edge. In shift and capture ``scan_mode`` holds both
gates open, and both trees carry core_clk through the same cells as in func.

Neither divided clock has a pin, and the arcs of the ATB and timestamp pins
in the Liberty models are related to the ``core_clk`` pin. The cluster
therefore declares atb_clk on the ``core_clk`` pin of the block, with a
period of four core_clk periods (2133.2 ps, or 2500 ps at 1.6 GHz), high
for half a core_clk period and rising with core_clk on the edge that loads
phase 0 (section 5.2). The ``atb_*`` and ``ts_value`` pins are
timed against this clock and the ``rt_*``, clock control and ``clk_phase``
pins against core_clk, and the paths of each group to the other clocks on
the pin are cut. The timing view check of section 1.2 timed the pins in
this way. The setting was not tried on a cluster.

5.4 hclk
--------

hclk is the 200 MHz fabric clock and is asynchronous to core_clk. Single
bits cross through two-stage ``te_sync`` synchronizers, and the
configuration crosses as a qualified copy, so the cluster needs no phase
relation between hclk and core_clk in func. In shift hclk moves scan chain 7.

In shift and capture the tester drives hclk and core_clk at 5.0 ns, and the
constraints of both modes have the two clocks rise together at the pins of
the block. Hold between them is checked in these modes. Every core_clk
shadow loads from an hclk register, so the layout flow starts hclk's tree
late, with buffers at its root, until hclk's mean arrival at the registers
of ``u_regs`` at SS is at least 15 ps after core_clk's at the shadows. In
func hclk's budgets count from its own mean arrival, so the added delay costs
no port path.

5.5 Insertion delay and skew
----------------------------

The clock report of s7 gives the latency at the slow corner from the
``core_clk`` or ``hclk`` port, as the mean of early and late arrival. Its
figures are listed below.

===========================  =====  =============  ==========  ============  ==========  =========  ==========
Clock                        Sinks  Earliest (ps)  Mean (ps)   Latest (ps)   Limit (ps)  Skew (ps)  Limit (ps)
===========================  =====  =============  ==========  ============  ==========  =========  ==========
core_clk                     9,017  237.6          243.2       250.7         380         13.1       60
enc_clk                      353    236.1          239.0       248.6         450         12.5       60
atb_clk                      469    236.6          242.1       248.7         450         12.1       60
hclk                         2,145  204.6          209.4       215.4         none        10.8       60
Crossings and SRAM clocks    455    236.1          239.7       248.7         none        12.6       60
===========================  =====  =============  ==========  ============  ==========  =========  ==========

The latest sinks of enc_clk and atb_clk are the ``wclk`` pin of
``u_fifo.g_bank[0].u_high`` and the ``rclk`` pin of
``u_fifo.g_bank[2].u_low``. The SRAM clock pins rest on the typical-only
macro view, so their arrivals are estimates. At the fast corner sign-off
run s7 read mean arrivals at the port registers of 145.3 ps on core_clk,
142.2 ps on enc_clk, 142.4 ps on atb_clk and 133.5 ps on hclk. The same run
read a skew at SS among the port registers of 6.8 ps on core_clk (limit
31.25 ps), 5.9 ps on atb_clk and 6.5 ps on hclk.

The crossing skew report of the layout found every crossing direction
within 60 ps at SS and at FF. The worst register pair is 7.3 ps (core_clk
to atb_clk at FF), and the worst pair of SRAM ``wclk`` and ``rclk`` pins is
7.4 ps at SS, an estimate.

6 Resets
========

6.1 Reset inputs
----------------

Each reset is active low and synchronous to the clock of its interface, and
the cluster drives each from a register of that clock. The dividers run
through all resets. The reset inputs are listed below with their minimum
lengths from the block specification, section 3.1.

============  ========  =====================  ==================================================  ================
Reset         Clock     Minimum length         Use inside the block                                Input budget
============  ========  =====================  ==================================================  ================
core_rst_n    core_clk  32 core_clk cycles     used on core_clk, and by the packer through a       280 ps
                        and 20 ns              core_clk and an enc_clk register
atb_rst_n     atb_clk   8 atb_clk cycles       used on atb_clk by the ATB master and the FIFO      1.0 ns, and
                        (20 ns)                read side, and through a two-stage ``te_sync``      1.5333 ns to the
                                               into core_clk for the divider alignment             synchronizer
ahb_rst_n     hclk      8 hclk cycles          used on hclk by the slave and the registers, and    2.5 ns
                        (40 ns)                through an hclk register and a two-stage
                                               ``te_sync`` into core_clk for the configuration
                                               shadows
============  ========  =====================  ==================================================  ================

The length of ``core_rst_n`` is the longer of 32 core_clk cycles, which the
pipeline needs, and four hclk cycles, the time that the cleared status bits
take to reach the hclk side (20 ns with hclk at 200 MHz). The table below
gives it for each level. With a slower hclk the core reset lasts at least
four hclk cycles.

==================  ============  =========================
Level               core_clk      Minimum of ``core_rst_n``
==================  ============  =========================
``joigny_te``       0.5333 ns     38 cycles (20.27 ns)
``joigny_te_lite``  0.625 ns      32 cycles (20.00 ns)
==================  ============  =========================

Release 3.0 gave 32 cycles for ``joigny_te`` too, which is 17.1 ns at its
period, under the 20 ns of the hclk term.

6.2 Power-on sequence
---------------------

The cluster brings the block out of power-on reset in the steps below.

1. Hold ``core_rst_n``, ``atb_rst_n`` and ``ahb_rst_n`` low from power-on,
   with core_clk and hclk running.
2. Once ``core_rst_n`` and ``atb_rst_n`` have been low for three core_clk
   cycles, pulse ``clk_align`` for one core_clk cycle. The pulse edge loads
   phase 0, and the divided clocks have a defined phase from then on.
3. Keep ``core_rst_n`` low for at least its minimum of section 6.1 and
   ``atb_rst_n`` for at least 8 atb_clk cycles, both counted from the pulse
   edge, and ``ahb_rst_n`` for at least 8 hclk cycles.
4. Release ``atb_rst_n`` at least four core_clk cycles before
   ``core_rst_n``. An ATB reset that ends after the core reset starts the
   stream with an overflow restart and sets ``STATUS.OVERFLOWED``
   (Joigny-TE port behaviour, section 8.4).
5. Present the first transfer of each interface at the first edge after its
   release edge or later. A transfer at the release edge itself may be
   accepted or ignored.

After scan test the functional state is undefined, and the sequence is
repeated before func use.

7 Port budgets
==============

Each budget is the delay outside the block, counted from the mean clock
arrival at the port registers of the block. The maximum is the setup budget,
and the minimum of 0 is the hold budget. All inputs are driven by a
``BUFx4_ASAP7_75t_L`` and all outputs carry 4 fF. The budgets are listed
below. Those of the functional ports are timed in every mode, and those of
the test ports in shift and capture.

==============  =======================================================  ========  =========  =========
Interface       Ports                                                    Clock     Inputs     Outputs
==============  =======================================================  ========  =========  =========
Retire bundle   ``rt_*``                                                 core_clk  280 ps
Clock control   ``clk_align``, ``core_rst_n``                            core_clk  280 ps
Divider phase   ``clk_phase``                                            core_clk             280 ps
ATB master      ``atb_rst_n``, ``atb_ready``, ``atb_afvalid``,           atb_clk   1.0 ns     1.0 ns
                ``atb_syncreq`` in, ``atb_valid``, ``atb_data``,
                ``atb_bytes``, ``atb_id``, ``atb_afready`` out
Timestamp       ``ts_value``                                             atb_clk   1.0 ns
AHB-Lite        ``ahb_*`` in, ``ahb_rdata``, ``ahb_readyout``,           hclk      2.5 ns     2.5 ns
                ``ahb_resp`` out
Test            ``scan_in``, ``scan_out``                                chain     2.0 ns     2.0 ns
Test controls   ``scan_en``, ``scan_mode``, timed in capture             core_clk  2.0 ns
==============  =======================================================  ========  =========  =========

The exceptions that touch the ports are listed below.

===========================================  ==============================================================
Paths                                        Constraint
===========================================  ==============================================================
``atb_rst_n`` to its core_clk ``te_sync``    maximum delay of 1.5333 ns (the ATB budget and one core_clk
                                             period), clock latency ignored
hclk to core_clk and core_clk to hclk        maximum delay of one core_clk period in every mode (0.5333 ns
                                             in func), no hold check in func
``scan_in``, ``scan_out`` in func            false paths
===========================================  ==============================================================

In func at SS the exception report of the release 3.0 layout gives the
worst slack under each bound as 50.3 ps on ``atb_rst_n``, 260.2 ps from
hclk to core_clk and 411.1 ps from core_clk to hclk (release 2.2: 175.4,
307.3 and 508.3 ps).

In shift and capture chain k runs from ``scan_in[k]`` to ``scan_out[k]`` on
one tree, chains 0 to 4 on core_clk, chain 5 on enc_clk, chain 6 on
atb_clk and chain 7 on hclk, with 2.0 ns in and out (40% of the 5.0 ns shift
period). The constraints hold ``scan_mode`` and ``scan_en`` at 0 in func
and at 1 in shift by case analysis. In capture both are inputs with the
same 2.0 ns against the mean arrival of core_clk and a minimum of 0, which
times their paths to the SE pins of the scan flip-flops and to the test
enables of the clock gates at both corners. The functional ports keep their
func budgets in shift and capture.

8 Points to confirm with the macro owner
========================================

The register file ``fakeregfile_128x64`` comes from the kit with a typical
timing and power view only, a LEF whose supply pins had to be corrected, and
no layout. The items below rest on these views and are confirmed with the
owner of the macro before tape-out.

===================  ==========================================================  ==========================================
Item                 Assumption in s7                                            What rests on it
===================  ==========================================================  ==========================================
Timing view          one typical corner (0.7 V, 25 C), used at SS and FF with    setup and hold of the SRAM write and read
                     a derate of 10% each way                                    paths, the SRAM clock pin arrivals
                                                                                 (section 5.5), all estimates
Power                Liberty power plus 2 mW for each macro                      39.5 mW of the 86.1 mW workload power and
                                                                                 the static drop of section 4.4, all
                                                                                 estimates
Abstract             corrected LEF with the M4 supply pins from 0.096 to         the wires on the SRAM signal pins, the M4
                     8.264 um, 48 nm shorter at each end than in the kit's       to M5 grid vias over the macros, and the
                     LEF (0.048 to 8.312 um), which leaves 72 nm to the          spacing checks of the block
                     signal pins at 0 to 0.024 um
Layout               none, so the GDS holds empty cells and LVS took each        the GDS merge and LVS of the cluster
                     macro as its LEF pins
Function             the bench and sign-off used the project's model of          the function of the FIFO
                     the register file, since the kit's model has other pin
                     names
===================  ==========================================================  ==========================================

M4 wider than 25 nm needs 72 nm to any metal. If the supply pins of the real
macro come closer than 72 nm to its signal pins, the wires on those pins
break that rule, and the block is routed again on the real LEF.

9 Known limits
==============

The items below are open at s7.

* The DRC deck of sign-off run s7 ran on 68 of the 338 windows of the die,
  and further draws of windows were checked on the same layout. The windows
  that no DRC draw reached are listed in the run record. The 71,366
  markers in 16 rules that stock blocks also break were not judged.
* The register file has a typical-only timing and power view, so its
  timing, power and drop figures are estimates. The corrected copy of its
  LEF is to be confirmed with the owner of the macro (section 8).
* Three mutants of the draw of 30 survive in sign-off run s7 (12, 19 and
  22), and all 20 control mutants are caught. No legal stimulus shows 12 or
  19 at the ports, and 19 survives a bench check after every core-reset
  release. Mutant 22 is equivalent, since the compare against 16 does not
  depend on bit 0 of the occupancy, but the mutant check did not prove it.
* Equivalence and the logic checks of sign-off compare only with
  ``scan_en`` and ``scan_mode`` at 0, and no ATPG was run.
* The slow and fast SPEF files are identical, because the kit has one set
  of extraction rules (section 1.2).
* The static drop was computed with ideal supplies on the M9 pins, not on
  the bumps of the cluster.
* The request window of the SYNC (Joigny-TE port behaviour, section 4.3)
  rests on simulation, not on a proof.
* The ``atb_rst_n`` crossings to the FIFO read side are listed with a
  reason and were not verified by the crossing check, and shift mode was
  not searched for crossings.
* The block has not been timed inside a cluster. The ``atb_clk`` setting of
  section 5.3 was tried only in the timing view check.

10 Release 1.1
==============

Release 1.1 makes ``STATUS.OVERFLOWED`` write-one-to-clear and adds
``ID.REVISION``, which reads 1 (Joigny-TE block specification, sections 9
and 9.2). It was made as an ECO on the routed release 1.0 block, and the
sign-off command's frozen checks found no change of pins, pin order,
outline, placement of released cells or clock tree apart from the five new
flip-flops as sinks. The items that matter for integration are listed
below.

==============================  ==========================================================
Item                            Release 1.1 against release 1.0
==============================  ==========================================================
Outline, pins, pin order        unchanged (frozen checks pass)
Supply and grid                 unchanged; static drop 0.52% VDD and 0.47% VSS (estimate), as before
Clock trees                     unchanged but for five new sinks on existing leaf nets,
                                four on core_clk and one on hclk
Port budgets and timing views   no port or constraint changed; the views are written
                                again from the ECO layout, and ``ahb_rdata[8]`` now has
                                its own read path for the ID register
Worst slack of the block        setup +23.5 ps, hold +11.9 ps (sign-off run s10)
Scan                            the five new flip-flops are scan flip-flops in the chain
                                of their tree; chain lengths 1802, 1802, 1806, 1802,
                                1803 on core_clk and 2140 on hclk
GDS                             differs from release 1.0 in 136 of the 338 DRC windows
Software                        ``STATUS`` bit 1 is write-one-to-clear; ``ID`` bits 11:8
                                read 1; every STATUS write starts a shadow copy
==============================  ==========================================================

The hand-off folder of release 1.1 is made by ``make eco_handoff RUN=NAME``
from the ECO build, with the same files, manifest and checks as section 1.1,
and the two reports by ``make eco_handoff_reports RUN=NAME``. They were made
as run s9, whose layout is the one of s10 byte for byte, and pass their
checks (timing views within 2.9 ps of the flat block, crossing skew 8.4 ps
at the worst register pair). A cluster that
integrated release 1.0 replaces every view, since the GDS, netlist, SPEF and
timing models all change, while its floorplan, pin assignment and grid
connection stay valid.


11 Release 2.0
==============

Release 2.0 gates the clocks of 9,225 of the 11,957 registers with 93
register clock gates (Joigny-TE block specification, section 16) and keeps
the function of release 1.1, with ``ID.REVISION`` still reading 1. The
sign-off command's frozen check found the pins, pin order, outline and
macro places of the release 1.1 layout unchanged. The items that matter for
integration are listed below, with the figures of sign-off run s11.

==============================  ==========================================================
Item                            Release 2.0 against release 1.1
==============================  ==========================================================
Outline, pins, pin order,       unchanged (frozen check against the release 1.1 DEF)
macro places
Supply and grid                 unchanged; static drop 0.56% VDD and 0.45% VSS (estimate)
Power on the sign-off workload  78.3 mW against 86.1 mW (TT, 2 mW a SRAM added)
Power with trace off            46.5 mW against 73.8 mW in the same window; logic power
                                34.6% of release 1.1's
Clock trees                     93 gates on new subtrees; insertion 252.7 to 282.2 ps on
                                core_clk (limit 380), skew 29.4 ps (limit 60); crossing
                                registers and SRAM pins within 14.5 ps
Port budgets and timing views   no port or constraint changed; ``atb_ready`` and
                                ``ahb_rst_n`` now also reach clock gate enables, and
                                ``atb_data`` leaves registers behind a gate; the views are
                                written again from the release 2.0 layout
Worst slack of the block        setup +35.1 ps, hold +12.7 ps
Scan                            every gate is open with ``scan_en``; chains unchanged in
                                number and tree (5 x 1803 core_clk, 337, 453, 2140)
Capture                         a register behind a gate loads only with the gate's enable
                                at 1, so test patterns are generated on this netlist
Software                        no change
==============================  ==========================================================

The hand-off folder and both reports of release 2.0 are made by
``make handoff RUN=NAME`` and ``make handoff_reports`` from the release 2.0
layout, as in section 1.1, and the reports now include the enable slack of
every gate (``make gate_slack``). A cluster that integrated release 1.1
replaces every view, while its floorplan, pin assignment and grid
connection stay valid. The power figures rest on the typical-only SRAM view
and are estimates.


12 Release 2.1
==============

Release 2.1 adds clusters of spare cells across the core for metal-only
changes after tape-out (Joigny-TE block specification, section 17) and
keeps the function of release 2.0, with ``ID.REVISION`` still reading 1. The
RTL is that of release 2.0. The spares are netlist cells that the layout
adds, and area recovery keeps the routed cell area within release 2.0's.
Nothing changes at the pins. The sign-off command's frozen check compares
the pins, pin order, outline and macro places with a cut of the release 2.0
DEF of s11. The items that matter for integration are listed below, with
the figures of sign-off run s13 and the own clock report of its layout.

==============================  ==========================================================
Item                            Release 2.1 against release 2.0
==============================  ==========================================================
Outline, pins, pin order,       unchanged, frozen check against the s11 DEF,
macro places                    0 changes in each
Spare cells                     clusters of 15 cells within 20 um of every register,
                                66 clusters, 990 cells, 128.9 um2, farthest register
                                17.98 um
Supply and grid                 grid unchanged, static drop (estimate) 0.50% on VDD and
                                on VSS
Power on the sign-off workload  at most 78.5 mW against 78.342 mW (TT, 2 mW a SRAM added),
                                77.966 mW
Clock trees                     spare flops and spare ICG on no tree (clock pins tied low),
                                latest sink 298.9 ps (core_clk), 284.9 (enc_clk),
                                283.2 (atb_clk), 290.4 (hclk) at SS; skew 23.1, 10.5,
                                14.0 and 13.7 ps
Port budgets and timing views   no port or constraint changed, the views are written again
                                from the release 2.1 layout
Worst slack of the block        setup at least +20 ps at SS (release 2.0: +35.1 ps),
                                +30.0 ps; hold +10.0 ps
Scan                            chains unchanged in number, tree and length, stitched
                                again by clock leaf, so the order of flip-flops in each
                                chain changed; spare flops on no chain
Netlist                         spare cells with open outputs and two tie nets a cluster
Software                        no change
==============================  ==========================================================

The hand-off folder and both reports are made as in section 11. A cluster
that integrated release 2.0 replaces every view, since the layout, netlist
and parasitics change with the spares and the recovered area, while its
floorplan, pin assignment and grid connection stay valid. Cluster checks
that flag unconnected outputs must accept the ``spare_*`` instances.

12.1 Metal-only change with the spares
--------------------------------------

A metal-only change moves no cell. Only the wiring from M1 up changes, and
every spare stays where the layout placed it. A fix takes its cells from
the nearest cluster. The block specification, section 17.7, holds every
register within 20 um Manhattan distance of a cluster centre. The spares
stage writes ``spares.tsv`` into the build folder of the layout, one row for
each region that holds registers, with the cluster centre (a dash where the
region's cluster was left out as covered), the cell and register counts and
the distance of the region's farthest register from a cluster centre. In the
DEF the cells of region R are named ``spare_R_`` followed by their kind
(``sdfh``, ``icg``, ``nand``, ``nor``, ``aoi22``, ``oai22``, ``xor``,
``inv``, ``buf``, ``tielo``, ``tiehi``) and an index from 0, for example
``spare_r03c07_nand1``, and its tie nets are ``spare_R_lo`` and
``spare_R_hi``.

A qualifier through a spare fits without repair at an endpoint with at
least 70 ps of setup slack at SS. The per-unit slack report
(``make slack_units``) gives the share of such endpoints in each unit
(block specification, section 17.4). The steps of a change are listed
below.

1. Tie removal. Each input that the fix uses is lifted off its tie net
   before it takes its new connection. An input that a used gate leaves
   unused moves to the tie net of its non-controlling level
   (``spare_R_hi`` for a NAND2, ``spare_R_lo`` for a NOR2) or joins a used
   input of the same gate, and an AOI22 or OAI22 leaves only a whole pair
   unused, on its own tie (block specification, section 17.2). The unused
   spares keep their inputs tied and their outputs at rest.
2. Scan splice. A new register is made from a spare ``SDFHx1``. Its SI is
   lifted from the tie net and connected to the QN of the chain neighbour
   before it, and its QN to the SI of the neighbour after it, on a chain of
   the register's own clock tree (block specification, section 12.1). Its
   SE moves from the tie to the nearest ``scan_en`` net. The chain grows by
   one and its parity changes, so the scan test patterns and the chain file
   are made again.
3. Clock leaf. The CLK of the new register moves from the tie to the
   nearest ungated leaf net of its domain, the output net of the nearest
   leaf buffer with no register clock gate between it and the root. A leaf
   behind a register clock gate is clocked only when its gate opens (for
   the register file, on a write of its own word and in reset), so a
   register on it misses the edges in between. Sign-off then times the new
   sink and its skew.
4. New gated group. The spare ``ICGx1`` gates a new group. Its CLK moves
   to an ungated leaf net of the domain as in step 3, its ENA to the
   enable of the group and its SE to the nearest ``scan_en`` net, as for
   every register clock gate (block specification, section 16). Its GCLK
   drives the clock pins of the group, and sign-off times those sinks and
   their skew.

After the change, sign-off is run on the new layout, and it times the new
sinks, scan hops and paths in every mode.


13 Release 2.2
==============

Release 2.2 adds ``STATUS.BUS_ERROR`` and moves ``ID.REVISION`` to 2
(Joigny-TE block specification, section 18). It is a change of metal and
via layers alone on the release 2.1 layout, made by the steps of section
12.1. It wires 19 spare gates and one spare flip-flop of six clusters near
the west edge, and no cell is added, removed, moved or resized. The items
that matter for integration are listed below.

==============================  ==========================================================
Item                            Release 2.2 against release 2.1
==============================  ==========================================================
Outline, pins, pin order,       unchanged, held by the frozen check of sign-off against
macro places                    the release 2.1 layout
Cells                           none added, removed, moved or resized. Wired from the
                                spares are 6 NAND2, 5 NOR2, 6 INV, one AOI22, one OAI22
                                and one SDFHx1.
Masks                           M2 to M4 and V1 to V3 made again. The base layers, V0,
                                M1 and every layer from V4 up are reused.
Supply and grid                 unchanged
Clock trees                     one new sink, ``spare_r03c03_sdfh0``, on the ungated hclk
                                leaf ``clknet_leaf_19_hclk``
Port budgets and timing views   no port or constraint changed. ``ahb_rdata[3]``, ``[8]``
                                and ``[9]`` now pass spare gates after their port
                                buffers.
Scan                            chain 7 (hclk) 2,141 flip-flops with its parity changed,
                                chains 0 to 6 unchanged
Software                        ``STATUS`` bit 3 ``BUS_ERROR`` is write-one-to-clear, and
                                ``ID`` bits 11:8 read 2
==============================  ==========================================================

Every ERROR response of the slave, given to an access of any size other
than 2, sets ``STATUS.BUS_ERROR``. Software clears it by writing 1 to bit 3
of ``STATUS``, and a write with bit 3 at 0 leaves it. Software that writes
back a value read from ``STATUS``, for instance to clear ``OVERFLOWED``,
therefore clears ``BUS_ERROR`` too when bit 3 was 1. A clear starts a
shadow copy as every accepted write does. ``ahb_rst_n`` clears the bit, and
``core_rst_n`` and ``atb_rst_n`` leave it. ``ID`` reads 0x0000_0210 with 16
comparators, so a driver can tell from the revision whether the bit exists.
The Joigny-TE port behaviour document, section 7.5, gives the bit cycle by
cycle.

The comparison of the release 2.1 and 2.2 GDS found changed shapes on M2,
M3 and M4 and on V1, V2 and V3 (layers 20, 30, 40, 21, 25 and 35 of the
kit's layer map) in 23 of the 338 DRC windows. Those six masks are made
again. The base layers, V0, M1 and the layers from V4 up are those of
release 2.1, and the frozen check holds V4 to V9 and M5 to M9 unchanged.

A cluster that integrated release 2.1 replaces the GDS, the DEF, the
netlist, the abstract, both Liberty models and both SPEF files, since the
wiring and the netlist change. The constraints are unchanged, and the
floorplan, pin assignment and grid connection of the cluster stay valid.
The abstract of release 2.2 equals that of release 2.1 byte for byte (sign-off
run s14), so the cluster's floorplan view need not change.

The new register is spliced into chain 7 between two flip-flops of its
clock leaf, so the chain grows from 2,140 to 2,141 flip-flops and its
parity changes. The chain file and the test patterns are made again on the
release 2.2 netlist. Chains 0 to 6 keep their lengths and order.

14 Release 3.0
==============

Release 3.0 is the 1.875 GHz grade of release 2.2 (Joigny-TE block
specification, section 19). It has the function, pins, pin order and
outline of release 2.2 and drops into its place in the cluster. It is a new
layout, not a change in metal, so every view is replaced. Release 2.2 stays
the 1.6 GHz grade. The items that matter for integration are listed below.

==============================  ==========================================================
Item                            Release 3.0 against release 2.2
==============================  ==========================================================
Clocks the cluster supplies     core_clk 1.875 GHz (0.5333 ns) at the south edge, hclk
                                200 MHz as before. enc_clk 937.5 MHz and atb_clk
                                468.75 MHz are made inside from core_clk.
Debug block                     ATB and timestamp on atb_clk at 468.75 MHz, with the
                                1.0 ns budgets in and out as before
Outline, pins, pin order        unchanged, held by the frozen check of sign-off against
                                the release 2.2 layout. The abstract LEF equals release
                                2.2's byte for byte.
Macro places, supply and grid   unchanged grid; macro places as in release 2.2
Port budgets                    unchanged in ns; the core_clk ports keep 253 ps inside
                                the block instead of 345 ps
Timing model                    new Liberty views at SS and FF, each written in a
                                session of its own
Power                           84.7 mW on the sign-off workload at TT (77.97 mW in
                                release 2.2), of it 32 mW assumed for the SRAMs
Static drop                     0.60% of the supply (estimate, 2 mW for each SRAM)
Scan                            chains of 1,803 (five), 337, 453 and 2,141 flip-flops, as
                                in release 2.2; the chain order is new, so the chain file
                                and the test patterns are made again
Software                        as release 2.2: ``STATUS.BUS_ERROR``, ``ID`` 0x0000_0210
==============================  ==========================================================

A change in metal has less room at this grade. 90.7% of the endpoints keep
70 ps of setup slack at SS, which a fix through a spare 20 um away needs,
and ``u_byte_queue`` only 56.5%. Every hclk and atb_clk endpoint, where the
register file's and the ATB master's fixes land, keeps more than 250 ps.
A fix on a core_clk path of the encoder pipeline may need a repair of its
own path besides the spares.

15 Release 4.0: joigny_te_lite
==============================

Release 4.0 adds ``joigny_te_lite``, a second level of the block for the
family's smaller SoC, whose cluster places the debug block beside the
encoder (Joigny-TE block specification, section 20). It has four address
comparators, an 8 KiB FIFO in eight ``fakeregfile_128x64`` register files
and a rectangular outline, and it runs at core_clk 1.6 GHz. Its function,
ports and port names are those of release 3.0. ``joigny_te`` stays release
3.0, and its views do not change.

15.1 Views
----------

The views of ``joigny_te_lite`` are made by ``make handoff
DESIGN=joigny_te_lite RUN=NAME`` into ``build/joigny_te_lite/handoff``, with
the manifest and the checks of section 1.1. They are listed below.

======================  ==============================  ===================  =======  ===================================
View                    File                            Corner               Mode     Content
======================  ==============================  ===================  =======  ===================================
Routed database         ``joigny_te_lite.odb``          all                  all      routed block with fill
Layout                  ``joigny_te_lite.gds``          all                  all      register files as empty cells
Abstract                ``joigny_te_lite.lef``          all                  all      pins, obstructions over the
                                                                                      rectangle
Liberty timing model    ``joigny_te_lite_slow.lib``     SS, 0.63 V, 100 C    func     arcs from core_clk and hclk
Liberty timing model    ``joigny_te_lite_fast.lib``     FF, 0.77 V, 0 C      func     arcs from core_clk and hclk
Gate netlist            ``joigny_te_lite.v``            all                  all      without fill and taps
Parasitics              ``joigny_te_lite_slow.spef``    SS                   all      extracted routed nets
Parasitics              ``joigny_te_lite_fast.spef``    FF                   all      extracted routed nets
Constraints             ``joigny_te_lite_func.sdc``     SS and FF            func     clocks, budgets, exceptions
Constraints             ``joigny_te_lite_shift.sdc``    SS and FF            shift    clocks at 200 MHz, scan budgets
Constraints             ``joigny_te_lite_capture.sdc``  SS and FF            capture  clocks at 200 MHz, scan budgets
======================  ==============================  ===================  =======  ===================================

Each Liberty model is written in a session that loads its corner alone,
as in section 1.2. The rectangle has no keep-out, so the abstract obstructs
the whole rectangle, with openings at the pins. The scan chains are seven
on the synchronous family and one on hclk, as in ``joigny_te``, and the
chain file and test patterns are made on the netlist of the level.

The file names and the folder carry the level name. In release 4.0 the top
cell of the GDS, the macro of the abstract, the cell of the Liberty models
and the module of the netlist were ``joigny_te`` in both levels, so those
views of the two levels must not be read into one library together. From
release 4.1 every view of the derivative names ``joigny_te_lite``
(section 16). Software tells the
levels apart by ``ID``, which reads 0x0000_0204 in ``joigny_te_lite`` and
0x0000_0210 in ``joigny_te``. The registers of comparators 4 to 15 read 0
and ignore writes in ``joigny_te_lite`` (Joigny-TE port behaviour, section
7.1).

15.2 Outline and pins
---------------------

The outline is a 3:2 rectangle of 147.42 x 98.28 um with a core margin of
1.08 um, so the core is 145.26 x 96.12 um (block specification, section
20.5). There is no notch, and the north edge carries no pin. The block has
the 574 signal pins of section 3, spread over the stretches listed below.
W and H are the die width and height.

============================  ===================================  =====  =====  ==================
Group                         Ports                                Edge   Layer  Stretch
============================  ===================================  =====  =====  ==================
Retire and clock control      ``rt_*``, ``core_clk``,              south  M5     0.15 W to 0.85 W
                              ``clk_align``, ``core_rst_n``
Divider phase and ATB         ``clk_phase``, ``atb_*``             east   M4     0.30 H to 0.97 H
Timestamp                     ``ts_value``                         east   M4     0.03 H to 0.28 H
AHB-Lite                      ``ahb_*``, ``hclk``                  west   M4     0.35 H to 0.90 H
Test                          ``scan_*``                           west   M4     0.03 H to 0.22 H
============================  ===================================  =====  =====  ==================

``core_clk``, ``clk_align`` and ``core_rst_n`` stand in the middle of the
retire pins. The debug block faces the east edge, where the ATB pins lie
beside the FIFO and the timestamp pins at the south end.

15.3 Supply and drop
--------------------

The supply pins are those of section 4: VDD and VSS on M8 and M9 only,
formed by the top straps of the grid, 1.6 um wide at a pitch of 10.8 um.
The grid is that of section 4.2 over the rectangle, and the cluster lands
on every M9 strap of both nets as in section 4.3. The static drop analysis
adds 2 mW to the Liberty power of each register file, 16 mW for the eight,
and the limit is 3% of the supply on each rail. The power target on the
sign-off workload at TT is 52.0 mW, and the same 16 mW is assumed in it for
the register files.

15.4 Clocks and budgets
-----------------------

The clocks of ``joigny_te_lite`` are those of release 2.2. They are listed
below.

==========  ========  ==================  ============  ============
Clock       func      Setup uncertainty   shift and     Pin
                                          capture
==========  ========  ==================  ============  ============
core_clk    0.625 ns  19 ps               5.0 ns        south edge
enc_clk     1.25 ns   38 ps               5.0 ns        none
atb_clk     2.5 ns    75 ps               5.0 ns        none
hclk        5.0 ns    150 ps              5.0 ns        west edge
==========  ========  ==================  ============  ============

The cluster declares atb_clk on the ``core_clk`` pin as section 5.3 states,
with a period of 2500 ps. The port budgets are those of section 7. The
bound on ``atb_rst_n`` into its core_clk synchronizer is 1.625 ns, and the
hclk crossings are bounded to 0.625 ns.

The views carry the latency of the block's trees, as in section 5.1. The
first full layout of the level measured the mean latencies at SS below.
The figures of the released views are those of the clock report of the
release run.

==========  ==================
Clock       Mean latency (ps)
==========  ==================
core_clk    251.6
enc_clk     249.9
atb_clk     252.7
hclk        135.9
==========  ==================

The limits are those of ``joigny_te``: insertion at most 380 ps on core_clk
and 450 ps on the divided clocks, and skew at most 60 ps in each domain and
at the crossing registers.

16 Release 4.1: both levels in one library
==========================================

Release 4.1 names the derivative ``joigny_te_lite`` in its layout and every
view, so that a family library and an SoC netlist can hold both levels. Its
geometry, pins, timing and function are those of release 4.0, and
``joigny_te`` is unchanged from release 3.0 (Joigny-TE block specification,
section 20.12).

16.1 Names in the views
-----------------------

Each view of a level carries the level's name in full, as listed below. The
hand-off target checks every item and fails on any other name.

===================  ===================================  ===================================
View                 Item                                 Name
===================  ===================================  ===================================
GDS                  the one top cell                     ``LEVEL``
Abstract (LEF)       ``MACRO`` and ``FOREIGN``            ``LEVEL``
Liberty, slow        library, cell                        ``LEVEL_slow``, ``LEVEL``
Liberty, fast        library, cell                        ``LEVEL_fast``, ``LEVEL``
Gate netlist         top module                           ``LEVEL``
DEF                  ``DESIGN``                           ``LEVEL``
SPEF, slow and fast  ``*DESIGN``                          ``LEVEL``
SDC, every mode      ``current_design``                   ``LEVEL``
===================  ===================================  ===================================

``LEVEL`` is ``joigny_te`` or ``joigny_te_lite``. Because ``joigny_te`` is
a prefix of ``joigny_te_lite``, a flow that selects cells or rows by
pattern takes both levels for ``joigny_te``. Name the cells exactly.

16.2 Both levels in one library
-------------------------------

The views of both levels can be read into one library. Once the names are
checked, ``make family_checks`` merges both GDS files into one layout with
cell clashes reported, and reads both abstracts and both levels' Liberty
models into one timing session with a corner for slow and one for fast. A
netlist with one instance of each level is then linked and timed, and each
cell must be found once a corner. The GDS files share the standard cells and
``fakeregfile_128x64``, whose layouts are equal in both, so only the two top
cells differ. The timing tools take a second cell of one name without a
message, so a session that reads views of unchecked names proves nothing.

16.3 Core reset
---------------

The minimum length of ``core_rst_n`` is the longer of 32 core_clk cycles
and 20 ns: 38 cycles at ``joigny_te``'s 0.5333 ns and 32 cycles at
``joigny_te_lite``'s 0.625 ns (section 6.1). A cluster that serves both
levels from one reset controller holds the reset for 20 ns or more.


17 Release 4.2: reset mends and test-mode timing
================================================

Release 4.2 mends six faults around the resets and times ``scan_en`` and
``scan_mode`` in capture, in one new layout of each level (Joigny-TE block
specification, section 21). Ports, pins, pin order, outline, macro places,
registers and ``ID`` are those of release 4.1. The items that matter for
integration are listed below, with the figures of the release run s20.

==============================  ==========================================================
Item                            Release 4.2 against release 4.1
==============================  ==========================================================
Outline, pins, pin order        unchanged at both levels (``joigny_te``: frozen check
                                against release 2.2, 4 of 4 items)
Supply and grid                 unchanged; static drop 0.57% (``joigny_te``) and 0.47%
                                (``joigny_te_lite``), estimates
Clock trees                     built again. hclk's tree starts with root buffers, so
                                that hclk reaches ``u_regs`` at least 15 ps after
                                core_clk reaches ``u_shadow`` at SS. core_clk insertion
                                250.3 ps mean (``joigny_te``) and 272.0 ps mean
                                (``joigny_te_lite``); skew in each domain at most 19.4 ps
Port budgets                    unchanged. ``scan_en`` and ``scan_mode`` are now timed in
                                capture with their 2.0 ns budget, clock-gating checks
                                included, and each has a port buffer
Timing views                    written with ``scan_en`` and ``scan_mode`` free (section
                                1.2); within 4.1 ps and 6.4 ps of the flat block (run
                                tv-1)
Worst slack of the block        setup +15.6 ps and hold +5.9 ps (``joigny_te``), setup
                                +25.8 ps and hold +5.4 ps (``joigny_te_lite``)
Scan                            chains stitched again: 5 x 1,807 to 1,808 core, 337 enc,
                                453 atb and 2,142 hclk flip-flops (``joigny_te``); 5 x
                                1,166 to 1,167, 333, 446 and 582 (``joigny_te_lite``)
GDS                             new layout of each level, every mask
Software                        no register or field changed. A new ``SYNC_PERIOD`` acts
                                one core_clk cycle later, within the window of the port
                                behaviour document, section 7.2
==============================  ==========================================================

Hold between hclk and core_clk is checked in shift and capture, where both
clocks come from the tester on common edges, and is waived in func alone.
The block meets it through the later start of hclk's tree. A cluster that
brings hclk to the block's pin earlier than core_clk in a test mode takes
that difference off the margin of these paths, so its test-mode
constraints must keep the check.

``ahb_rst_n`` now reaches the core_clk shadows through an hclk register and
a two-stage synchronizer (section 6.1), so a write that completes before the
reset is sampled keeps its effect, a clear of ``OVERFLOWED`` included. A
core reset clears an owed overflow restart, and an ATB reset sets
``OVERFLOWED`` where it starts also while an earlier restart is owed (Joigny-TE
port behaviour, sections 7.3 and 8.4).

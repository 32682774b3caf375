.. ==========================================================================
.. design_review.rst : Joigny-TE review findings and their cover
.. ==========================================================================

=========================
Joigny-TE design review
=========================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it, and again after the architecture changed. Findings DR-1 to DR-13 come
from the first review and R2-1 to R2-5 from the second. Each finding is
listed below with its failing case, its severity, the fix in this design
with the section of the block specification that states it, and the
testbench run or flow run that covers it.

=====  ==============================================  ========  ================================================  ======================  ==========
ID     Failing case                                    Severity  Fix in this design                                Covered by              Status
=====  ==============================================  ========  ================================================  ======================  ==========
DR-1   One trace byte per enc_clk cycle. Every word    high      Partial words are written in place with byte      ``trickle``             passes
       was padded and sent after one enc_clk cycle,              masks and leave only by a flush or an idle
       so the FIFO filled at the drain rate with 2 to            time-out, closed with PAD (sections 7.2, 7.4 and
       4 bytes of trace a word and dropped trace at              7.5).
       light load.
DR-2   A periodic sync chosen after a bundle's         high      The sync is chosen from the previous cycle's      ``sync``                passes
       targets were compressed was placed ahead of               count and placed ahead of the next bundle, whose
       that bundle. From the last address                        addresses are compressed against the SYNC
       0x0000_5555_5555_1000, a decoder starting at              address (section 6.4).
       the sync read 0x0000_5555_5C00_2340 for
       0x0000_5555_5555_2340.
DR-3   The queue released 16 bytes a core_clk cycle    medium    The queue fills alternate halves of a 32-byte     ``workload``            passes
       into a register loaded once per enc_clk cycle,            transfer register, which enc_clk captures whole
       so 16 of the 32 bytes of an enc_clk cycle                 (section 6.5).
       crossed and a 32-byte burst broke the latency
       bound.
DR-4   With the FIFO full, two words were dropped and  medium    Every byte after the first dropped one is         ``overflow``            passes
       a third, which starts inside a packet, was                dropped until the RESTART slot, which is sent
       written ahead of the overflow packet when a               only when the free space covers it and every
       word freed up.                                            byte in flight (section 8).
DR-5   A taken branch, a taken indirect branch and an  medium    More live discontinuities than targets is a       ``errors``              passes
       interrupt in one bundle gave three                        protocol error, which sets STATUS.ERROR and
       discontinuities for two targets, so the vector            stops trace until the next rt_restart (section
       and every later address were lost.                        5.3).
DR-6   A reset of one side cleared only its own        high      A core reset keeps the write pointer, writes      ``resets``              passes
       pointer. With the read pointer at 500 and the             ALIGN after the last byte and closes its word
       write pointer at 520, a core reset exposed                with PAD, an ATB reset moves the read pointer to
       1,548 stale words, and an ATB reset resent                the write pointer, and both together clear both
       290.                                                      (sections 3.1 and 7.4).
DR-7   clk_align acted only while two resets           high      In the combined reset the pulse loads the phase   ``align``               passes
       overlapped, so a pulse after one reset left               at once. Otherwise the counter holds for one to
       the divider one to three cycles off, and no               three cycles, which only lengthens cycles, and
       port showed the phase.                                    clk_phase shows the phase (sections 2.1 and
                                                                 2.2).
DR-8   After an even number of copies an AHB reset     medium    Both ends of the handshake and the shadows are    ``shadow``              passes
       found the toggle at its reset value and                   reset by ahb_rst_n alone, and a core reset
       requested no copy, so trace stayed enabled.               leaves the shadows as they are (sections 3.1 and
       Writes during a core reset held ahb_readyout              9.1).
       low for the whole reset.
DR-9   A transfer in the first cycle after a reset     medium    Every reset is synchronous to the clock of its    ``resets``              passes
       was lost behind a reset synchronizer, both an             interface and timed as an input, and the core
       AHB write after ahb_rst_n and the rt_restart              reset travels down the pipeline with the data
       bundle after core_rst_n.                                  (section 3).
DR-10  A core_clk stage was budgeted at 480 ps and 12  high      At most ten LVT levels a stage, with the lane     placed timing run       met, s6
       gate levels. The 85 ps clock to output, 60 ps             addresses carried to their four copies in C5, a
       of skew and the derates leave about 390 ps,               stage with no other logic (sections 10 and 15).
       and C4 held a select, a 64-bit add and a 190
       um drive.
DR-11  Compaction of about ten variable-length slots   high      Offsets in C9 and steering in C10, paid for by    latency assertion in    passes
       in one stage took about 21 gate levels, and               the cycles saved in DR-1 and DR-3. With the       every run
       splitting it made the worst case 21 cycles.               80-byte queue of R2-1 the table totals at most
                                                                 19 cycles (section 10).
DR-12  Cells and macros filled 61.4% of the outline    medium    The outline is sized for the routed cell area at  routed utilization and  59.8%, s6
       before the SRAM and scan hold buffers, taps,              62%, about 266 um by 133 um, with 8 um pin        fast-corner hold,
       clock trees and the growth to routing.                    channels, 0.5 um halos and the HB delay cells     placed timing run in
                                                                 freed for hold (section 13).                      part
DR-13  The macro Liberty gives 1.345 pJ per clock      medium    The wclk and rclk of each bank are gated, so      sign-off power and      passes, s6
       edge on each port, 3.23 mW a macro with                   only written and read banks are clocked, and the  static drop
       free-running clocks on top of the 2 mW that               grid is sized for about 2.5 mW an SRAM (section
       sign-off adds, 84 mW for sixteen against 32               13.5).
       mW.
R2-1   Two indirect branches a bundle to unrelated     high      The queue holds 80 bytes, so its last byte still  ``overflow``            passes
       64-bit targets put more bytes into the queue              meets the bound. A bundle enters whole or not at
       each cycle than the 16 it released. With the              all, and one that does not fit is dropped as an
       FIFO nearly empty the queue fell behind, broke            overflow, with OVERFLOW and a full sync
       the 20-cycle bound and lost bytes with no                 (sections 6.5, 8 and 10).
       overflow packet.
R2-2   A packet cut by an overflow made the decoder    high      Every restart begins with ALIGN, twelve 0x00      ``overflow``            passes
       read the overflow packet as payload, and                  bytes and 0x80, which a decoder recognizes in
       nothing in the stream let it find its place               any state (sections 6.2 and 6.3). Bit 5 of
       again.                                                    context byte 4 is a constant 1, so no SYNC or
                                                                 CONTEXT payload holds the pattern (section 6.3).
R2-3   A partial word closed by a core reset was sent  high      A closed word is filled with PAD (0xFF), which a  ``resets``              passes
       as 16 valid bytes, 11 of them stale.                      decoder ignores where a header is expected, and
                                                                 every word is sent with atb_bytes at 15. A core
                                                                 reset writes ALIGN ahead of the PAD, so the
                                                                 decoder drops the cut packet (sections 3.1, 7.3
                                                                 and 7.4).
R2-4   Scan capture (scan_mode 1, scan_en 0) ran on    medium    A capture mode in the constraints and in the      capture mode timed at   passes, s6
       bypassed clocks that no timing mode checked,              sign-off configuration, with hold closed at the   both corners
       and hold at the crossings could fail by about             slow and fast corners (sections 2.3, 11.3 and
       60 ps.                                                    12.2).
R2-5   Realigning the divider during trace wrote one   high      The queue releases no bytes while the phase       ``align``               passes
       half of the transfer register twice before a              counter holds (sections 2.2 and 6.5).
       capture, so its first bytes were lost.
=====  ==============================================  ========  ================================================  ======================  ==========

2 Cover
=======

Testbench runs are selected with ``+test=NAME``, and the names in the table
are those runs. ``trickle`` also covers a flush and the idle time-out,
``errors`` the exception and context packets, and ``shadow`` the AHB-Lite
slave. ``filter`` and ``random`` cover the address filter and mixed traffic
and close no finding of their own, and ``reset_lengths`` applies every reset
at its minimum length (specification, section 3.2). Every run carries the
latency assertion and prints its worst case.

The testbench statuses are those of one run of the sign-off bench check in
Verilator, made with the command below on the working tree of commit 9872d87,
in which the RTL, the testbench and the reference model were as committed::

   signoff run signoff/joigny_te.toml --only bench -j 4 --out build/signoff/bench

All eleven runs of the design description ended with BENCH PASS, and the
check passed. The times and worst latencies that the runs printed are listed
below.

=====================  ===========  ============  ==============================
Run                    Result       Wall time     Worst latency (core_clk)
=====================  ===========  ============  ==============================
workload               passes       2.8 s         17
trickle                passes       2.3 s         17
sync                   passes       1.9 s         17
overflow               passes       2.2 s         18
errors                 passes       1.6 s         18
filter                 passes       2.4 s         17
resets                 passes       2.1 s         18
reset_lengths          passes       1.3 s         18
align                  passes       1.1 s         18
shadow                 passes       1.2 s         17
random, seed 7         passes       3.1 s         18
=====================  ===========  ============  ==============================

The flow rows are judged from the whole sign-off run s6 on the layout of
commit e11e417, whose record is kept with the runs. That run also passed
the eleven bench runs again. The figures behind them are listed below.

=======  ==================================================================
ID       Figure in s6
=======  ==================================================================
DR-10    Placed setup WNS at SS of +0.2 ps on core_clk, against a goal of
         -31 ps, and +25.4 ps at sign-off
DR-12    59.8% routed utilization over the L, and +12.3 ps of hold at
         sign-off over every mode and both corners
DR-13    86.5 mW on the workload, 39.5 mW of it in the SRAMs, and a static
         drop of 0.47% on VDD and 0.46% on VSS
R2-4     The capture mode is timed at SS and FF, and slack passes in every
         mode
=======  ==================================================================

3 Open points
=============

No open point remains. The open point of R2-2, a SYNC whose context is all
zero, was closed by a change of the packet format. The block
specification, section 6.3, sets bit 5 of context byte 4 to a constant 1, so
that byte reads 0x20 to 0x3F and is never 0x00 or 0x80. The longest run of
0x00 bytes in a SYNC is then its address and context bytes 0 to 3, twelve
bytes, and the byte after them is never 0x80, so a SYNC cannot hold the
ALIGN sequence. The RTL builds context byte 4 in this way for SYNC and
CONTEXT alike, and the reference model encodes it in the same way. The
closure rests on the format and a reading of the RTL. The testbench draws a
zero VMID and ASID in about a quarter of its contexts, but no run was
checked for a SYNC with the byte pattern of the original failing case.

4 Release 1.1 review
====================

The change of release 1.1 (``STATUS.OVERFLOWED`` write-one-to-clear and
``ID.REVISION``, block specification, section 9.2) was reviewed before its
RTL was used, from the requirements, the block specification and the port
behaviour document alone, by working concrete cases through them with
core_clk at 1.6 GHz and an asynchronous hclk at 200 MHz. H0 is the hclk edge
that ends the data phase of the clearing write and C the core_clk edge at
which the clear is decided. The findings are listed below with the fix taken
and the testbench run that covers each. The run names are those of the
release 1.1 bench, whose cases are described in the testbench document.

=====  ==============================================  ========  ================================================  ======================  ==========
ID     Failing case                                    Severity  Fix in this design                                Covered by              Status
=====  ==============================================  ========  ================================================  ======================  ==========
E1-1   A clear was refused while an overflow restart   high      The pending restart no longer refuses a clear.    ``overflow``,           fixed
       was pending or owed. With trace disabled the              Every traced bundle that the overflow wait holds  ``resets``
       restart never comes, so after an ATB reset at             back sets the bit again, and a clear is refused
       power-on every clear was refused although no              only for 7 cycles after a loss (section 9.2).
       trace was being lost.
E1-2   The refusal was stated through internal         medium    The port behaviour document, section 7.3, gives   ``overflow``            fixed
       events (C, pending state, emission), so the               the outcome from R of the lost bundles and the
       testbench could not predict a clear's outcome             ATB reset edges against H0, with a window in
       from the ports.                                           which either value is accepted.
E1-3   The meeting table called every overflow before  medium    The row now refers to the window of section 7.3.  ``overflow``            fixed
       C new, which made every clear after any
       overflow read 1.
E1-4   The resets meant by both were not named, and    medium    Named as ``core_rst_n`` and ``ahb_rst_n``, with   ``resets``              fixed
       an ``atb_rst_n`` that ends after the core                 the ATB release of the port behaviour document,
       reset sets the bit, so the first read after               section 8.4 as the exception. The release 1.0
       power-on had two expected values.                         behaviour at that release is kept.
E1-5   The 32-cycle minimum of ``core_rst_n`` did not  low       Section 3.2 states that the bit is cleared by     ``reset_lengths``       fixed
       say when the bit is cleared.                              the reset carried to C7, 4.4 ns after the reset
                                                                 starts, within the unknown-phase cycle of the
                                                                 hclk term.
E1-6   An overflow set one hclk cycle before the       low       The outcome holds unless a later loss has         ``overflow``            fixed
       first read with ``COPY_BUSY`` 0 is not seen               reached hclk, and later losses follow section
       there, against a sentence that required 1.                7.3 (1 from eight hclk cycles after R).
E1-7   A STATUS write with bit 1 at 0 was said to      low       Every STATUS write starts a copy and sets         ``shadow``              fixed
       change nothing, although it starts a copy.                ``COPY_BUSY``, and changes no register bit.
E1-8   An AHB reset was allowed to drop a clear that   low       The clear is decided within 3.2 ns of H0, before  ``resets``              fixed
       is always decided before the reset can act.               any hclk edge can sample the reset, so the
                                                                 documents now give one outcome.
E1-9   The maximum-delay bound of section 11.2 named   low       The register of the clear flag is named in the    sign-off exceptions     fixed
       only the synchronizer stages and the shadows.             bound and its reason. The constraint is by
                                                                 clock, so the endpoint was already bounded.
=====  ==============================================  ========  ================================================  ======================  ==========

Twenty-three cases held without a fault, among them a loss at each cycle of
the crossing, a loss that starts and ends inside it, a clear with
``atb_ready`` held low, clears during and in the first cycle after each
reset, the ``ahb_rst_n`` and ``atb_rst_n`` minimum lengths, ``ID`` reading
0x0000_0110 with 16 comparators, and the scan rule.

5 Release 2.0 review
====================

The plan of release 2.0 (register clock gating) was reviewed before the
specification was written, and the specification change (block
specification, section 16) again before its RTL was used, from the
requirements and the documents alone, by working concrete cases through
them. K is the core_clk edge that loads a new value into the shadow
TRACE_EN. The plan's findings (G) and the specification's (C2) are listed
below with the fix taken and the test or run that covers each. The gate
activity test, the trace-off test and the gate mutants are the project's
own tests in ``tests/`` and ``scripts/``, outside the locked bench.

=====  ==============================================  ========  ================================================  ======================  ==========
ID     Failing case                                    Severity  Fix in this design                                Covered by              Status
=====  ==============================================  ========  ================================================  ======================  ==========
G-1    Idle gates on C1 with trace off miss a taken    high      C1 to C4 stay on the free trees. The C5 gates     ``sync``, ``filter``,   fixed
       branch of a stalled core, so the address after            open from ``trace_window`` in the copy cycle,     idle gate assertions
       trace is turned on is wrong, and an enable                and the C6 gates from the shadow TRACE_EN at the
       read from the shadow's output loses the first             edge that gives the bundle its enabled bit
       bundle traced.                                            (section 16.2, 16.3).
G-2    A gated packer never takes the close request    high      The packer and FIFO write side stay ungated, so   trace-off test,         fixed
       or the ATB reset with trace off, so a partial             every event that release 1.1 acts on with trace   ``trickle``,
       word never leaves and an owed OVERFLOW is                 off still reaches them (section 16.2).            ``resets``
       lost.
G-3    A gate that opens only on a copy misses the     high      Every load-enable gate ORs in its group's reset.  ``resets``,             fixed
       shadow reset, one that holds the packetizer               Idle enables are stage flags that the carried     ``reset_lengths``,
       misses ``reset_c7_n``, and an idle enable                 stage reset clears, so a reset closes the gates   four-state run
       built from valid bits is unknown at power-on.             behind it, and the registers behind them have
                                                                 no reset of their own (section 16.2).
G-4    The sign-off workload's only trace-off time is  medium    The trace-off figure is taken in one window of a  power records of both   fixed
       its power-on preamble, so it cannot give the              locked run, the same for both releases, by the    releases
       trace-off figure.                                         sign-off power check (section 16.6).
G-5    The plan's enable budget left out clock to      low       The budget is derived per gate from its subtree   sign-off gating         fixed
       output and derates, and allowed six levels                and the window (section 16.4), at most four LVT   checks, SS and FF
       where about five fit.                                     levels, and every enable has two at most.
C2-1   With the C7 traced mask behind the C7 gate,     high      The traced mask stays a free C7 control bit,      ``sync``, ``filter``,   fixed
       trace cleared in mid-traffic leaves the mask              loaded every edge and cleared by the stage        record gate assertion,
       of the last traced bundle, so the record gate             reset, and is listed in section 16.2.             gate activity test
       never closes and C8 could emit it again.
C2-2   If a bundle took its enabled bit in C5, the C6  medium    The enabled bit is taken from the shadow at the   ``sync``, ``filter``,   fixed
       gates, keyed to the shadow TRACE_EN, would                C6 entry edge, the value the C6 gates use         C6 gate assertion
       skip the last bundle traced when trace is                 (section 16.1).
       cleared.
C2-3   The valid and reset bits of C8 to C10 were in   medium    Listed as free control registers, cleared by the  ``resets``,             fixed
       no group, so a core reset could stop at C8 and            carried stage reset (section 16.2).               ``reset_lengths``
       replay an old record into the queue.
C2-4   A row gate on ``s10_valid`` without the byte    medium    The byte write enables stay behind the row        ``workload``,           fixed
       enables would overwrite the bytes waiting in              gates, and section 16 says so. The second         ``overflow``, second
       the queue.                                                equivalence proof reads the gate as an enable     equivalence proof
                                                                 ANDed with them.
C2-5   The budget left out the window of the launch    low       The window is a line of the budget: 184 ps, four  sign-off gating         fixed
       register against the gated sinks and the wire             LVT levels, three with a wire across the block    checks, SS and FF
       across the block: 184 ps, not 234.                        (section 16.4).
C2-6   Port paths now end at gate enables              low       Port-driven enables are port endpoints timed at   sign-off port budgets   fixed
       (``atb_ready``, ``ahb_rst_n``), and                       the gate clock pin, and the ATB port registers    and skew, own clock
       ``atb_data`` leaves registers behind a gate,              behind the head gate are balanced with the        report
       against the 30 ps port balance.                           others (section 16.5).
C2-7   In capture an idle-gated register holds where   low       The port behaviour document, section 10, and      capture mode timing     fixed
       release 1.1 loaded it, against the port                   section 16.5 say so: patterns are generated on
       behaviour document, section 10.                           the release 2.0 netlist.
C2-8   No claim had a figure or test: register         low       Exact counts (section 16.1), the gate states and  gate activity test,     fixed
       counts were estimates, no open-cycle figures,             closing edges (section 16.3), the assertions,     power records
       no trace-off window or limit, and no revision             the power targets (section 16.6) and
       for release 2.0.                                          ``ID.REVISION`` (section 9).
=====  ==============================================  ========  ================================================  ======================  ==========

Twenty-four cases held without a fault, among them trace set and cleared
at each cycle of the shadow copy against back-to-back bundles, the first
bundle traced after an enable, an overflow wait and a clear with trace
off, a core reset with trace off, the AHB reset in mid-traffic, shift with
every gate open through ``scan_en``, and the chains walking through the
gates to their root trees.

6 Release 2.0 sign-off findings
===============================

Sign-off of release 2.0 and random starts of the RTL found the two faults
below, one in the locked bench and one in RTL assertions. Neither is a fault
of the design. The bench correction was written as a patch for the lock,
which the lock then took; the record is the run record of bench correction
1, and sign-off run s12 judged release 2.0 on the corrected bench.

=====  ==============================================  ========  ================================================  ======================  ==========
ID     Failing case                                    Severity  Fix in this design                                Covered by              Status
=====  ==============================================  ========  ================================================  ======================  ==========
S2-1   From random start 1 of the synthesized          medium    The bench starts its ATB reset history in reset   gatesim on the          fixed, in
       netlist every run fails at the ``clk_align``              and judges ``atb_valid`` and ``atb_afready`` in   synthesized and final   the lock;
       pulse edge: the bench takes that edge as an               reset only after an atb_clk edge that             netlists of s11 and     s12 gatesim
       atb_clk edge after one out of reset and                   ``clk_phase`` shows to have sampled               release 1.1, 8,380      24 of 24
       judges ``atb_afready``, which holds its                   ``atb_rst_n`` low (port behaviour, sections 2.3   further random starts,
       power-on value where no atb_clk edge came                 and 8.1). The AHB side, the core side and the     ``make random_start``,
       before (7.9% of starts; some also fail at the             scan bench were read and need no change.          four fail-once copies
       next counted edge). Sign-off of release 2.0 is
       open on it.
S2-2   A random two-state start of the RTL fires the   low       The byte queue and packer assertions count a      ``make random_start``   fixed
       byte queue's write pointer assertion and the              reset low only as the tenth C9 edge, or eighth    (96 runs), write
       packer's three assertions: a carried stage                enc_clk edge, in a row, which only a reset that   pointer fault copy
       reset that starts low for one edge marks the              held every stage at one edge gives. The
       reset as having acted while later stages                  synthesized netlist is unchanged.
       still hold their start state.
=====  ==============================================  ========  ================================================  ======================  ==========

7 Release 2.1 plan review
=========================

The plan of release 2.1 (spare cell clusters for metal-only changes, block
specification, section 17) was reviewed before the specification section
was written. The findings (P) are listed below with the fix taken into the
plan and the check or run that covers each. The results are those of
sign-off run s13.

=====  ==============================================  ========  ================================================  ======================  ======================================
ID     Failing case                                    Severity  Fix in this design                                Covered by              Status
=====  ==============================================  ========  ================================================  ======================  ======================================
P-1    Spare ``DFFHQNx1`` flops have no SI or SE, so   high      The spare flops are ``SDFHx1``, the register      ``make spare_check``    fixed in the plan, spare and
       a register added by a metal-only fix stays off            cell of the layout, with SI and SE tied low       (masters and ties),     scan checks,
       its chain and the scan check fails it.                    until a fix splices them into a chain (sections   ``make scan_check``     result in s13: 132 spare SDFHx1, none on a chain
                                                                 17.1 and 17.2).                                   (lists the spare
                                                                                                                   flops)
P-2    A qualifier through a spare NAND2xp5 20 um      high      x1 spares, no cell sized down on a path to an     ``make slack_units``,   fixed in the plan, unit report
       away costs about 63 to 70 ps at SS (driver 15             endpoint with less than 70 ps of setup slack, a   sign-off slack check    and slack check,
       to 21 ps, spare 40 to 49 ps, the rest wire and            per-unit report of the share of endpoints with    with the release 2.1    result in s13: WNS +30.0 ps, 94.4% of endpoints at 70 ps or more
       derate), and a rewire alone 16 to 22 ps. A                at least 70 ps, and a worst setup slack at SS     goal
       metal-only fix cannot repair the path that it             of at least +20 ps (section 17.4).
       slows.
P-3    Clusters kept out of the channels leave an ATB  medium    Clusters stand in the ATB channel and between     reach check of the      fixed in the plan, reach and
       master register at (150, 125) 54.8 um from a              the FIFO macro rows, on a pitch of about 15 um    spares stage,           spare checks,
       cluster. On a 20 um grid every cluster moved              (section 17.3).                                   ``make spare_check``    result in s13: farthest register 17.98 um
       off its region centre breaks the 20 um reach.
P-4    A power goal of 78.34 mW fails release 2.0's    medium    The clock pins of the spare flops are tied low,   sign-off power goal     fixed in the plan, power goal,
       own 78.342 mW, and spare flops behind tree                and the goal is 78.5 mW with the allowance        of 78.5 mW              result in s13: 77.966 mW
       gates add about 0.16 mW.                                  stated (sections 17.2 and 17.7).
P-5    NOR2xp5 is not in the kit, a cluster is 1.95    medium    NOR2x1, the area budget from the kit's areas,     kit LEF widths in the   fixed in the plan, area figure,
       um2 and not 1.5, and clocking the register                and the hold delay given once per ``ahb_wdata``   specification, area     result in s13: 11,867 um2 with spares; 9 port delay cells (section 17.6)
       file words earlier recovers only about 1 ps of            bit (sections 17.1, 17.5 and 17.6).               figure of the sign-off
       hold.                                                                                                       run
=====  ==============================================  ========  ================================================  ======================  ======================================

8 Release 2.2 plan review
=========================

The plan of release 2.2 (bus error status in metal, block specification,
section 18) was reviewed by working concrete cases through it. The findings
(M) are listed below with the fix taken into the plan and the check or run
that covers each. T-1 and T-2 are faults that layout trials of the
metal-only stage showed. The trials e1 to e4 and the sign-off run s14 are
those of the run record of release 2.2.

=====  ==============================================  ========  ================================================  ======================  ======================================
ID     Failing case                                    Severity  Fix in this design                                Covered by              Status
=====  ==============================================  ========  ================================================  ======================  ======================================
M-1    66 hclk gates hold 2,080 of the 2,140 flip-     high      The CLK of the new register goes on an ungated    bench cases             fixed. Trial e1 showed the failing
       flops of the hclk chain and open only on a                hclk leaf, a spare within reach of it is used,    ``set_by_read`` and     case: its leaf search passed through
       write of their own word and in reset. A new               and the register is spliced between flip-flops    ``set_by_write`` at     clock gates and put the register on
       register on the nearest leaf, say that of                 of that leaf (section 18.2). Section 17.2 and     gate level,             ``clknet_leaf_2__013014_``, a gated
       ``g_comparator[3].g_word[1]``, gets no edge               the integration notes, section 12.1, say          equivalence             leaf 211 um away. From e2 on the
       when a byte read takes its ERROR response, so             "ungated leaf".                                                           search follows a leaf to ``hclk``
       the next ``STATUS`` read returns bit 3 at 0.                                                                                        through buffers and inverters only,
       Reset, the four-state run and scan shift all                                                                                        and the register is on
       pass, because the gates are open then.                                                                                              ``clknet_leaf_19_hclk``. Both cases,
                                                                                                                                           with no write since the AHB reset,
                                                                                                                                           pass at gate level on the e4 final
                                                                                                                                           netlist and fail on the release 2.1
                                                                                                                                           final netlist and on a copy with the
                                                                                                                                           register behind the ``SYNC_PERIOD``
                                                                                                                                           gate. s14 repeated both cases on its
                                                                                                                                           own netlists.
M-2    Spare NAND2 inputs are tied low and NOR2        medium    An unused input of a used gate moves to the tie   ``make spare_check``,   fixed. The spare check flags an input
       inputs high, both controlling. An OAI22 used              of its non-controlling level or joins a used      reset cases of the      of a used gate on its controlling tie
       for the next state with B2 left on the high               input, and an AOI22 or OAI22 leaves only whole    bench, equivalence      and was seen to fail once, on copies
       tie never sees the reset, and a NAND2 used as             pairs unused (section 17.2, integration notes,                            of the release 2.1 database wired by
       an inverter with B left low is a constant 1.              section 12.1). The metal-only stage stops on an                           hand (a NAND2 input left low, a NOR2
                                                                 input of a used gate left on a tie.                                       input and an OAI22 input left high, an
                                                                                                                                           AOI22 pair split). In e4 no input of a
                                                                                                                                           used gate is on a tie: the AOI22 joins
                                                                                                                                           B1 and B2 and the OAI22 A1 and B1.
M-3    The plan filled the frozen layer list from the  medium    V4 to V9 and M5 to M9 written into the frozen     frozen check of the     fixed. The layers were in the table
       GDS comparison, so the check could never fail.            table before its first run. Only the touched      release 2.2 sign-off    before its first run, on e2. The
       In release 1.1 the router rerouted 637 nets               nets are routed again, on M2 to M4, with every                            frozen check of e2, e3, e4 and s14
       where the change had released 365, so a long              other net held, and only nets whose wiring stays                          found 0 changes in the base layers,
       register-to-shadow wire on M5 could move and              on M1 to M4 are tapped (section 18.3).                                    pins, pin order, outline, V4 to V9 and
       sign-off would still pass.                                                                                                          M5 to M9, 0 cells added, removed,
                                                                                                                                           moved or resized, and 44 nets
                                                                                                                                           rerouted, as many as the change
                                                                                                                                           touches.
M-4    A draw checks 68 of the 338 windows at random.  medium    Draws run until every window whose GDS changed    DRC draws of release    open. The default draw of s14 and
       Release 2.1's nine draws never reached window             is reached, within a budget of 24 draws set       2.2                     seeds 1 to 14, 15 of the 24 draws set
       x00y08 at the west edge, inside the AHB pin               beforehand. A changed window that no draw                                 beforehand, reached 21 of the 23
       stretch. At a hit rate of 0.11 to 0.18, nine              reached is listed with the hit rate of its row                            windows whose GDS changed, with no
       draws miss a changed window with odds of 17%              (section 18.5).                                                           marker outside the rules that stock
       to 35%, while the changed windows are the only                                                                                      blocks also break. x05y05 (row hit
       ones where a new marker can be.                                                                                                     rate 0.267) and x00y08 (0.110, M3
                                                                                                                                           only) were reached by no draw; the
                                                                                                                                           other 9 draws were not run.
M-5    With the release 2.2 RTL in ``rtl/``, ``make    medium    ``rtl/``, ``tb/`` and ``model/`` stay at release  CI with the release     fixed. ``rtl/``, ``tb/`` and
       final`` no longer rebuilds the release 2.1                2.1 and locked. The changes are patches in        2.1 checksums, release  ``model/`` are unchanged since release
       layout, so the byte-for-byte check of CI                  ``eco/`` that make applies to a copy, and the     2.2 sign-off            2.1 and the lock passes. s14 rebuilt
       fails, and pointing the flow at the 2.1 commit            metal-only stage is a make target on the                                  release 2.1 byte for byte before the
       makes ``make equiv`` prove the 2.1 netlist                database that ``make final`` rebuilds, with a                             change, and CI checks both checksums.
       against the 2.2 RTL.                                      sign-off configuration of its own (section 18).
T-1    Trial e2 tapped, for ``ahb_rst_n``, a net that  high      A net that matches a term on the patterns is      sign-off equivalence,   fixed. Sign-off equivalence found the
       matched it on all 57,344 random patterns but              taken only after an exact check over every value  exact check of the      next state of the new register
       was ``ahb_rst_n`` ORed with a rare write                  of the leaves of both cones, at most 20 leaves    term search             different in e2. The exact check
       decode, so a write to that address would have             (section 18.2).                                                           refuses 56 nets that match
       cleared the new register.                                                                                                           ``ahb_rst_n`` on the patterns, and e3
                                                                                                                                           and e4 pass equivalence.
T-2    In trial e3 ``ahb_rdata[8]`` and ``[9]`` were   medium    Each changed port ends on a spare inverter, with  sign-off electrical     fixed. The electrical check passes on
       driven by a spare NOR2 and NAND2, with no                 the same gate count, and the stage stops if a     check, the stage's own  e4 and s14. The stop was seen to fail
       buffer between logic and port, which the sign-            port is driven by another kind (section 18.2).    stop                    on a copy of the script with a NAND2
       off's port buffer item refuses.                                                                                                     at ``ahb_rdata[8]``.
=====  ==============================================  ========  ================================================  ======================  ======================================

9 Release 3.0 plan review
=========================

The plan of release 3.0 (the 1.875 GHz grade, block specification, section
19) was reviewed by working concrete cases through it. The findings (S) are
listed below with the fix taken into the plan and the check or run that
covers each. B-1 and B-2 are misses of the locked bench at the new period
that the sign-off run of trial t30e showed, closed by bench correction 2. The trials t30a to t30e are
those of the run record of release 3.0.

=====  ==============================================  ========  ================================================  ======================  ======================================
ID     Failing case                                    Severity  Fix in this design                                Covered by              Status
=====  ==============================================  ========  ================================================  ======================  ======================================
S-1    The limits allow a core_clk period of at most   medium    The SDC writes the period as 533.3 ps and the     sdc check of the        fixed. The sdc check passed 30 of 30
       0.5333 ns and an uncertainty of at least                  uncertainty as 16, 32 and 64 ps, each a value     release 3.0 sign-off    items on t30e, period_ns 0.5333.
       16 ps. 1/1.875 GHz (0.533333 ns) fails the                of its own, with 150 ps in shift and capture
       period, and 3% of 0.5333 ns (15.999 ps) the               (specification, section 2.1).
       uncertainty, and likewise on the divided
       clocks.
S-2    Six units end between -38 and -63 ps at         high      A closure table per unit from the first trial     first trial t30a,       fixed without a stage. t30a failed 568
       0.5333 ns, all between the retire pins and                before any change; the loops named stay one       slack report by unit    endpoints at placement (-47.2 ps) and
       the SRAM write, where only one stage fits                 cycle; sizing and SLVT first, a stage only for                            none after the clock stage's repair
       under the 20-cycle bound.                                 what they cannot close (section 19.2).                                    (+9.7 ps); no RTL changed, 17 cycles
                                                                                                                                           measured.
S-3    The SRAM write inputs on enc_clk: about         high      SRAM inputs and gate enables in the first         first trial, slack      fixed. In t30a the worst SRAM input
       -118 ps at 1.0667 ns, left out of the slack               trial's grouping; masks computed earlier and      report by unit          was -47.2 ps at placement and +94.3 ps
       report by unit.                                           drivers sized for the pins.                                               routed; in t30e +46.8 ps. The
                                                                                                                                           ``wmask_in`` pins already come from
                                                                                                                                           registers, so no RTL change.
S-4    Room to 62% is about 120 um2 at the frozen      high      An area table per lever before any stage is       own floorplan check     fixed. t30a reached 62.1% (+136 um2
       outline, and a stage of 450 to 510 flip-flops             chosen; recovery on paths with room.              of the trials and of    against release 2.1); t30e 61.6%
       costs 164 to 186 um2.                                                                                       the release             after the routed repair was limited to
                                                                                                                                           failing paths and sizes were taken
                                                                                                                                           back by slack (90 um2).
S-5    A fix through a spare costs 63 to 70 ps at      medium    The worst setup target is 0; the share of         slack report by unit    reported. 90.7% of the endpoints keep
       SS, so an endpoint with 70 ps at 1.6 GHz has              endpoints with 70 ps is reported by unit and                              70 ps in t30e (u_byte_queue 56.5%);
       about -19 ps at 1.875 GHz.                                clock, and every hclk and atb_clk endpoint                                every hclk and atb_clk endpoint keeps
                                                                 keeps 70 ps.                                                              more than 250 ps. The recovery keeps
                                                                                                                                           70 ps on every cell it changes above
                                                                                                                                           100 ps.
B-1    The overflow run's clear sweep bursts lead + 1  medium    None in the design: the DUT stream equals the     sign-off bench,         fixed, in the lock. Release run s16
       bundles, with lead from one calibration. At               model. Bench correction 2, taken by the lock:     gatesim, coverage and   passes 16 of 16 bench runs and 24 of
       0.5333 ns a bundle of one burst takes 20                  bursts one bundle longer, and both lengths in     mutants                 24 gate-level runs, with coverage
       bytes, not 21, and the 80-byte queue fills                the second pass.                                                          99.63% and 98.60% and mutants 90%.
       exactly without a loss, at 5 of 61 offsets.
B-2    Random seed 9 reads ``STATUS.OVERFLOWED`` 1 at  medium    None in the design: trace was lost after the      sign-off bench and      fixed, in the lock. Random seed 9
       4.229 us after a loss at 3.364 us with the ATB            core reset (specification, section 9.2). Bench    gatesim; W-1 of         passes on the RTL and both netlists in
       stalled. The ATB reset at 5.013 us empties the            correction 2, taken by the lock: a loss across    section 10              s16. The weakness that the correction
       FIFO before that loss's OVERFLOW is sent, and             an ATB reset may set the bit from the first                               leaves is W-1.
       the scoreboard counts every bundle lost before            bundle lost after each core reset.
       it as lost to that reset.
=====  ==============================================  ========  ================================================  ======================  ======================================

10 Release 3.0 sign-off review
==============================

Release 3.0 was judged on the locked bench once the lock took bench
correction 2. The correction closes B-1 and B-2 of section 9 and leaves one
weakness, W-1, which a directed bench outside the locked bench now covers.
Each of the three mutants that survive the locked bench was answered by a
unit bench or a proof. The findings are listed below with their runs. s16 is
the release run of the run record of release 3.0, section 7.

=====  ==============================================  ========  ================================================  ======================  ======================================
ID     Failing case                                    Severity  Fix in this design                                Covered by              Status
=====  ==============================================  ========  ================================================  ======================  ======================================
W-1    With bench correction 2 the locked bench        medium    None in the design. A directed bench outside the  make targets            fixed. The three cases pass on the RTL
       accepts either value of ``OVERFLOWED`` for a              locked bench (``tests/atb_loss``) fills the FIFO  atb_loss_test,          and the final netlist in s16. On a
       full-FIFO loss ahead of a later ATB reset, so             with the ATB stalled across a core reset and      atb_loss_gates and      copy in which a packer drop sets no
       a design that never sets the bit there passes             requires 1 at R + 8 hclk of the first lost        atb_loss_fail_once      bit, the after-reset and full-at-reset
       it.                                                       bundle, before the ATB reset, then 1 after it                             cases fail at that read.
                                                                 and the OVERFLOW restart.
M-1    Survivor 11: the acknowledge synchronizer of    low       None in the design. The 8-cycle AHB reset         make targets            fixed. ``te_regs_reset_tb`` passes on
       ``te_regs`` without its reset. The block's                refills the synchronizer from the cleared core    unit_tests and          the RTL in s16 and fails on the copy,
       ports do not show it.                                     end, and the slave gates its outputs in reset. A  unit_tests_fail_once    with ``copy_busy`` 1 after the first
                                                                 unit bench of ``te_regs`` requires ``copy_busy``                          edge of the reset.
                                                                 0 from the first edge in reset.
M-2    Survivor 19: no drop state at a core reset      low       None in the design. After a core reset only a     make targets            fixed. ``te_packer_reset_drop_tb``
       with fewer than 13 bytes free. The block's                restart bundle with its mark at byte 0 reaches    unit_tests and          passes on the RTL in s16. Its three
       ports do not show it.                                     the packer. A unit bench of ``te_packer``         unit_tests_fail_once    drop cases fail on the copy, which
                                                                 requires no byte before the first RESTART mark                            writes bytes before the mark.
                                                                 after the release.
M-3    Survivor 21: bit 0 of the byte queue's          low       None. 16 is even, so the compare cannot change.   make targets            proved in s16 (exit 0). A copy that
       occupancy held at 1 in the compare with 16.               A proof of ``te_byte_queue`` with the change      mutant_proof and        releases a row at 15 bytes fails the
                                                                 against the unchanged unit.                       mutant_proof_fail_once  proof (exit 1).
R-1    Run s15 was not one whole ``make signoff``:     low       The trace-off configuration holds the window of   release run s16         fixed. s16 ran every step of ``make
       its trace-off step read the window of the 1.6             the 1.875 GHz run since 35c5aa6.                                          signoff`` in one run, make exit 0.
       GHz run.
U-1    ``u_byte_queue`` keeps 56.5% of its endpoints   low       None in release 3.0. A later release can          slack report by unit    listed, 90.7% of all endpoints in s16.
       with 70 ps, ``u_clkgen`` 46.2%, so a                      duplicate the steering select registers by
       metal-only fix there needs more than a spare.             fanout group.
D-1    Block specification, section 7.4 ended the      low       Section 7.4 now names the RESTART mark of the     reading                 fixed in the specification.
       drop after a core reset without room at the               first restart after the release, as the port
       next RESTART mark, and the RTL ignores marks              behaviour document, section 4.5, does.
       in reset.
=====  ==============================================  ========  ================================================  ======================  ======================================

Also listed: the SLVT share of 15.31% against the planned 15% (limit 25%),
and 120 of the 338 DRC windows unreached in 8 draws. The term "acknowledge
synchronizer refilled from the cleared core end" of the block specification,
section 3.2, holds without that synchronizer's own reset, which is why
survivor 11 cannot be seen at the ports. The top-level testbench reports a
failed run in its last line and exits 0, so every own target judges a run by
its lines as well as its exit.

11 Release 4.0 plan review
==========================

The plan of release 4.0 (the ``joigny_te_lite`` derivative, block
specification, section 20) was reviewed by working concrete cases through
it. The findings (L) are listed below with the fix taken into the plan and
the test or run that covers each. Where a figure is not yet measured, the
run that gives it is named, and the run record of release 4.0 will hold its
result.

=====  ==============================================  ========  ================================================  ======================  ======================================
ID     Failing case                                    Severity  Fix in this design                                Covered by              Status
=====  ==============================================  ========  ================================================  ======================  ======================================
L-1    The locked bench holds figures of the 16 KiB,   high      None in the design. The bench is open in release  bench, gatesim,         At the sizes of ``joigny_te`` every
       16-comparator block. The workload sends 16                4.0, and each such figure is derived from         coverage and mutants    run's log equals that of the release
       bytes a core_clk cycle for 900 cycles against             ``te_pkg``: the workload's no-drop phase, the     of both levels in the   3.0 bench (``make bench_compare``),
       a drain of 4 with no drop allowed, and an 8               drain beat count, the sweep's backlog bound and   release run, ``make     whose fail-once run requires a copy
       KiB FIFO is full after about 683. The same run            the filter run's comparator numbers. At four      bench_compare``         with the trickle run one cycle longer
       needs 1,000 drain beats, where a full 512-word            comparators every kind of filter range is tested                          to differ. At the sizes of
       FIFO gives about 514, the sweep waits on an               in more steps. The bench returns to the lock at                           ``joigny_te_lite`` the 12 runs pass on
       8,192-byte backlog that cannot build before an            release.                                                                  the RTL. The release run gives the
       overflow, and the filter run programs                                                                                               figures of both levels.
       comparators 4 to 15, so its ranges test
       nothing.
L-2    The plan scaled the logic power of release 2.2  medium    Targets derived by group from the power records   power figures of the    Targets set. The release run gives
       by 0.75 for 43% less logic area. With trace               of releases 1.1 and 2.0, 52.0 mW on the workload  sign-off and trace-off  both figures.
       off the retire stage, the lane address                    and 30.0 mW with trace off, in the derivative's   configurations of
       recurrence and the trees keep their power,                own trace-off window of its filter run (section   ``joigny_te_lite``
       about 28 to 29 mW against 26.9, and on the                20.10).
       workload twelve comparators and eight macros
       save about 5 to 11 mW against the 11.5 needed.
       The filter run makes at least 60 fewer
       register writes at four comparators, so the
       window of ``joigny_te`` (6193 to 6318 ns)
       falls in traffic with trace on.
L-3    The group count was fixed at four (``GROUPS``   medium    One group for every four comparators,             register census by      Fixed. The census gives ``u_lane_pc``
       in the top, the C5 copies in ``te_lane_pc``,              ``COMPARATOR_GROUPS`` in ``te_pkg``, four at the  unit of the first       1,848 registers against 3,384. The
       the shadow groups), so at four comparators                size of ``joigny_te`` (sections 15.1 and 20.1).   synthesis, layout of    synthesized netlist of ``joigny_te``
       each 512-register copy feeds one comparator.                                                                ``joigny_te`` byte for  equals that of release 3.0 byte for
       1,536 registers, about 550 um2 and 4.4 mW                                                                   byte                    byte, so its layout is unchanged.
       serve no function.
L-4    Sign-off lets the synthesized netlist hold 1.5  low       No change. The limit is twice the estimate of     instance count of the   Reported. The first synthesis gives
       times ``cells``, so the limit of 114,000                  the level, as for ``joigny_te`` (170,000). It is  first synthesis and of  35,472 instances. The release run
       admits 171,000 logic instances, three times               a ceiling against growth, and the count is        the release run         gives the count of the release.
       the estimate of 57,000.                                   reported against the estimate.
=====  ==============================================  ========  ================================================  ======================  ======================================

The release run s18 (``make signoff`` on a fresh clone of ``34449a4``, run
record of release 4.0, section 8) gave the figures that the table names.
For L-1, the bench passed 16 of 16 items and the gate-level runs 24 of 24 at
both levels, with line and branch coverage of 99.63% and 98.60% at both and
mutants caught at 90% (``joigny_te``) and 93.3% (``joigny_te_lite``) of the
draw of 30, and the log comparison passed 12 of 12 runs. For L-2, the
derivative drew 45.725 mW on the sign-off workload and 26.697 mW in its own
trace-off window, against 52.0 and 30.0 mW. For L-4, the derivative's
synthesized netlist has 35,464 cells against the estimate of 57,000.

The review also corrected the area estimate of the plan for one address
copy, to about 14,000 um2 of core, 145 by 97 um. The floorplan derived
13,915.5 um2 and a core of 145.26 x 96.12 um (block specification, section
20.5).

12 Release 4.1 review
=====================

Release 4.1 names the derivative ``joigny_te_lite`` in its layout and views,
checks the names of both levels' hand-off, and sets the core reset minimum
by level (block specification, sections 3.2 and 20.12). The findings on the
release 4.0 hand-off (V) and on the release 4.1 plan (R4.1) are listed below
with the test or run that covers each. s19 is the release run of the run
record of release 4.1.

======  ============================================  ========  ==============================================  ================================  ========================================
ID      Failing case                                  Severity  Fix in this design                              Covered by                        Status
======  ============================================  ========  ==============================================  ================================  ========================================
V-1     Both levels' GDS top cell, LEF macro,         medium    The derivative is ``joigny_te_lite`` in its     ``make geometry_check``           fixed. Renamed back, the derivative's
        Liberty cell and netlist module are                     RTL, netlists, database, DEF, GDS, LEF,         ``make family_checks``            DEF and GDS equal release 4.0's byte for
        ``joigny_te``. In one library the last one              Liberty, SPEF and SDC, with release 4.0's       equivalence of                    byte. Both levels' views merge and link
        read wins, and the derivative's timing then             geometry and instance names.                    ``joigny_te_lite``                in one session. Equivalence proves the
        times the other level without a message.                                                                                                  renamed netlists against the RTL
                                                                                                                                                  elaborated as ``joigny_te_lite``.
V-2     The derivative's exceptions report compared   medium    Each level's report reads the rows of the       ``make exceptions_report``        fixed. Each level's summary reads 16
        no record, reading ``runs/signoff.csv``                 record whose level column equals its name and   ``exceptions_record_fail_once``   figures of its own rows. With a record
        without its level column.                               fails without one.                                                                of the other level's rows alone, both
                                                                                                                                                  fail.
V-3     The specification set ``core_rst_n``'s        medium    The minimum is the longer of 32 core_clk        reset-length runs of the bench    fixed. 38 cycles at 0.5333 ns and 32 at
        minimum by four hclk cycles (20 ns) and                 cycles and 20 ns, 38 cycles at 0.5333 ns. The   ``make reset_min_test``           0.625 ns pass at every offset on the RTL
        wrote it as 32 core_clk cycles, 17.1 ns at              bench's reset-length runs take it from the      ``reset_min_gates``               and the final netlists.
        0.5333 ns.                                              period.
V-4     The derivative's cases ran one seed, one      low       Three seeds and start words each, a wrap        ``make lite_tests``               fixed. Nine runs pass on the RTL and the
        start word and no reset after power-on.                 inside a bundle, a core and an ATB reset in     ``lite_gates``                    final netlist. Each of six faulty copies
                                                                mid-case, comparators 0 to 3 judged by their    ``lite_tests_fail_once``          fails every run that it is listed for.
                                                                traced lanes.
R4.1-1  No check could fail on a view that kept the   high      A name check of every view of each level, the   ``make handoff``                  fixed. 14 of 14 items at each level. On
        old name.                                               GDS merge with cell clashes reported, and the   ``family_checks``                 views with the release 4.0 names the
                                                                one-session link counting each cell once a      ``family_checks_fail_once``       name check, the merge and the link each
                                                                corner.                                                                           fail, also on the real release 4.0
                                                                                                                                                  views.
R4.1-2  The log comparison could not hold at 0.5333   medium    Equal logs for every run at both levels but     ``make bench_compare``            fixed. 11 of 11 runs equal at
        ns, where the longer reset moves every later            the reset-length run at 0.5333 ns, which is                                       ``joigny_te`` and 12 of 12 at
        edge.                                                   judged by its own checks and named as left                                        ``joigny_te_lite``.
                                                                out.
R4.1-3  The reset minimum was tested at one hclk      medium    The case starts the reset at every core_clk     ``make reset_min_test``           open. The case passes at every offset,
        phase, and the planned case could not fail.             offset of an hclk period (10 and 8) and reads   ``reset_min_fail_once``           but it also passes on the copy with one
                                                                ``STATUS`` in the first hclk cycle after the    ``reset_min_sweep``               more hclk stage, since about 11 ns of
                                                                release.                                        ``reset_min_fault_sweep``         the 20 ns is margin. The sweep sees the
                                                                                                                                                  copy, which needs 26 and 23 cycles where
                                                                                                                                                  the RTL needs 17 and 15.
R4.1-4  ``joigny_te`` is a prefix of                  low       Exact matches of the level column and of cell   ``exceptions_record_fail_once``   fixed. Both directions fail as they
        ``joigny_te_lite``, so a pattern takes both             names, and the record check in both             the link's counts                 must, and the link counts cells by exact
        levels.                                                 directions.                                                                       name.
======  ============================================  ========  ==============================================  ================================  ========================================

The release 4.0 summary of ``joigny_te``'s exceptions compared its figures
with the derivative's rows, the last in the record (12,802 excepted
endpoints against the record's 3,442), so the fault of V-2 also hid
``joigny_te``'s own record. Read in one session under the old names, the
layout tool kept the first LEF macro of the name and the timer took the pins
of the first Liberty cell and the delays of the last, so the ``joigny_te``
instance was timed with the derivative's arcs (latest arrival 712.7 ps at
SS against its own 1,622.7 ps).

Found and left open: when an overflow restart is still owed at the start of
a core reset (an ATB reset that ended after the core reset, with no traced
bundle since), ``OVERFLOWED`` reads 0 at the first read after the core reset
and 1 five hclk cycles later with no new loss, where the port behaviour
document, section 7.3, and the block specification, section 9.2, end the
restart at a core reset. It was seen on a scratch copy of the bench and is
not covered by a committed test. Release 4.1 changes no function. The
``resets``, ``workload`` and other runs of the bench, and ``tests/atb_loss``,
still hold ``core_rst_n`` for 32 cycles at 0.5333 ns, under the new minimum;
they pass on the margin that R4.1-3 measured.

13 Release 4.2 review
=====================

Release 4.2 mends six faults around the resets, times two test-mode paths
that release 4.1 left untimed, and lays both levels out again (block
specification, section 21). The faults (F), the test-mode findings (T) and
what the work on them found further (P) are listed below with the test or
run that covers each. s20 is the release run of the run record of release
4.2.

======  ============================================  ========  ==============================================  ================================  ========================================
ID      Failing case                                  Severity  Fix in this design                              Covered by                        Status
======  ============================================  ========  ==============================================  ================================  ========================================
F-1     An overflow restart owed at a core reset      high      A core reset clears the owed restart in         ``make reset_faults_test``        fixed. Four cases pass at both levels
        survived it, the first traced bundle after              ``te_packer``.                                  ``reset_faults_gates``            and seeds and fail on the release 4.1
        the release was lost and ``OVERFLOWED`` read                                                            ``reset_faults_fail_once``        RTL. The point left open at release
        1 with nothing lost.                                                                                                                      4.1 (section 12) is this fault.
F-2     A core reset that met a PAD close wrote PAD   medium    The ALIGN close takes the edge of a PAD close   the same                          fixed. Four cases, time-out and flush
        in place of its ALIGN.                                  and answers its request.                                                          closes at offsets 3 and 7.
F-3     A sync request sampled while the core reset   medium    The request capture of ``te_sync_sched`` has    the same                          fixed. Every request edge from the
        was carried to C7 was lost.                             no reset.                                                                         release to 12 cycles after it.
F-4     An ATB reset ending after a core reset got    medium    The ATB reset is sampled on atb_clk and         the same                          fixed. Eight ``clk_align`` rounds at
        no OVERFLOW when a ``clk_align`` hold fell              carried to C8 beside the core reset, seven      ``reset_order_test``              the release.
        at the core release.                                    registers each.
F-5     An ATB reset while an earlier restart was     medium    ``OVERFLOWED`` is set where each ATB reset      ``make reset_faults_test``        fixed. Trace off and full FIFO.
        owed did not set ``OVERFLOWED``.                        starts.
F-6     A clear of ``OVERFLOWED`` written just        medium    ``ahb_rst_n`` reaches the core_clk shadows      the same                          fixed. 24 rounds: H0 + 1 to H0 + 3 and
        before ``ahb_rst_n`` was lost.                          through an hclk register.                                                         eight fall times.
T-1     ``scan_en`` and ``scan_mode`` were never      medium    Capture times both with the 2.0 ns budget,      sign-off slack in capture         fixed. See the run record.
        timed; case analysis held them in every                 clock-gating checks included; each gets a       at both corners, electrical
        mode.                                                   port buffer.
T-2     Hold between hclk and core_clk was waived     medium    The waiver stands in func alone. hclk's tree    sign-off slack in shift and       fixed. See the run record.
        in shift and capture too (-87.7 ps on the               starts later than core_clk's at the shadows.    capture at both corners
        derivative's shadows).
P-1     The bench asked for OVERFLOW after a core     medium    The scoreboard ends the owed OVERFLOW at a      the bench's ``reset_order`` run   fixed. ``reset_order`` fails on the
        reset that ended an ATB reset's owed                    core reset released after the ATB reset.        ``reset_order_fail_once``         release 4.1 RTL with four errors.
        restart (``random`` seed 9 of the
        derivative).
P-2     Survivor of the draw: ``atb_reset_last``      low       Unit bench of ``te_packetizer`` over 60         ``make unit_tests``               fixed at unit level. The ports cannot
        not cleared by the C7 reset.                            release pairs.                                  ``unit_tests_fail_once``          show it under the documents' windows.
P-3     The path from the ``SYNC_PERIOD`` shadow      medium    ``te_sync_sched`` copies the shadow into a      sign-off slack of joigny_te       fixed. See the run record.
        into the gap counter missed by 11.9 ps on               register of its own; a new period acts one
        joigny_te's new layout.                                 cycle later.
P-5     With P-3, sign-off's draw at both levels      medium    none: no SYNC bundle exceeds 60 bytes           sign-off mutants                  open at joigny_te: 25 of 30 in s20, a
        takes the short-period bound of 63 as 61,               (block specification, section 6.3), so no                                         miss; sign-off's proof leaves the
        which no bench can tell apart.                          bench can tell the two apart.                                                     equal occupancy mutant undecided at its
                                                                                                                                                  CPU limit there (a tool: row). The
                                                                                                                                                  derivative caught 26 of 30 in s21.
P-4     A held-back bundle is noted at R + 7, so on   medium    none in the design. Port behaviour 7.3 counts   ``make clear_window_test``        closed by the document's count. Hidden
        the bounds of specification 9.2 a clear                 H0 - n as the time n core_clk periods before    ``clear_window_fail_once``        bundles lay 11.04 to 11.92 periods
        could hide one with R at H0 - 11 or H0 - 10,            H0, either side at exactly that time.                                             before H0, and all within 10.92 read 1:
        against port behaviour 7.3.                                                                                                               4 of 4 seeds at both levels (cw-2).
P-6     Port behaviour 8.1 asks ``OVERFLOWED`` 0 at   low       none                                            ``make first_read_test``          closed. The first read returned 0 and
        the first read after a core reset, while an                                                                                               reads from 8 hclk cycles on 1, in 40
        ATB reset released later sets it (8.4).                                                                                                   rounds a run, both levels, seeds 1 to 4.
P-7     The s20 timing views strayed from the flat    medium    The views are written with ``scan_en`` and      ``make handoff_checks``, in CI    fixed. Run tv-1: within 4.1 ps and
        block by up to 41.0 ps on AHB ports, as the             ``scan_mode`` free; the cluster holds them at                                     6.4 ps of the flat block.
        model writer lengthened ``ahb_rdata`` arcs              0 on the instance.
        with the test ports held.
======  ============================================  ========  ==============================================  ================================  ========================================

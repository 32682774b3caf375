.. ==========================================================================
.. microarchitecture.rst : Joigny-TE units and their interfaces
.. ==========================================================================

===============================
Joigny-TE microarchitecture
===============================

1 Units
=======

The block is built from the units below, in data-flow order. Each is one
module in its own file under ``rtl/``. SRAMs, clock gates and synchronizers
sit behind the wrappers ``te_fifo_ram``, ``te_clock_gate`` and ``te_sync``.

==================  ===========  ==================================================
Module              Clock        Work
==================  ===========  ==================================================
te_retire           core_clk     C1 input registers, C2 live mask, discontinuities,
                                 segments and size sums
te_lane_pc          core_clk     C3 address recurrence and segment bases, C4 lane
                                 addresses, C5 copies for the comparator groups
te_filter           core_clk     C6 comparison, C7 traced mask and bundle record
te_comparator       core_clk     one range comparator against eight lanes
te_context          core_clk     context register and change detection
te_sync_sched       core_clk,    sync due, byte count, timestamp and syncreq capture
                    atb_clk
te_packetizer       core_clk     C8 packets and lengths, overflow restart
te_byte_queue       core_clk     C9 offsets, C10 steering, 80-byte queue,
                                 transfer register
te_packer           enc_clk      E1 capture, E2 rotation and masked write, drop,
                                 partial-word close
te_fifo             enc_clk,     pointers, bank clock gates, read side, flush and
                    atb_clk      idle time-out
te_fifo_ram         enc_clk,     one ``fakeregfile_128x64``
                    atb_clk
te_atb              atb_clk      ATB master with two-entry output buffer
te_ahb              hclk         AHB-Lite slave
te_regs             hclk         register file
te_shadow           core_clk     shadow copy handshake and shadows
te_clkgen           core_clk     phase counter, alignment, clock gates, clk_phase
te_rstgen           core_clk,    reset distribution
                    enc_clk,
                    hclk
==================  ===========  ==================================================

2 Interfaces between unit groups
================================

The groups meet at the signals below. Structures are defined in ``te_pkg``.

2.1 Front end to packetizer (core_clk, end of C7)
-------------------------------------------------

=================  ======  ============================================================
Signal             Bits    Meaning
=================  ======  ============================================================
bundle_c7          struct  ``te_bundle_t``, one per core_clk cycle
reset_c7_n         1       ``core_rst_n`` delayed along with the bundle, active low
protocol_error     1       sticky protocol error (``STATUS.ERROR``), core_clk
=================  ======  ============================================================

``bundle_c7.live`` is 0 for a bundle with no valid lane or one dropped for a
protocol error. ``known`` and ``enabled`` are the values that the filter used
for this bundle, so ``traced`` is zero when either is 0.

2.2 Packetizer to packer (core_clk to enc_clk)
----------------------------------------------

The transfer register has two halves of 16 bytes. In a core_clk cycle with
``phase_advance`` high the queue writes half 0 when ``phase[0]`` is 1 and
half 1 when ``phase[0]`` is 0, with its count set to the bytes released
(0 to 16). The enc_clk edge captures both halves, half 0 first in stream
order.

===================  =======  ========================================================
Signal               Bits     Meaning
===================  =======  ========================================================
xfer_data            256      byte k of half h on bits 128h+8k+7 : 128h+8k
xfer_count           2 x 5    bytes valid in each half, from byte 0
xfer_mark            2        half h holds the first byte of a marked RESTART slot
xfer_mark_pos        2 x 4    position of that byte in the half
stream_idle          1        no bundle in C8 to C10, and the queue and both halves
                              hold no byte, registered
===================  =======  ========================================================

Only the RESTART slots that end a drop of the packer are marked: those of an
overflow restart and of the first restart after a core reset.

2.3 Packer and FIFO to packetizer (enc_clk and atb_clk to core_clk)
-------------------------------------------------------------------

The signals that return to the core side are listed below.

===================  =====  ==========================================================
Signal               Bits   Meaning
===================  =====  ==========================================================
fifo_free_bytes      15     free bytes in the FIFO after the last write, 0 during
                            ``atb_rst_n``, enc_clk
fifo_drop            1      an overflow restart is owed, enc_clk
atb_rst_atb_n        1      ``atb_rst_n`` as the read side samples it (``atb_rst_q``
                            of ``te_fifo``), atb_clk
===================  =====  ==========================================================

``fifo_drop`` is set when the packer drops a byte for lack of room, and at
every enc_clk edge of ``atb_rst_n`` at which the packer is out of the core
reset. Every enc_clk edge at which the packer is in the core reset clears
it, so a restart owed before a core reset is not owed after it. It falls at the edge that writes
a marked RESTART slot. It is not the packer's own drop state. The drop that
a core reset starts when fewer than 13 bytes are free for ALIGN owes no
restart, because the first restart after the reset ends it, so
``fifo_drop`` stays low.

The packetizer copies ``atb_rst_atb_n`` through six core_clk registers,
``atb_rst_c_n[2]`` to ``atb_rst_c_n[7]``. With ``atb_rst_q`` that makes
seven registers from the port, as many as ``core_rst_n`` passes to reach
``reset_c7_n``, so C8 sees both resets as sampled at one core_clk edge and
their releases keep their order through any ``clk_align`` hold. The first
copy is a plain register, because atb_clk rises on a core_clk edge.

An overflow restart is owed (``overflow_pending``) after any of the causes
below, until a bundle leaves C8 as the restart.

* a bundle dropped by the byte queue,
* a rise of ``fifo_drop`` (``drop_rise``),
* ``fifo_drop`` high with no restart owed 31 core_clk cycles or more after
  the last marked restart left C8 (``drop_stuck``), which means that the
  packer fell back into its drop state at the mark,
* ``atb_rst_c_n[7]`` low while ``reset_c7_n`` is high, an ATB reset out of
  the core reset.

The last cause keeps ``overflow_pending`` set in every cycle of the ATB
reset, so a restart sent meanwhile leaves the restart owed. Each cause sets
``OVERFLOWED``. The ATB reset sets it once, in its first cycle
(``atb_reset_start``), also when an earlier restart is still owed. Every
traced bundle that the wait holds back sets it again. The copies
``fifo_drop_last`` and ``atb_reset_last`` are cleared with the stage, so an
ATB reset that still stands when ``reset_c7_n`` rises counts there as a new
one. ``fifo_drop`` is low by then unless that ATB reset has set it again.

2.4 FIFO to packer (atb_clk to enc_clk)
---------------------------------------

The packer sees the read side through the enc_clk registers of ``te_fifo``
listed below.

===================  =====  ==========================================================
Signal               Bits   Meaning
===================  =====  ==========================================================
atb_rst_enc_n        1      ``atb_rst_q`` copied on enc_clk
read_pointer_enc     11     read word pointer with its wrap bit
close_request_enc    1      the read side asks for a PAD close
close_word_enc       11     the word that the request may close
===================  =====  ==========================================================

The packer makes a PAD close when the request is high, its word is the word
at the write pointer, the write offset is not 0, ``stream_idle`` was high at
the last capture and ``atb_rst_enc_n`` is high. At its first enc_clk edge
in a core reset it makes an ALIGN close (port behaviour document, section
4.5), unless ``atb_rst_n`` is also low or fewer than 13 bytes are free.
When a PAD close and the ALIGN close fall on one edge, the ALIGN close takes
the edge. It ends on a word boundary, so it also answers the request.
``te_fifo`` drops the request once no partial word is left, and a flush
completes with the closed word.

2.5 Clocks and resets
---------------------

===================  ======  ==========================================================
Signal               Bits    Meaning
===================  ======  ==========================================================
enc_clk, atb_clk     1       core_clk through the clock gates of ``te_clkgen``, whose
                             SE pin is ``scan_mode``
phase                2       copy of the phase counter for the byte queue, core_clk
phase_advance        1       the next core_clk edge advances the counter
enc_core_rst_n       1       ``core_rst_n`` through a core_clk and an enc_clk register
atb_rst_sync_n       1       ``atb_rst_n`` through ``te_sync`` into core_clk, for the
                             alignment in reset
ahb_reset_q          1       ``ahb_rst_n`` taken on hclk at the edge where the slave
                             takes it, a flip-flop without reset
shadow_rst_n         1       ``ahb_reset_q`` through ``te_sync`` into core_clk
config               struct  ``te_config_t`` from the shadows, core_clk
===================  ======  ==========================================================

2.6 Sync request capture (atb_clk to core_clk)
----------------------------------------------

``te_sync_sched`` samples ``ts_value`` and ``atb_syncreq`` on atb_clk and
copies both into core_clk with plain registers. The registers that turn a
sample into a due request are listed below.

=================  =========  ============  =================================================
Register           Clock      Reset         Content
=================  =========  ============  =================================================
syncreq_atb        atb_clk    none          ``atb_syncreq`` at the last atb_clk edge
syncreq_core       core_clk   none          copy of ``syncreq_atb``
atb_edge           core_clk   none          1 in the cycle after the edge that loads phase 0
syncreq_fresh      core_clk   none          ``atb_edge`` one cycle later, the one cycle in
                                            which ``syncreq_core`` is read
request_due        core_clk   reset_c7_n    a requested SYNC is due in C9
=================  =========  ============  =================================================

``atb_edge`` and ``syncreq_fresh`` follow the phase counter and have no
reset, because ``reset_c7_n`` stays low for six core_clk cycles after the
release of ``core_rst_n`` and a request sampled then must still set
``request_due``. ``request_due`` keeps its reset, so a request that would
set it while the core reset is carried down to C7 merges into the forced
SYNC after the reset.

The periodic SYNC counts against ``SYNC_PERIOD`` through a copy of the
shadow in ``te_sync_sched`` (``period``, core_clk, no reset).
The shadow stands on a gated branch of the clock tree that can arrive tens
of picoseconds after the scheduler's own, so the gap adders start from this
copy, and a new period acts one core_clk cycle after the shadow copy, within
the window of the port behaviour document, section 7.2. The compare of a
SYNC bundle against the short period reads the same copy.

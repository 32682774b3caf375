.. ==========================================================================
.. interface.rst : Joigny-TE behaviour at the ports and registers
.. ==========================================================================

===========================
Joigny-TE port behaviour
===========================

1 Design
========

This document gives what is seen at the ports and registers of the block,
cycle by cycle, and the outcome wherever two requests meet on one address or
resource. It holds for both levels, ``joigny_te`` and ``joigny_te_lite``
(block specification, sections 1 and 20), which have the same ports and
function and differ in the sizes ``ADDR_COMPARATORS`` and ``FIFO_WORDS`` of
``te_pkg``. The rules behind it are those of the block specification, cited
by section. Where the specification leaves an outcome open, the project has
settled it, and the rule is marked *(project's choice)*. Section 11 lists
these rules.

An edge is a rising edge of the clock named. A signal is sampled at an edge
when a register clocked by that edge takes it, and the cycle after an edge
runs from that edge to the next one of the same clock. R is the core_clk
edge at which a bundle is sampled at the retire pins. The stream is the
sequence of bytes that the encoder sends, in the order of ``atb_data``.

The figures that depend on the sizes are listed below, as an expression and
with the value of each level.

===================================  ================================  ===========  ==============
Figure                               Expression                        joigny_te    joigny_te_lite
===================================  ================================  ===========  ==============
Address comparators                  ``ADDR_COMPARATORS``              16           4
FIFO words of 16 bytes               ``FIFO_WORDS``                    1,024        512
FIFO bytes                           16 x ``FIFO_WORDS``               16,384       8,192
Bytes written behind a stalled ATB   16 x ``FIFO_WORDS`` + 32          16,416       8,224
before a drop
``ID``                               0x0000_0200 +                     0x0000_0210  0x0000_0204
                                     ``ADDR_COMPARATORS``
===================================  ================================  ===========  ==============

With ``atb_ready`` held low the FIFO fills, and the two-word output buffer
of the ATB master (block specification, section 7.3) holds 32 bytes more.
The next byte is dropped as an overflow (section 4.2).

2 Clock control and divider phase
=================================

2.1 Divided clock edges
-----------------------

``clk_phase`` shows, after every core_clk edge, the phase loaded at that
edge. It is a register of its own that loads the same value as the counter.

enc_clk and atb_clk are core_clk passed by two clock gates in ``te_clkgen``.
The enable of each gate is a core_clk register that is set in the cycle
before each edge that the gate passes. A divided clock therefore rises with
a core_clk edge, later only by the delay of the gate, is high for the high
half of that core_clk cycle and low for the rest of its period
(specification, section 2.1). There is no clock multiplexer. The SE pin of
both gates is tied to ``scan_mode``, so in shift and capture the gates are
open and the divided clocks are core_clk through the same cells as in func.

With the counter running, ``clk_phase`` steps 0, 1, 2, 3 on successive
edges, enc_clk rises at the edges after which ``clk_phase`` reads 0 or 2, and
atb_clk rises at those after which it reads 0. A testbench finds the edges on
which the ATB and timestamp ports act from ``clk_phase``. ``clk_phase``
repeats a value only during a hold (section 2.2), and a held edge raises
neither divided clock. It jumps only at a pulse in reset (section 2.3), where
the pulse edge raises a divided clock only as the table of that section
gives.

2.2 Alignment out of reset
--------------------------

Let E0 be the edge that samples ``clk_align`` high and p the value of
``clk_phase`` in the cycle before E0. Unless the pulse is in reset as defined
in section 2.3, E0 advances the counter as usual to c = (p + 1) mod 4. When
c is not 0, the next c edges hold the value c, and the counter then counts
on, so E0 + 4 loads 0 in every case. The pulse edge advances and the hold
covers edges E0 + 1 to E0 + c (project's choice). The four cases are given
below.

=====  =====  ==========================  ====================  ================  ===============
p      c      ``clk_phase`` after E0 to   enc_clk rises at      atb_clk rises at  Held edges
              E0 + 4
=====  =====  ==========================  ====================  ================  ===============
3      0      0 1 2 3 0                   E0, E0+2, E0+4        E0, E0+4          none
0      1      1 1 2 3 0                   E0+2, E0+4            E0+4              E0+1
1      2      2 2 2 3 0                   E0, E0+4              E0+4              E0+1, E0+2
2      3      3 3 3 3 0                   E0+4                  E0+4              E0+1 to E0+3
=====  =====  ==========================  ====================  ================  ===============

Each held edge lengthens the enc_clk cycle and the atb_clk cycle that contain
it by one core_clk cycle, and no cycle is shortened. A pulse sampled at a
held edge is ignored. A pulse at any other edge is a new pulse, and at
E0 + 4k it finds c = 0 and changes nothing. One pulse makes the longest
enc_clk cycle five and the longest atb_clk cycle seven core_clk cycles. A new
pulse at the first edge after a hold lengthens the same cycles by up to three
more.

Every interface goes on working through a hold. Bundles are sampled at every
core_clk edge, and the ATB and timestamp ports act at the atb_clk edges of
the table. The byte queue releases nothing at a held edge, so no byte is lost
or written twice, the latency bound grows by the held edges (section 3.4),
and a queue that fills during the hold drops a bundle as an overflow
(specification, section 8).

2.3 Alignment in reset
----------------------

A pulse at E0 is in reset when ``core_rst_n`` is sampled low at E0 and
``atb_rst_n`` has been low at the port at the three core_clk edges before
E0. It is out of reset when ``core_rst_n`` is sampled high at E0 or
``atb_rst_n`` has been high at those three edges. The divider sees
``atb_rst_n`` through a two-stage ``te_sync`` on core_clk (specification,
section 11.2), so a pulse within three core_clk cycles of an ``atb_rst_n``
change may act either way (project's choice).

In reset, E0 loads 0 whatever p is, an undefined phase included, and the
counter counts on from E0 + 1. The gate enables for E0 were set in the cycle
before, from the count without the pulse, so E0 raises enc_clk only when p is
1 or 3 and atb_clk only when p is 3. The divided cycles around E0 are
lengthened or unchanged, and none is shortened. The cases are given below,
with each length change counted in core_clk cycles against the running
count.

===========  ==========================  ====================  ================  ==================================
p            ``clk_phase`` after E0 to   enc_clk rises at      atb_clk rises at  Effect
             E0 + 4
===========  ==========================  ====================  ================  ==================================
0            0 1 2 3 0                   E0+2, E0+4            E0+4              enc_clk and atb_clk cycles one
                                                                                 longer
1            0 1 2 3 0                   E0, E0+2, E0+4        E0+4              atb_clk cycle two longer
2            0 1 2 3 0                   E0+2, E0+4            E0+4              enc_clk cycle one longer, atb_clk
                                                                                 cycle three longer
3            0 1 2 3 0                   E0, E0+2, E0+4        E0, E0+4          none
undefined    0 1 2 3 0                   E0+2, E0+4, and E0    E0+4, and E0      defined after E0
                                         if its enable was     if its enable
                                         set                   was set
===========  ==========================  ====================  ================  ==================================

A pulse in reset lengthens a divided cycle no more than one pulse out of
reset does (section 2.2).

3 Retire bundle
===============

3.1 Sampling
------------

A bundle is sampled at every core_clk edge. The port has no ready signal and
never stalls the core. A bundle with no valid lane and ``rt_restart`` low has
no effect. Bundles sampled while ``core_rst_n`` is in reset are ignored, and
the first bundle after a core reset is taken as section 8.1 states.

3.2 Conditions on the core
--------------------------

The testbench, like the core, keeps the conditions below.

* With ``rt_isa`` 0, every valid lane has ``rt_size`` 1. The encoder itself
  takes every lane of this ISA as four bytes and ignores ``rt_size``
  (specification, section 5.1), and BLOCK carries no size mask for it.
* After its own reset the core sends a bundle with ``rt_restart`` set before
  any bundle that it expects to be traced, because the address is unknown
  until then (specification, section 5.3).

3.3 Cases within one bundle
---------------------------

The outcomes of the special cases of one bundle are listed below.

=================================================  ==============================================================
Case                                               Outcome
=================================================  ==============================================================
Lane with an exception code and a taken branch     One discontinuity, whose target is its vector (specification,
                                                   section 5.1).
Lane of class 0 with ``rt_taken`` 1                Not a discontinuity (specification, section 5.1).
``rt_valid`` not a prefix                          Lanes after the first invalid one are ignored.
Valid lanes behind the oldest exception lane       Killed, 0 in every BLOCK mask. Their discontinuities do not
                                                   count toward a protocol error.
Restart bundle with two live discontinuities       Protocol error, ``STATUS.ERROR`` set and the address unknown.
                                                   The restart in the same bundle does not clear the error
                                                   (project's choice).
Restart bundle with no valid lane                  Sets the address of the next bundle (specification, section
                                                   5.2), clears ``STATUS.ERROR`` and makes the address known. The
                                                   next bundle with a live lane is treated as a restart bundle
                                                   and carries TRACE_ON, or SYNC when one is due (project's
                                                   choice).
Live lanes, none traced                            Bundle not emitted. The next emitted bundle carries TRACE_ON
                                                   (specification, section 6.2).
=================================================  ==============================================================

Without the rule for a restart bundle with no valid lane, the next bundle
would start at a new address while the stream stayed continuous, and a
decoder would follow the old one.

3.4 Latency
-----------

The latency of a bundle runs from R to the enc_clk edge at which the SRAM
write port takes the last byte of the bundle. It is at most 20 core_clk
cycles, plus one for every held edge (section 2.2) between R and that write
(project's choice of how a hold counts). The testbench asserts the bound on
every bundle that is written whole. A bundle with dropped bytes is exempt.

4 Trace stream
==============

4.1 Bytes and words
-------------------

Stream byte k of a beat is on ``atb_data[8k+7:8k]``, and beats leave in FIFO
order. Every beat carries 16 bytes with ``atb_bytes`` at 15, a closed word
included. The stream is the packets of the emitted bundles in retire order.
Other bytes appear only where a word was closed (specification, section
7.4): PAD bytes (0xFF), which fill a word to its end so that the next byte
starts a new word, and the ALIGN sequence that a core reset writes ahead of
its PAD (section 4.5).

The decoder of the testbench ignores PAD where a header is expected. It
recognizes ALIGN in any state and drops every packet that contains a byte of
the ALIGN sequence. To do so it holds each decoded packet until the 13 bytes
that follow it are known not to complete an ALIGN (project's choice). A
packet that was cut and then completed by later bytes that are not ALIGN,
such as PAD, cannot be recognized, so the checks of section 4.2 compare raw
bytes.

No packet holds the ALIGN sequence, a SYNC with an all-zero context
included. The longest run of 0x00 bytes in a SYNC is its address and the
first four bytes of its context, twelve bytes, and context byte 4 that
follows has bit 5 set, so it reads 0x20 to 0x3F and never 0x80
(specification, section 6.3). CONTEXT ends with the same byte.

4.2 Breaks in the stream
------------------------

Trace is lost only at the breaks listed below. In every case the bytes before
the break are a byte prefix of the stream that the reference model expects,
and they can end inside a packet.

==========================  ==============================================  ===============================================
Cause                       Bytes at the break                              Restart
==========================  ==============================================  ===============================================
Overflow (specification,    prefix, then PAD when the last word was         ALIGN, OVERFLOW, SYNC on the next emitted
section 8)                  closed                                          bundle
``core_rst_n``              prefix, then ALIGN and PAD to the end of the    ALIGN, SYNC on the first emitted bundle after
                            word in which ALIGN ends (section 4.5)          the release, starting a word when the close
                                                                            was written
``atb_rst_n``               bytes before the first ALIGN after the          ALIGN, OVERFLOW, SYNC (section 8.4)
                            release are not checked
``CTRL.TRACE_EN`` to 0,     stream stops after a whole bundle, with no      ALIGN, SYNC on the first emitted bundle once
``ahb_rst_n``               marker                                          trace is enabled again
Protocol error              stream stops after the last bundle before       ALIGN, SYNC on the first emitted bundle after
                            the error                                       the address is known again
==========================  ==============================================  ===============================================

After a core reset, every bundle sampled at least 20 core_clk cycles before
the edge that first samples ``core_rst_n`` low is written whole. A later
bundle can be whole, cut or lost (project's choice). The bundles lost at an
overflow are those between the prefix and the restart bundle. The testbench
counts them but does not predict them.

4.3 Synchronization
-------------------

The sync count of a bundle is the number of stream bytes, PAD excluded, from
the first byte of the last RESTART slot to the end of the emitted bundle
before it. An emitted bundle is due a periodic SYNC when ``SYNC_PERIOD`` is
not 0 and its sync count is at least ``SYNC_PERIOD`` (specification, section
6.4).

A periodic or requested SYNC can wait only while the bundle with the SYNC
does not fit in the byte queue, which the ports do not show. The queue holds
no byte that entered more than five cycles earlier, and a bundle with its
RESTART slot takes at most 60 bytes. The testbench therefore requires the
SYNC on the first due bundle when the bundles emitted from the eight edges
before its R carry at most 20 bytes in all and no held edge falls among
those eight edges. Otherwise it accepts the SYNC on a later emitted bundle
(project's choice). Each bundle between carries no SYNC and is compressed
against the old reference.

A SYNC that is due after ``core_rst_n``, after ``CTRL.TRACE_EN`` goes from 0
to 1, after the address becomes known, or after an overflow never waits. If
the bundle with that RESTART slot does not fit, the bundle is dropped as an
overflow, and the next emitted bundle carries ALIGN, OVERFLOW and SYNC
(project's choice).

A request sampled at atb_clk edge A (section 5.4) is answered by the first
SYNC on an emitted bundle with R at or after A - 5, or at or after A - 4
when that SYNC is forced (specification, section 6.4). No earlier SYNC
answers it. The first emitted bundle with R at or after A + 2 carries a SYNC
unless the answer came earlier or the SYNC waits as above (project's choice
of window). Causes that are due together share one RESTART slot, which
carries OVERFLOW when an overflow restart is among them.

Each request is answered by exactly one SYNC. The request reaches the
encoder while the bundle with R at A - 5 is in C9, where a periodic or
requested SYNC is chosen, and a forced SYNC is chosen one stage earlier, in
C8. A forced SYNC on a bundle with R at A - 6 or A - 5, such as that of a
restart after a protocol error, therefore leaves the request due, and a
second SYNC on a later emitted bundle answers it.

4.4 Timestamp in a SYNC
-----------------------

The timestamp of a SYNC is the value of ``ts_value`` sampled at the last
atb_clk edge at least two core_clk cycles before the edge at which its bundle
leaves C8. The sample passes an atb_clk register and a core_clk copy, which
C8 reads. The bundle leaves C8 at R + 7 or R + 8, so the sample is one of
the atb_clk edges from R - 1 to R + 8 unless repeated pulses lengthen the
atb_clk cycle (section 2.2). The testbench accepts any edge of that window
(project's choice).

4.5 Close at a core reset
-------------------------

The packer takes ``core_rst_n`` through a core_clk and an enc_clk register.
At the first enc_clk edge at which it sees the reset, it writes the ALIGN
sequence from the byte after the last byte written and fills the rest of the
word in which ALIGN ends with PAD. It does so on a word boundary too,
because the reset may have cut a packet that ended a word. Bytes that reach
the packer at that edge or later in the reset are discarded, so a bundle cut
by the reset leaves a prefix followed by ALIGN, and the decoder drops the cut
packet. The bytes written depend on the byte
offset o of the write pointer, as listed below.

===========  ==================================================  ==============
Offset o     Bytes written from byte o                           Words closed
===========  ==================================================  ==============
0 to 3       ALIGN, then 3 - o PAD                               one
4 to 15      ALIGN across the word end, then 19 - o PAD          two
===========  ==================================================  ==============

The close is written once per reset, and the write pointer is then on a word
boundary. Each closed word is complete and is sent whole, like any other,
with ``atb_bytes`` at 15. The first bundle emitted after the release brings
its own ALIGN and SYNC, so a core reset leaves two ALIGN sequences in the
stream.

Two cases write no close. With ``atb_rst_n`` also in reset, both FIFO
pointers are cleared (section 8.4). With fewer than 13 bytes free in the
FIFO, the packer writes nothing and drops every byte until the RESTART slot
of the first restart after the release. That drop makes no overflow restart.
The ALIGN of the restart then follows the cut packet, directly or after the
PAD of a close that a flush or the idle time-out asked for in the meantime,
which is made once the queue is idle.

5 ATB master
============

5.1 Beats
---------

A beat is presented with ``atb_valid`` high and is transferred at the first
atb_clk edge that samples ``atb_ready`` high. Until then ``atb_data``,
``atb_bytes`` and ``atb_id`` hold, and ``atb_valid`` stays high, as the ATB
protocol requires. Only ``atb_rst_n`` withdraws a beat. While the FIFO holds
complete words and ``atb_ready`` is high, a beat is transferred at every
atb_clk edge. ``atb_id`` is the ``ATB_ID`` shadow at the time the beat is
first presented, so it changes only between beats (project's choice).

5.2 Flush
---------

``atb_afvalid`` sampled high at atb_clk edge A, with no flush in progress,
starts a flush and notes the write byte pointer. ``atb_afready`` is then high
for exactly one atb_clk cycle, once every byte before that pointer has been
transferred in a beat, and the partial word that holds the last of them is
closed with PAD if needed. The funnel holds ``atb_afvalid`` high until the
edge that samples ``atb_afready`` high. If ``atb_afvalid`` is still high at
the next edge, that edge starts a new flush (project's choice).

The noted pointer is the write pointer after the last FIFO write made at an
enc_clk edge before A, so the flush covers exactly the bytes written to the
SRAM before A. A byte written at A or later is not covered, even when it
leaves in the same beat. The covered bytes include every byte of every bundle
with R at least 24 core_clk cycles before A, plus one cycle for every held
edge in between.

Let X be the edge that transfers the last beat holding a covered byte, or A
if that beat was transferred at A or earlier. The first edge that samples
``atb_afready`` high is X + 1 or X + 2, so ``atb_afready`` rises at X or
X + 1 (project's choice). The design raises it at X + 1.

A close that the flush asked for can also close a partial word of bytes
written at A or later. Its beat is presented within six atb_clk cycles after
``atb_afready``, counted from the transfer of the last beat ahead of it when
that beat waited for ``atb_ready`` (project's choice).

5.3 Idle time-out
-----------------

With ``IDLE_TIMEOUT`` at N, not 0, ``atb_ready`` high and no new byte
arriving, a partial word is closed and its beat is presented no earlier than
N - 2 and no later than N + 8 atb_clk cycles after the transfer of the last
complete word (project's choice). With N at 0 a partial word leaves only by a
flush or is closed by a core reset.

5.4 Sync request
----------------

Every atb_clk edge that samples ``atb_syncreq`` high makes a request,
answered as section 4.3 states. Requests sampled before the answering SYNC
merge into it, and a later sample that no SYNC answers by section 4.3 gets a
SYNC of its own (project's choice). The request register has no reset, so
``atb_rst_n`` does not mask the port. A request sampled while ``atb_rst_n``
is in reset is answered at the latest by the SYNC of the overflow restart
that follows that reset (section 8.4). A request sampled while
``core_rst_n`` is in effect (section 8.1) is answered by the SYNC after the
core reset.

5.5 Meeting requests
--------------------

The outcomes where requests meet at the ATB master are listed below.

=========================================  ===================================================================
Case                                       Outcome
=========================================  ===================================================================
Overflow during a flush                    The flush completes. Every byte before the noted pointer is
                                           already in the SRAM, so a dropped byte never belongs to the flush,
                                           and ``atb_afready`` does not wait for the restart. The word that
                                           holds the pointer is sent when PAD or the restart bundle completes
                                           it.
Flush while ATB is in reset                ``atb_afvalid`` is ignored and ``atb_afready`` stays low. A request
                                           still high at the first edge after the release edge starts a new
                                           flush. The FIFO is then empty, so only a partial word can be
                                           pending, and it is closed and sent.
Sync request during a sync                 A SYNC on a bundle with R before A - 5, or a forced SYNC with R
                                           before A - 4, does not answer the request sampled at A, so a
                                           second SYNC follows (section 4.3). A later SYNC answers it, and
                                           no second SYNC follows. Requests before the answer merge into it.
Sync request during an overflow wait       The RESTART slot of the restart bundle answers it.
Flush and idle time-out together           One close, one PAD fill.
Flush during a core reset                  The flush completes. The word that the reset closes with ALIGN and
                                           PAD (section 4.5) is sent as part of it. When the reset finds
                                           fewer than 13 bytes free and closes nothing, the flush asks for a
                                           PAD close, which is made once the queue is idle.
Sync request during an ATB reset           Answered by the SYNC of the overflow restart after the reset, or
                                           earlier (section 5.4).
``ATB_ID`` change while a beat waits       The waiting beat keeps its ID.
Flush with ``atb_ready`` held low          ``atb_afready`` waits for the beats, with no time limit.
=========================================  ===================================================================

6 Timestamp
===========

``ts_value`` is sampled at every atb_clk edge, in or out of any reset, since
the port has no handshake (project's choice). The source changes it after an
atb_clk edge within the 1.0 ns budget. Section 4.4 gives the sample that a
SYNC carries.

7 AHB-Lite slave and registers
==============================

7.1 Transfers
-------------

An address phase is sampled at the hclk edge at which ``ahb_sel``,
``ahb_ready`` and ``ahb_trans[1]`` are high, so NONSEQ and SEQ are
transfers, while IDLE and BUSY get a zero-wait OKAY. The outcomes of a
transfer are listed below.

=============================================  ===================================================================
Transfer                                       Outcome
=============================================  ===================================================================
Read, ``ahb_size`` 2                           zero wait states, the hclk-side value at the end of the previous
                                               transfer, so a read after a write returns the written value
Write, ``ahb_size`` 2, no copy in flight       zero wait states, register written at the edge that ends the data
                                               phase, copy started
Write, ``ahb_size`` 2, copy in flight          wait states until the copy ends (section 7.2), then as above
Any size other than 2                          two-cycle ERROR response, ``STATUS.BUS_ERROR`` set (section
                                               7.5), no other register change, no copy
Write to STATUS                                OKAY, copy started as for every write, a clear of
                                               ``OVERFLOWED`` requested when bit 1 is 1 (section 7.3), and
                                               ``BUS_ERROR`` cleared when bit 3 is 1 (section 7.5). No other
                                               register bit changes.
Write to ID, an unused address or a            OKAY, no register change, copy started, since every accepted write
comparator at or above ``ADDR_COMPARATORS``    starts one
(comparators 4 to 15 in ``joigny_te_lite``)
=============================================  ===================================================================

``ahb_addr[1:0]`` is ignored, and register bits without a field read 0 and
ignore writes (project's choice). A read of a comparator register at or
above ``ADDR_COMPARATORS`` returns 0.

7.2 Shadow copy
---------------

Let H0 be the hclk edge that ends the data phase of an accepted write.
``STATUS.COPY_BUSY`` reads 1 from H0 until the copy ends, and reads 0 from
the fourth hclk edge after H0 at the latest, unless another write has ended
since (project's choice of bound). A write whose data phase meets a copy in
flight has at most four wait states (project's choice). A read is never held
by a copy, and a core reset does not lengthen one.

The configuration takes effect at a bundle boundary (specification, section
9.1). Bundles with R more than 8 core_clk cycles before H0 use the old
configuration, and bundles with R after the edge at which ``COPY_BUSY``
reads 0 again use the new one. Each bundle in between uses one of them
whole, and once one bundle uses the new configuration every later bundle
does (project's choice of window). ``SYNC_PERIOD`` takes effect within the
same window, in an order against the bundles that is free. ``ATB_ID`` takes
effect on beats first presented after the copy, and ``IDLE_TIMEOUT`` on the
time-out counted after it.

7.3 Status
----------

``STATUS.ERROR`` and ``STATUS.OVERFLOWED`` reach hclk through a two-stage
``te_sync`` each. A read returns a value that the core side held within the
three hclk cycles before the data phase (project's choice). Seen from the
ports, ``ERROR`` reads 1 from five hclk cycles after R of an error bundle
until five hclk cycles after R of the next restart bundle. An error that a
restart clears within three hclk cycles may never read 1. ``OVERFLOWED``
reads 1 from eight hclk cycles after R of the first bundle that lost bytes,
or after an edge at which an ATB reset starts outside a core reset, until
the next ``core_rst_n`` or an applied clear. An ATB reset starts outside a
core reset at its first atb_clk edge when ``core_rst_n`` is not in effect
there, and at the release edge of ``core_rst_n`` when the ATB reset is
still in effect there, that is when ``atb_rst_n`` is released after
``core_rst_n`` (section 8.4).
``core_rst_n`` clears ``ERROR`` as well as ``OVERFLOWED`` (project's choice).
``ID`` reads ``ADDR_COMPARATORS`` in bits 4:0, 16 in ``joigny_te`` and 4 in
``joigny_te_lite``, and the revision in bits 11:8, 2 from release 2.2 and 1
in releases 1.1 to 2.1 (section 7.5).

A clear is written as 1 to ``STATUS`` bit 1 in a write whose data phase
ends at H0, and travels with the copy of section 7.2 (specification, section
9.2). A bundle is lost when the bench sees it neither delivered nor excused
by a core reset or an AHB reset. A bundle lost whole, dropped in the byte
queue or held back by the overflow wait, counts from its R. A bundle cut by a
full FIFO is seen only where the packer drops its first byte, and counts from
the core_clk edge at which the cut is seen. That edge is at most 22 core_clk
cycles after R, since the packer drops the byte at most 20 cycles after R
(section 3.4) and the drop takes two more core_clk edges to reach the status.
Reads between H0 and the end of the clear's copy, which is the first read
with ``COPY_BUSY`` 0 or the H0 of the next accepted write, return the value
before the clear or 1. The table below holds from there and gives the reads
of ``OVERFLOWED``. Times are counted in core_clk edges, plus one for each
edge held by ``clk_align``. H0 - n is the time n core_clk periods before
H0, and an event at exactly that time may count on either side (project's
choice of windows).

==============================================================  =====================================
Events around the clear                                         ``OVERFLOWED``
==============================================================  =====================================
A bundle with R at or after H0 - 11 is lost whole, a cut by a   1
full FIFO is seen from H0 - 2 to H0, or an ATB reset starts
outside a core reset at or after H0
No bundle with R at or after H0 - 64 is lost, and no ATB reset  0, until a later loss reaches hclk
starts outside a core reset from H0 - 64 on
Otherwise                                                       0 or 1
==============================================================  =====================================

A loss after the end of the copy follows the rule above, and ``OVERFLOWED``
reads 1 from eight hclk cycles after R of the bundle that lost bytes. A cut
seen after H0 can reach hclk only after the copy has ended, and reads 1 from
three hclk cycles after it is seen. A clear never hides the loss of a bundle
lost whole with R at or after H0 - 11, nor a cut by a full FIFO seen at or
after H0 - 2.

7.4 Meeting requests
--------------------

The outcomes where requests meet at the registers are listed below.

=========================================  ===================================================================
Case                                       Outcome
=========================================  ===================================================================
AHB write during a shadow copy             The write waits with ``ahb_readyout`` low until the copy ends,
                                           then completes with OKAY and starts the next copy. The copy in
                                           flight carries the values from before the waiting write.
Second write to one register before the    The second write waits as above. The shadows take the first value
copy                                       and then the second, so no written value is skipped, and the
                                           first is in effect between the two copies.
Read after a write to one register         The read returns the written value at once. The shadows follow
                                           later.
Two halves of one comparator bound         Each half is copied alone, so between the two copies the
                                           comparator uses a bound with one half new. Software, and the
                                           testbench, disables the comparator or trace while it rewrites a
                                           bound, or accepts either filtering in that window.
Write during a core reset                  Completes as outside the reset, because the shadows and the
                                           handshake ignore ``core_rst_n``.
Write to ``CTRL`` during an overflow wait  The restart waits for space as before. If trace is disabled, the
                                           overflow restart stays pending until trace is enabled again.
Clear of ``OVERFLOWED`` and a new          The loss wins in every cycle of the crossing, as section 7.3
overflow                                   lists. A bundle lost whole with R at or after H0 - 11, or cut by
                                           a full FIFO with the cut seen from H0 - 2 to H0, reads 1 from the
                                           end of the clear's copy, and a cut seen after H0 from three hclk
                                           cycles after it is seen.
Clear while trace is being lost            With traced bundles held back (``atb_ready`` held low and the
                                           FIFO full, or during ``atb_rst_n``), ``OVERFLOWED`` reads 1.
                                           With no traced bundle, or trace disabled, the clear is applied
                                           and the overflow restart stays pending.
Clear during a core reset                  No effect beyond the reset, which clears ``OVERFLOWED`` and has
                                           priority. The copy completes.
=========================================  ===================================================================

7.5 Bus error status
--------------------

Release 2.2 adds ``STATUS.BUS_ERROR`` in bit 3 (specification, section
18.1). It is held on hclk, and every word read of ``STATUS`` returns it in
bit 3 with bits 31:4 at 0. Let A be the hclk edge that samples the address
phase of an access of any size other than 2, read or write. The slave
answers with ``ahb_resp`` at 1 in the two cycles after A, with
``ahb_readyout`` low in the first of them and high in the second.
``BUS_ERROR`` is 1 from A + 1, the edge that ends the first cycle. The next
address phase is sampled at A + 2 at the earliest, and a word read of
``STATUS`` sampled there returns bit 3 at 1.

A clear is a word write to ``STATUS`` (byte address 0x004 to 0x007) with
bit 3 at 1. As in section 7.2, H0 is the edge that ends its data phase.
``BUS_ERROR`` is 0 from H0, so a word read of ``STATUS`` sampled at H0
returns bit 3 at 0. The outcomes at the ports are listed below, where a
read means a word read of ``STATUS`` and sampled refers to its address
phase.

=========================================  ====================================================================
Case                                       Bit 3 of the read
=========================================  ====================================================================
ERROR response at A                        1 in every read sampled from A + 2 on, until a clear or
                                           ``ahb_rst_n``
ERROR responses back to back, sampled at   1 in a read sampled at A + 4. Each response sets the bit again.
A and A + 2
Clear sampled at A + 2, right behind an    1 in every read sampled before H0, 0 in a read sampled at H0,
ERROR response at A                        which is A + 3 when no copy is in flight
ERROR response sampled at H0, right        0 from H0 and 1 from H0 + 1, so a read sampled at H0 + 2 returns
behind a clear                             1. The set is never lost to the clear.
Clear, a read sampled at H0, then an       0 in the read at H0, and 1 in a read sampled at H0 + 3
ERROR response sampled at H0 + 1
Clear behind a copy in flight              The write waits with ``ahb_readyout`` low until the copy ends
                                           (section 7.2), and H0 is the edge that ends the first cycle of
                                           its data phase with ``ahb_readyout`` high. The bit reads 1 in
                                           every read sampled before the write and 0 in a read sampled at
                                           H0, so the clear takes effect when the write is accepted.
Word write to ``STATUS`` with bit 3 at 0   unchanged, whatever the other bits and the byte address
Word write with bit 3 at 1 to any other    unchanged. This includes the word addresses that differ from
address                                    ``STATUS`` in one higher bit (0x024, 0x044, 0x084, 0x104, 0x204,
                                           0x404 and 0x804).
Word read of any register, IDLE or BUSY    unchanged
of any size, transfer with ``ahb_sel``
low
``ahb_rst_n``                              0 from the first edge that samples it low. A read sampled at the
                                           first edge after the release edge returns 0. An ERROR response
                                           whose first cycle ends at an edge that samples the reset low sets
                                           nothing, and one sampled at the first edge after the release edge
                                           sets the bit as above.
``core_rst_n`` or ``atb_rst_n``, alone     unchanged in every read during the resets and after them
or together
Shadow copy                                unchanged, with ``COPY_BUSY`` at 1 or 0. A clear starts a copy as
                                           every accepted write does, so a read sampled at H0 returns
                                           ``COPY_BUSY`` at 1 and bit 3 at 0.
=========================================  ====================================================================

``ID`` reads 0x0000_0200 plus ``ADDR_COMPARATORS``, 0x0000_0210 in
``joigny_te`` and 0x0000_0204 in ``joigny_te_lite``, whatever the value of
``BUS_ERROR``. Every other bit of every
register reads as in release 2.1.

8 Resets
========

8.1 Entering and leaving
------------------------

A reset is in effect from the first edge of its clock that samples it low to
the edge that first samples it high, the release edge. Its outputs take
their reset values after the first edge that samples it low, as listed
below.

=============  ==============================================  ==================================
Reset          Outputs during the reset                        First transfer accepted
=============  ==============================================  ==================================
core_rst_n     ``clk_phase`` keeps counting, ATB and AHB       bundle sampled at the first edge
               outputs unaffected                              after the release edge
atb_rst_n      ``atb_valid`` and ``atb_afready`` low,          ready, flush or sync request
               ``atb_id`` and ``atb_data`` undefined           sampled at the first edge after
                                                               the release edge
ahb_rst_n      ``ahb_readyout`` high, ``ahb_resp`` OKAY,       address phase sampled at the
               ``ahb_rdata`` 0                                 first edge after the release edge
=============  ==============================================  ==================================

A transfer sampled at the release edge itself may be accepted or ignored,
and the testbench presents none there (project's choice). Each reset lasts at
least its minimum length (specification, sections 3.1 and 3.2). For
``core_rst_n`` that is the longer of 32 core_clk cycles and 20 ns, which the
table below gives at the period of each level.

==================  ============  ====================
Level               core_clk      ``core_rst_n``
==================  ============  ====================
``joigny_te``       0.5333 ns     38 cycles, 20.27 ns
``joigny_te_lite``  0.625 ns      32 cycles, 20.00 ns
==================  ============  ====================

A ``STATUS`` read whose address phase is in the first hclk cycle after the
release of a reset of that length returns ``OVERFLOWED`` cleared.

8.2 Power-on
------------

The testbench, like the cluster, holds all three resets low from the start
and gives ``clk_align`` once ``core_rst_n`` and ``atb_rst_n`` have been low
for three core_clk cycles. Because atb_clk has no defined phase before that
pulse, the minimum lengths of ``core_rst_n`` and ``atb_rst_n`` are counted
from the pulse edge (project's choice). ``ahb_rst_n`` lasts at least 8 hclk
cycles. After the last release no control output is unknown. These are
``clk_phase``, ``atb_valid``, ``atb_afready``, ``ahb_readyout`` and
``ahb_resp``.

8.3 Each reset alone
--------------------

The specification, section 3.1, gives the effect of each reset alone. Seen
at the ports, a core reset ends the stream as section 4.2 states, while the
words written before it drain to ATB. An ATB reset drops the beat in flight
and every unread word, and an AHB reset returns every register to its reset
value and stops trace at a bundle boundary.

Let H be the hclk edge that first samples ``ahb_rst_n`` low. An hclk
register takes the reset at H and passes it to the core_clk shadows through
a two-stage synchronizer, so the shadows take their reset values at the
third or fourth core_clk edge after H. Bundles with R more than 16
core_clk cycles before H are traced as before, bundles with R after H are
not, and trace stops at one bundle boundary in between (project's choice of
window). ``ATB_ID``, ``IDLE_TIMEOUT`` and ``SYNC_PERIOD`` take their reset
values with the other shadows. ``SYNC_PERIOD`` takes effect within the same
window, in an order against the bundles that is free. ``ATB_ID`` takes
effect on beats first presented from the second atb_clk edge after the
shadows are reset, and
``IDLE_TIMEOUT`` on the time-out counted after that.

8.4 Resets together
-------------------

The outcomes of resets that overlap are listed below.

===========================  =====================================================================================
Resets                       Outcome
===========================  =====================================================================================
core_rst_n and atb_rst_n     Both FIFO pointers are cleared, and the next written byte is byte 0 of word 0. The
                             next emitted bundle carries ALIGN and SYNC, and OVERFLOW as well when ``atb_rst_n``
                             is released after ``core_rst_n``, that is when the atb_clk edge that first samples
                             ``atb_rst_n`` high comes after the release edge of ``core_rst_n``. When the two
                             releases fall within four core_clk cycles, either outcome is accepted (project's
                             choice).
core_rst_n and ahb_rst_n     Each acts as alone. Trace is disabled until software enables it again.
atb_rst_n and ahb_rst_n      Each acts as alone. The overflow restart stays pending until trace is enabled.
All three                    As core_rst_n and atb_rst_n together, with trace disabled.
===========================  =====================================================================================

Every ``atb_rst_n`` released after ``core_rst_n`` makes an overflow
restart, whether or not a byte was dropped, because unread words may have
been discarded and the ATB side has lost its place in the stream (project's
choice). It starts outside the core reset at the release edge of
``core_rst_n``, so it also sets ``STATUS.OVERFLOWED`` once (section 7.3).

8.5 A reset during a transfer between clocks
--------------------------------------------

A reset can start in any cycle of a transfer from one clock to another. The
outcomes are listed below, and each holds at every core_clk edge of the
transfer, at all four phases.

=============================================  ===========  ================================================================
Transfer                                       Reset        Outcome
=============================================  ===========  ================================================================
Transfer register halves to the packer         core_rst_n   bytes not yet written are discarded, no byte is written twice,
(core_clk to enc_clk)                                       and the stream shows the prefix, ALIGN, PAD, then ALIGN and
                                                            SYNC (section 4.5)
                                               atb_rst_n    the packer writes nothing in the reset and drops every byte
                                                            after it until the RESTART slot of the overflow restart
Word write and its count to the read side      core_rst_n   a complete word drains, a partial word is closed with ALIGN
(enc_clk to atb_clk)                                        and PAD and drains, or stays open when fewer than 13 bytes
                                                            are free (section 4.5)
                                               atb_rst_n    the word is discarded with the FIFO and is never sent
SRAM read and the beat, ``atb_valid`` high     atb_rst_n    ``atb_valid`` low after the first edge in reset, the beat is
and ``atb_ready`` low (atb_clk)                             never completed and is not sent again
                                               core_rst_n   no effect
Flush request and close (atb_clk to enc_clk    atb_rst_n    flush abandoned, ``atb_afready`` low, and the partial word
and back)                                                   abandoned, since the write pointer moves on to the next word
                                                            and the read pointer follows it
                                               core_rst_n   the reset closes the word once, and the flush completes
                                                            (section 5.5)
Sync request and timestamp (atb_clk to         core_rst_n   a request in the transfer, or sampled while the reset is in
core_clk)                                                   effect, is answered by the SYNC after the core reset at the
                                                            latest, and a later sample follows section 4.3 (section 5.4)
                                               atb_rst_n    the request stands and is answered by the SYNC of the
                                                            overflow restart after the reset, or earlier (section 5.4)
Free space and drop state (enc_clk to          core_rst_n   the SYNC after the release is written if it fits, otherwise
core_clk)                                                   an overflow restart follows. The drop that a reset starts
                                                            for lack of room for ALIGN raises no overflow.
Copy request and acknowledge (hclk to          ahb_rst_n    the shadows end at the reset values whether or not the copy
core_clk and back)                                          happened, ``COPY_BUSY`` reads 0 after the release, and no
                                                            copy is pending
                                               core_rst_n   the copy completes as outside the reset
Clear of ``OVERFLOWED`` with its copy (hclk    ahb_rst_n    a write completed before the reset is decided as outside
to core_clk and back)                                       it, a write abandoned by the reset requests no clear, and
                                                            ``COPY_BUSY`` reads 0 after the release
                                               core_rst_n   ``OVERFLOWED`` reads 0 after the reset, whether or not the
                                                            clear was applied
                                               core_rst_n   ``OVERFLOWED`` reads 0 after the resets, unless an
                                               and          ``atb_rst_n`` ends after ``core_rst_n`` (section 8.4)
                                               ahb_rst_n
AHB transfer, address phase, data phase or     ahb_rst_n    abandoned, no register written, ``ahb_readyout`` high in the
wait state                                                  reset
Hold of the phase counter                      any          the hold completes, since no reset touches the counter, unless
                                                            a new pulse in reset meets it (section 2.3)
=============================================  ===========  ================================================================

9 Resources inside the block
============================

Some requests meet on resources that the ports do not show. Their outcomes
are fixed so that the port behaviour above holds, and they are listed below.

=========================================  ===================================================================
Case                                       Outcome
=========================================  ===================================================================
SRAM row written and read at one edge      Never happens. The read side reads only complete words, one
                                           enc_clk cycle or more after their last write (specification,
                                           section 7.2). The write side counts free space from an enc_clk
                                           copy of the read pointer, which the read edge advances, so a row
                                           is written again at the third enc_clk edge after the edge that
                                           read it at the earliest. The SRAM model of the testbench counts
                                           every edge that writes and reads one row of one macro, and a run
                                           with any such edge fails (project's choice).
Partial word closed while bytes arrive     A close on request is made only when no byte is in flight
                                           (specification, section 7.4), so the word ends at a bundle
                                           boundary and PAD lies where a header is expected. Bytes that enter
                                           later start at the next word. Bytes that arrive before the close
                                           complete the word, and the close is not made.
Partial word closed by a core reset while  The close is made at the first enc_clk edge of the packer in
bytes arrive                               reset whatever is in flight. Bytes at the packer at that edge and
                                           later are discarded, and ALIGN follows the last byte written
                                           (section 4.5).
Transfer register half during a hold       Written once per enc_clk capture, since the queue releases
                                           nothing at a held edge (section 2.2).
Byte queue, SYNC and its bundle            Section 4.3.
Three-word write and a read of another     Free. The banks and rows differ. The three words fall in three
bank at one edge                           banks, since ``FIFO_BANKS`` (``FIFO_WORDS`` / 128) is 8 in
                                           ``joigny_te`` and 4 in ``joigny_te_lite``.
=========================================  ===================================================================

10 Test
=======

The test ports act in the modes of the specification, section 2.3, as
listed below.

=========  =====================================================================================
Mode       Behaviour
=========  =====================================================================================
func       ``scan_in`` is ignored, and ``scan_out`` has no defined value.
shift      Every core_clk edge moves chains 0 to 6 by one flip-flop, and every hclk edge moves
           chain 7. ``scan_out[k]`` shows the last flip-flop of chain k after each edge.
capture    One edge with ``scan_en`` low loads every scan flip-flop from its functional input. A
           flip-flop behind a register clock gate (block specification, section 16.1) loads only
           when the gate's enable is 1.
=========  =====================================================================================

``scan_mode`` and ``scan_en`` change between edges, as inputs with the 2.0 ns
budget. Scan insertion sets the chain lengths. After test the functional
state is undefined, and the power-on sequence of section 8.2 is needed before
func use (project's choice).

11 Rules settled by the project
===============================

The rules that the project settled where the specification leaves the
outcome open are listed below, with the section that states each.

====  ==========================================================================  =======
No.   Rule                                                                        Section
====  ==========================================================================  =======
1     Pulse edge advances, hold on the next c edges                               2.2
2     In reset means ``atb_rst_n`` low at the three edges before the pulse        2.3
3     A restart in an erroneous bundle does not clear the error                   3.3
4     A restart bundle with no valid lane clears the error and makes the next     3.3
      bundle a restart bundle
5     Latency bound grows by the held edges                                       3.4
6     Decoder drops packets that hold ALIGN bytes, with 13 bytes of look-ahead    4.1
7     Bundles up to 20 cycles before a core reset can be cut or lost              4.2
8     When a due SYNC may wait                                                    4.3
9     A mandatory SYNC that does not fit makes an overflow                        4.3
10    Window of the SYNC that answers a request                                   4.3
11    Timestamp window R - 1 to R + 8                                             4.4
12    ``atb_id`` changes only between beats                                       5.1
13    ``atb_afvalid`` still high after ``atb_afready`` starts a new flush         5.2
14    Bytes covered by a flush, the ``atb_afready`` delay and the beat of a       5.2
      close after it
15    Idle time-out window N - 2 to N + 8                                         5.3
16    Merging of sync requests                                                    5.4
17    ``ts_value`` sampled in every reset state                                   6
18    ``ahb_addr[1:0]`` ignored, bits without a field read 0                      7.1
19    ``COPY_BUSY`` within four hclk edges, at most four wait states              7.2
20    Window in which a new configuration takes effect                            7.2
21    STATUS bits at most three hclk cycles old, ``core_rst_n`` clears            7.3
      ``ERROR``
22    Transfer at the release edge may be accepted or ignored                     8.1
23    Power-on lengths counted from the first pulse                               8.2
24    Window in which an AHB reset stops trace                                    8.3
25    Overflow restart after every ``atb_rst_n`` that ends after                  8.4
      ``core_rst_n``
26    Check that no SRAM row is written and read at one edge                      9
27    Power-on sequence after test                                                10
====  ==========================================================================  =======

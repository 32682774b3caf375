.. ==========================================================================
.. specification.rst : Joigny-TE block specification
.. ==========================================================================

=============================
Joigny-TE block specification
=============================

1 Design
========

Joigny-TE is the instruction trace encoder of one core of the server SoC.
Every ``core_clk`` cycle it takes a retire bundle of up to eight lanes from
the core, rebuilds the address of every lane, filters the lanes by address
range and exception level, and turns the traced lanes into a stream of trace
packets. The stream is packed into 16-byte words, buffered in a FIFO of
SRAM macros, and drained by an AMBA ATB master to the cluster's trace
funnel. A 32-bit AHB-Lite slave on the fabric clock holds the
configuration.

The encoder never stalls the core. When the stream cannot be kept, trace is
dropped and the stream restarts with an overflow packet and a full
synchronization.

The block is hardened as two levels from one RTL. ``joigny_te`` has 16
address comparators and a 16 KiB FIFO in sixteen macros. ``joigny_te_lite``,
added in release 4.0, has four comparators and an 8 KiB FIFO in eight macros
(section 20). The number of comparators is set by ``ADDR_COMPARATORS`` in
``te_pkg`` (4 to 16) and the FIFO depth by ``FIFO_WORDS``. Figures in this
specification are those of ``joigny_te`` unless a section names the other
level.

1.1 Throughput and latency
--------------------------

The figures that the block must meet are listed below.

=========================================  ===========  =================
Figure                                     Value        Condition
=========================================  ===========  =================
Retired instructions accepted              8 a cycle    every core_clk cycle
ATB drain                                  16 bytes     every atb_clk cycle with ``atb_ready`` high
Retire pins to SRAM write of every byte    20 cycles    core_clk cycles, at most, no overflow
=========================================  ===========  =================

2 Clocks and modes
==================

2.1 Clocks
----------

The three clocks of the synchronous family are made from ``core_clk`` by a
two-bit phase counter ``phase``. ``hclk`` is asynchronous to all of them.

==========  ==================================  =========  ==========
Clock       Source                              func       shift
==========  ==================================  =========  ==========
core_clk    port ``core_clk``                   0.5333 ns  5.0 ns
enc_clk     ``core_clk`` divided by 2           1.0667 ns  core_clk
atb_clk     ``core_clk`` divided by 4           2.1333 ns  core_clk
hclk        port ``hclk``                       5.0 ns     5.0 ns
==========  ==================================  =========  ==========

The func periods are those of release 3.0, the 1.875 GHz grade (section
19). Release 2.2, the 1.6 GHz grade, runs the same RTL function at 0.625,
1.25 and 2.5 ns. The constraints write the core_clk period as 533.3 ps
(1/1.875 GHz rounded down) and the setup uncertainty as 16, 32 and 64 ps
(3% of each period rounded up). ``joigny_te_lite`` runs at 0.625, 1.25 and
2.5 ns with 19, 38 and 75 ps (section 20.3).

``phase`` advances by one on every ``core_clk`` rising edge. enc_clk rises
on the edges that load phase 0 or 2, and atb_clk rises on the edges that load
phase 0. Every atb_clk rising edge is therefore an enc_clk and a core_clk
rising edge. ``clk_phase[1:0]`` is a registered copy of ``phase`` and reads
the value loaded at the last core_clk edge, so a core_clk edge after which
``clk_phase`` reads 0 is a rising edge of all three, except at an at-once
load as stated below.

Each divided clock is ``core_clk`` through a clock gate wrapper
(``te_clock_gate``) in ``te_clkgen``. The gate's enable is a core_clk register
that is 1 in the cycle before each edge on which its clock rises. A divided
clock is therefore high for the first half of the core_clk cycle after its
rising edge, about 267 ps, and low for the rest of its period. Its rising edge
is the core_clk edge itself, delayed only by the gate, and no divided clock
is the output of a flip-flop.

A held edge (section 2.2) never opens a gate. An at-once load of phase 0
during both resets is decided at the edge that samples the pulse, too late
for the enables: that edge rises enc_clk only if the counter would have
advanced to phase 0 or 2 without the pulse, and atb_clk only if it would
have advanced to phase 0. Either way the divided cycle around the pulse is
lengthened, never shortened.

While ``scan_mode`` is 1 both gates are open, so enc_clk and atb_clk are
core_clk through the same cells and with the same delay as in func.

2.2 Phase alignment
-------------------

``clk_align`` is sampled on every core_clk edge. A 1 sampled at an edge
states that this edge must load phase 0.

* While ``core_rst_n`` and ``atb_rst_n`` are both low, the edge loads phase 0
  at once.
* At any other time, let c be the value that the edge would load without the
  pulse. If c is 0 nothing changes. Otherwise the counter holds its value for
  c more edges (one to three) and then counts on, which places phase 0 on the
  edge that the pulse named plus a multiple of four. A hold lengthens one
  enc_clk and one atb_clk cycle and never shortens one.
* A second pulse during a hold is ignored.

While the counter holds, the byte queue releases no bytes (section 6.5), so
each half of the transfer register is written once per enc_clk capture.

The phase is undefined until the first pulse. The cluster clock controller
gives one during the power-on reset.

2.3 Modes
---------

The block has the three modes below.

==========  ==============  ============  ==========================================
Mode        ``scan_mode``   ``scan_en``   Clocking
==========  ==============  ============  ==========================================
func        0               0             core_clk 1.875 GHz, dividers active
shift       1               1             family on core_clk at 200 MHz, hclk 200 MHz
capture     1               0             as shift, one capture edge (test only)
==========  ==============  ============  ==========================================

Setup uncertainty is 3% of each period and hold uncertainty 8 ps.

3 Resets
========

Each reset is synchronous to the clock of its interface and active low. The
logic behind a port leaves reset on the edge at which the port's reset is
first sampled high, and the port accepts a transfer in the next cycle. The
dividers run through every reset.

3.1 Effect of each reset alone
------------------------------

The table below gives what each reset does when it is asserted alone, and its
minimum length.

=============  ==========  ========================  ============================================
Reset          Domain      Minimum length            Effect
=============  ==========  ========================  ============================================
core_rst_n     core_clk    32 core_clk cycles and    Clears the encoder pipeline, the byte queue,
                           20 ns (section 3.2)       the transfer register and the packer. The
                                                     FIFO write pointer keeps its value. ALIGN is
                                                     written after the last byte and its word is
                                                     closed with PAD bytes (section 7.4), so every
                                                     word already written still drains.
                                                     The address is unknown until ``rt_restart``.
                                                     The configuration shadows keep their values.
                                                     After release the stream starts with
                                                     ALIGN and SYNC.
atb_rst_n      atb_clk     8 atb_clk cycles          Clears the ATB master. ``atb_valid`` and
                                                     ``atb_afready`` are low. The read pointer
                                                     follows the write pointer, so the FIFO is
                                                     empty at release. The write side drops trace
                                                     during the reset and restarts with OVERFLOW
                                                     and SYNC after it.
ahb_rst_n      hclk        8 hclk cycles             Returns the registers to their reset values,
                                                     which disables trace. An hclk register takes
                                                     the reset with the registers and passes it
                                                     through a synchronizer into core_clk, where
                                                     the shadows take their reset values (section
                                                     3.2). ``ahb_readyout`` is high and no
                                                     transfer is accepted. The encoder stops at a
                                                     bundle boundary. A clear of
                                                     ``STATUS.OVERFLOWED`` already written is
                                                     decided before the reset acts (section
                                                     9.2).
=============  ==========  ========================  ============================================

``core_rst_n`` and ``atb_rst_n`` low together clear both FIFO pointers.
No port accepts a transfer while the logic behind it is in reset.

3.2 Minimum reset lengths
-------------------------

Each minimum length in section 3.1 covers every clock, pipeline stage and
handshake that its reset must clear, with the spare cycles shown. The terms
below are counted in the clock of the reset. A phase hold from ``clk_align``
can fall inside a reset, and it is counted once where it lengthens the path.

``core_rst_n`` clears the core_clk pipeline and the enc_clk packer, and the
STATUS bits that it clears are read on hclk. The terms are listed below.

=================================================================  ============
Term                                                               core_clk
=================================================================  ============
Reset carried down C1 to C10 with the data                         10
Byte queue and transfer register cleared                           1
Packer samples the reset at its next enc_clk edge                  2
One phase hold during the reset                                    3
Packer E1 and E2 cleared, ALIGN written and its word closed        4
Closed word counted on the read side, free space on the core side  2
Pipeline total                                                     22
Pipeline minimum with its spare cycles                             32
=================================================================  ============

The cleared ``STATUS.OVERFLOWED`` must also have crossed into hclk before the
first read after the release. It crosses through a two-stage ``te_sync``,
which needs two hclk cycles and one more for the unknown phase between the
clocks, and one further cycle covers the data phase of a read. Four hclk
cycles are 20 ns. The minimum length of ``core_rst_n`` is therefore the
longer of 32 core_clk cycles and 20 ns, so that a read after the release
never returns a value from before the reset. The table below gives it at the
core_clk period of each level.

==================  ==========  ===============  ===============  ===================
Level               core_clk    32 cycles        20 ns            Minimum length
==================  ==========  ===============  ===============  ===================
``joigny_te``       0.5333 ns   17.07 ns         37.5 cycles      38 cycles, 20.27 ns
``joigny_te_lite``  0.625 ns    20.00 ns         32 cycles        32 cycles, 20.00 ns
==================  ==========  ===============  ===============  ===================

At 0.625 ns the hclk term and the pipeline give the same length, with 10
pipeline cycles to spare. At release 3.0's 0.5333 ns the hclk term sets the
length. ``STATUS.OVERFLOWED`` is cleared by the reset carried to C7, seven
core_clk cycles (4.4 ns at 0.625 ns) after the reset starts, and the
unknown-phase cycle of the hclk term absorbs that delay (4.4 + 5 + 5 + 5 ns
is below the 20 ns). Release 3.0 gave 32 cycles at both periods, which is
17.1 ns at 0.5333 ns.

The minimum stays as derived, and the table below gives the shortest length
that the directed bench of the reset minimum passed at every core_clk offset
within an hclk period, 20 rounds of each, with ``STATUS`` read in the first
hclk cycle after the release. About 11 ns of the hclk term is margin in
simulation, because the read's data phase falls after the release and the
unknown phase between the clocks costs less than a whole cycle. A copy of
the design whose cleared bit passes one more hclk stage needs about one
hclk period more and still passes at the minimum.

==================  ===================  ======================  ======================
Level               Minimum              Shortest passing        With one more stage
==================  ===================  ======================  ======================
``joigny_te``       38 cycles, 20.27 ns  17 cycles, 9.06 ns      26 cycles, 13.86 ns
``joigny_te_lite``  32 cycles, 20.00 ns  15 cycles, 9.38 ns      23 cycles, 14.38 ns
==================  ===================  ======================  ======================

``atb_rst_n`` clears the ATB master and the read side, and the write side
must see it long enough to drop what is in flight and to note the overflow
restart. The terms are listed below.

=================================================================  ============
Term                                                               atb_clk
=================================================================  ============
ATB master, output buffer, flush state and sync request register   1
SRAM read issued before the reset, discarded from the buffer       1
Write side sees the reset, E1 and E2 written or dropped            2
Read pointer takes the write pointer of the last write             1
Overflow restart noted on the core side                            1
Total                                                              6
Minimum length                                                     8
=================================================================  ============

The write side learns of the reset through an enc_clk register and then
needs two enc_clk cycles for the bytes already in E1 and E2, three enc_clk
cycles in all, which round up to two atb_clk cycles. The read side sees each
write one enc_clk cycle late (section 7.2), so the read pointer follows the
write pointer one atb_clk cycle after the last write. Eight cycles leave two
to spare. Because a hold only lengthens an atb_clk cycle, these counts hold
through an alignment.

``ahb_rst_n`` clears the slave, the registers and both ends of the shadow
handshake. The terms are listed below.

=================================================================  ============
Term                                                               hclk
=================================================================  ============
Slave, registers, hclk end of the handshake, ``ahb_reset_q``       1
Reset through ``te_sync`` into core_clk, core end and shadows      1
Acknowledge synchronizer refilled from the cleared core end        3
Total                                                              5
Minimum length                                                     8
=================================================================  ============

Let H be the hclk edge that first samples ``ahb_rst_n`` low. The slave and
the registers take the reset at H, and so does ``ahb_reset_q`` in
``te_rstgen``, an hclk flip-flop without reset that feeds the two-stage
``te_sync`` into core_clk. The core end of the handshake and the shadows
take their reset values at the third core_clk edge after H, or at the
fourth when the first synchronizer stage misses the first edge. That is 2
to 4 core_clk cycles after H (1.07 to 2.13 ns at 0.5333 ns, 1.25 to 2.5 ns
at 0.625 ns), within the first hclk cycle of the reset. A bundle sampled at
the retire pins two or more core_clk cycles before H is traced, a bundle
sampled less than one cycle before H or later is not, and the bundle
between may go either way. Because the core side takes the reset only after
H, a write completed at an earlier hclk edge is copied first, and a clear
that it carries is applied (section 9.2). The release takes the same path,
so the core side leaves reset at the third or fourth core_clk edge after the
release edge, long before a write accepted after the release can complete.

An acknowledge toggle can be in flight when the reset starts, so the
two-stage acknowledge synchronizer on hclk must then sample the cleared core
end for two cycles plus one for the unknown phase before the slave may leave
reset. Eight cycles leave three to spare.
The hclk copies of ``STATUS.ERROR`` and ``STATUS.OVERFLOWED`` are refilled in
the same three cycles.

4 Ports
=======

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs carry 4 fF. Budgets
count from the mean clock arrival at the port registers. The interfaces are
listed below with their clocks, budgets and edges.

==============  =================================================  ========  =================  =================
Interface       Ports                                              Clock     Budget             Edge
==============  =================================================  ========  =================  =================
Retire bundle   ``rt_*``                                           core_clk  input 280 ps       south
Clock control   ``core_clk``, ``clk_align``, ``core_rst_n``        core_clk  input 280 ps       south
Divider phase   ``clk_phase[1:0]``                                 core_clk  output 280 ps      notch, west side
ATB master      ``atb_*``                                          atb_clk   1.0 ns in and out  notch, west side
Timestamp       ``ts_value[63:0]``                                 atb_clk   input 1.0 ns       notch, south side
AHB-Lite slave  ``hclk``, ``ahb_*``                                hclk      2.5 ns in and out  west
Scan chains     ``scan_in``, ``scan_out``                          chain     2.0 ns in and out  west, south end
Test controls   ``scan_mode``, ``scan_en``                         core_clk  input 2.0 ns       west, south end
==============  =================================================  ========  =================  =================

The test ports are timed only in the test modes, ``scan_in[k]`` and
``scan_out[k]`` in shift and capture against the tree of chain k, and
``scan_mode`` and ``scan_en`` in capture (section 12.2). The edges are those
of the L-shaped outline of ``joigny_te``. ``joigny_te_lite`` has the same
ports on three edges of a rectangle (section 20.7).

4.1 Port list
-------------

Both levels have the same ports. Every port is listed below.

==================  =====  =====  =========================================================
Port                Dir    Width  Function
==================  =====  =====  =========================================================
core_clk            in     1      Core clock, 1.875 GHz (1.6 GHz in ``joigny_te_lite``)
core_rst_n          in     1      Core-side reset, active low, synchronous to core_clk
clk_align           in     1      Divider alignment pulse (section 2.2)
clk_phase           out    2      Divider phase (section 2.1)
rt_valid            in     8      Lane valid, a prefix from lane 0
rt_size             in     8      Lane encoding size: 0 for 16 bits, 1 for 32 bits
rt_class            in     16     Lane branch class, two bits a lane: 0 none, 1 direct,
                                  2 indirect, 3 return
rt_taken            in     8      Lane branch taken
rt_excode           in     48     Lane exception code, six bits a lane, 0 for none
rt_restart          in     1      ``rt_target0`` is the address of lane 0
rt_target0          in     64     First target of the bundle
rt_target1          in     64     Second target of the bundle
rt_vmid             in     16     Virtual machine ID
rt_asid             in     16     Address space ID
rt_el               in     2      Exception level
rt_ss               in     2      Security state
rt_isa              in     1      Instruction set: 0 for the 64-bit ISA, 1 for the 32-bit
                                  ISA with 16- and 32-bit encodings
ts_value            in     64     Timestamp from the debug block, on atb_clk
atb_rst_n           in     1      ATB reset, active low, synchronous to atb_clk
atb_valid           out    1      ATVALID
atb_ready           in     1      ATREADY
atb_data            out    128    ATDATA, stream byte k of the word on bits 8k+7:8k
atb_bytes           out    4      ATBYTES, always 15 (16 valid bytes)
atb_id              out    7      ATID, from the ``ATB_ID`` register
atb_afvalid         in     1      AFVALID, flush request
atb_afready         out    1      AFREADY, flush complete
atb_syncreq         in     1      SYNCREQ, one-cycle synchronization request
hclk                in     1      Fabric clock, 200 MHz, asynchronous
ahb_rst_n           in     1      AHB reset, active low, synchronous to hclk
ahb_sel             in     1      HSEL
ahb_addr            in     12     HADDR[11:0]
ahb_trans           in     2      HTRANS
ahb_write           in     1      HWRITE
ahb_size            in     3      HSIZE
ahb_wdata           in     32     HWDATA
ahb_ready           in     1      HREADY of the bus
ahb_rdata           out    32     HRDATA
ahb_readyout        out    1      HREADYOUT
ahb_resp            out    1      HRESP: 0 OKAY, 1 ERROR
scan_mode           in     1      Test mode, opens the clock gates of the divided clocks
scan_en             in     1      Scan shift enable
scan_in             in     8      Scan chain inputs: 0 to 6 synchronous family, 7 hclk
scan_out            out    8      Scan chain outputs
==================  =====  =====  =========================================================

5 Retire bundle
===============

5.1 Lanes
---------

A lane i is valid when ``rt_valid[i]`` is 1. Valid lanes form a prefix from
lane 0; a lane after the first invalid one is ignored. The instruction of a
lane is 4 bytes long when ``rt_size[i]`` is 1 and 2 bytes long otherwise.
When ``rt_isa`` is 0 every lane is 4 bytes long and ``rt_size`` is ignored.

A valid lane is a *discontinuity* when its exception code is non-zero, or when
its class is not 0 and ``rt_taken[i]`` is 1. A lane with a non-zero exception
code is an *exception lane*. The exception lane is executed as far as trace
is concerned: it is reported at its own address, and the next address is its
vector.

The *live* lanes are the valid lanes up to and including the oldest exception
lane. Valid lanes behind it are killed and never traced.

5.2 Targets and addresses
-------------------------

The k-th discontinuity among the live lanes (k = 0, 1) takes ``rt_target<k>``
as its target. In a bundle with ``rt_restart`` set, lane 0 is at
``rt_target0`` and the first discontinuity takes ``rt_target1``.

The address of lane 0 of a bundle is the address that follows the last live
lane of the previous bundle with a live lane: its target if it is a
discontinuity, else its address plus its size. The address of lane i+1 is
the target of lane i if lane i is a discontinuity, else the address of lane i
plus its size. Addresses wrap at 2^64.

A bundle with ``rt_restart`` set and no valid lane sets the address of lane 0
of the next bundle to ``rt_target0`` and clears ``STATUS.ERROR``. The next
bundle with a live lane is then sent with TRACE_ON (or SYNC).

5.3 Protocol errors
-------------------

A bundle with more live discontinuities than it has targets (three, or two in
a restart bundle) is a protocol error. The encoder then sets ``STATUS.ERROR``,
traces nothing of that bundle and holds the address unknown. While the
address is unknown no bundle is traced. The next bundle with ``rt_restart``
set clears ``STATUS.ERROR`` and makes the address known again, unless that
bundle is itself a protocol error. The address is also unknown after
``core_rst_n``, which clears ``STATUS.ERROR``.

5.4 Context
-----------

The context of a bundle is ``rt_vmid``, ``rt_asid``, ``rt_el``, ``rt_ss`` and
``rt_isa`` (37 bits). It holds for every live lane of the bundle; the core
ends a bundle after an instruction that changes it.

6 Encoder
=========

6.1 Filter
----------

Comparator n (n below ``ADDR_COMPARATORS``) holds a low bound ``LOW``, a high
bound ``HIGH``, an enable and an exclude bit. Lane i *hits* comparator n when
the comparator is enabled and LOW <= address <= HIGH, unsigned and inclusive
at both ends.

A live lane is *traced* when all of these hold:

* ``CTRL.TRACE_EN`` is 1 and the address is known,
* bit ``rt_el`` of ``EL_FILTER`` is 1,
* no enabled comparator is an include range, or the lane hits an enabled
  include range,
* the lane hits no enabled exclude range.

6.2 Packets of a bundle
-----------------------

A bundle is *emitted* when at least one of its live lanes is traced. The
stream stays *continuous* while every bundle with a live lane is emitted.
A bundle with no valid lane changes nothing.

For each emitted bundle the encoder sends, in this order, the packets below.
Packets of one bundle are never split by packets of another.

==========  ===========================================================================
Slot        Sent when
==========  ===========================================================================
RESTART     an overflow restart or a synchronization is due (section 6.4), as
            ALIGN, then OVERFLOW for an overflow restart, then SYNC
CONTEXT     the bundle's context differs from the last context sent in a CONTEXT or
            SYNC packet, and no SYNC is sent with this bundle
TRACE_ON    the stream is not continuous since the last packet sent (first bundle
            after an unemitted bundle with live lanes, a restart bundle, or a first
            bundle after the address became known), and no SYNC is sent with it
BLOCK       always
TARGET0     the bundle has at least one live discontinuity
TARGET1     the bundle has two live discontinuities
EXCEPTION   the last live lane is an exception lane
==========  ===========================================================================

6.3 Packet formats
------------------

Multi-byte fields are little-endian. The header byte names the packet. The
packets are listed below.

================  ============  ======  ======================================================
Packet            Header        Bytes   Payload
================  ============  ======  ======================================================
ALIGN             0x00 x 12,    13      none
                  then 0x80
OVERFLOW          0x02          1       none
SYNC              0x03          22      address (8), context (5), timestamp (8)
CONTEXT           0x04          6       context (5)
EXCEPTION         0x05          2       exception code of the last live lane (bits 5:0)
BLOCK             0x10 to 0x1F  3 or 4  see below
TARGET            0x20 + n-1    1 + n   low n bytes of the target, n = 1 to 8
TRACE_ON          0x28 + n-1    1 + n   low n bytes of the address of lane 0, n = 1 to 8
PAD               0xFF          1       none
================  ============  ======  ======================================================

Context field (5 bytes): VMID in bytes 0 and 1, ASID in bytes 2 and 3, and
byte 4 holds EL in bits 1:0, SS in bits 3:2, ISA in bit 4 and a constant 1 in
bit 5 (bits 7:6 are 0). The constant bit keeps byte 4 from ever reading 0x00
or 0x80.

BLOCK: header ``0x10 | ISA << 3 | (live lanes - 1)``. Byte 1 is the traced
mask (bit i for lane i). Byte 2 is the discontinuity mask of the live lanes.
When ISA is 1, byte 3 is the size mask of the live lanes (``rt_size``). Bits
for lanes that are not live are 0.

TARGET and TRACE_ON carry an address compressed against the *reference
address*: n is the least number of low bytes such that every higher byte of
the address equals that of the reference, and at least 1. The decoder takes
the higher bytes from its own reference. After every SYNC, TARGET and
TRACE_ON packet the reference is the full address that it carried. Within
one bundle, TRACE_ON is compressed first, then TARGET0, then TARGET1, each
against the reference left by the one before. After ALIGN the reference is
unknown until the next SYNC.

The ALIGN sequence never occurs inside packet data. Every header other than
ALIGN's is non-zero and never 0x80, and every payload run of zero bytes is at
most eight bytes long, except the address and the first four context bytes of
SYNC, which are followed by context byte 4 (never 0x80). A decoder recognizes
twelve 0x00 bytes followed by 0x80 in any state, drops every packet that the
ALIGN overlaps, and parses on from the byte after 0x80. PAD is ignored
wherever a header is expected. A decoder that starts, or starts again after
``atb_rst_n``, ignores every byte before the first ALIGN.

6.4 Synchronization
-------------------

A synchronization is *due* in any of these cases, and stays due until a SYNC
is sent:

* the first bundle emitted after ``core_rst_n``, after ``CTRL.TRACE_EN`` goes
  from 0 to 1, or after the address becomes known again,
* the byte count since the last SYNC reached ``SYNC_PERIOD`` (0 disables the
  periodic sync); the count is that of the previous cycle, so the SYNC is
  placed ahead of the next emitted bundle and that bundle's addresses are
  compressed against the SYNC address (DR-2),
* ``atb_syncreq`` was sampled high,
* an overflow restart (section 8).

A SYNC of the first or the last case is forced. It is chosen for its bundle
in C8 and never waits, while a periodic or requested SYNC is chosen in C9
(section 10). A request that becomes due after the bundle with a forced SYNC
has left C8 is not met by that SYNC. It stays due, and a second SYNC is sent
with a later emitted bundle.

The SYNC packet carries the address of lane 0 of its bundle, the bundle's
context, and the timestamp. The timestamp is the value of ``ts_value``
sampled on the last atb_clk edge at least 2 core_clk cycles before the bundle
left C8, which is at most 8 cycles before unless a new pulse follows a hold
(section 2.2). A SYNC resets the byte count to the size of the RESTART slot.

6.5 Byte queue and transfer
---------------------------

The packets of a bundle are steered into a byte queue of 80 bytes on core_clk.
A bundle enters whole or not at all. Every core_clk cycle in which the phase
counter advances, the queue releases up to 16 bytes into the half of the
32-byte transfer register that ``phase[0]`` selects, and enc_clk captures
the whole register.

A due periodic or requested sync that does not fit with its bundle waits, and
the bundle is sent without it if the bundle alone fits. A bundle that does
not fit is dropped, and the stream restarts as after an overflow (section 8).

7 Trace FIFO and ATB
====================

7.1 Organization
----------------

The FIFO holds ``FIFO_WORDS`` words of 16 bytes in ``fakeregfile_128x64``
macros behind the ``te_fifo_ram`` wrapper. Two macros form one 128-bit bank
(bytes 0 to 7 in the first, 8 to 15 in the second), and each macro has 128
rows, so there are ``FIFO_WORDS`` / 128 banks. Word w lies in bank w mod
``FIFO_BANKS``, row w / ``FIFO_BANKS``. The write pointer counts bytes in
log2(``FIFO_WORDS``) + 5 bits: 4 byte bits, the word bits and a wrap bit.
In ``joigny_te`` the FIFO holds 1,024 words in sixteen macros, word w lies in
bank w mod 8, row w / 8, and the pointer has 15 bits. The values of
``joigny_te_lite`` are given in section 20.2.

7.2 Write side
--------------

Each enc_clk cycle the packer rotates the new bytes to the byte pointer and
writes them with byte masks into at most three consecutive words. A partial
word is written in place and completed by later writes. A word is complete
when its last byte is written. The read side sees the count of complete
words one enc_clk cycle after the write.

7.3 Read side
-------------

The read side reads one complete word per atb_clk cycle into a two-entry
output buffer of the ATB master, which sends a beat every cycle while
``atb_ready`` is high. ``atb_bytes`` is always 15.

7.4 Closing a partial word
--------------------------

A partial word is closed by filling its unwritten bytes with PAD (0xFF), which
makes it complete. The write side closes a partial word in these cases:

* the read side asks for it after a flush request or an idle time-out, and no
  byte is in flight between the queue and the SRAM,
* ``core_rst_n`` is asserted. At its first enc_clk edge in reset the write
  side writes ALIGN right after the last byte written and then fills the rest
  of the word in which ALIGN ends with PAD, so that a packet cut by the reset
  is dropped by the decoder. ALIGN is written on a word boundary too, and from
  byte 4 of a word on it runs into the next word. If fewer than 13 bytes are
  free it writes nothing and drops bytes until the RESTART mark of the
  first restart after the release, whose ALIGN then follows the cut packet. With ``atb_rst_n`` also low it writes
  nothing.

The read side asks for a close when the FIFO holds no complete word and a
partial word exists, and either a flush is in progress (section 7.5) or the
FIFO has been so for ``IDLE_TIMEOUT`` atb_clk cycles (0 disables the
time-out).

7.5 Flush
---------

On ``atb_afvalid`` the master notes the write byte pointer. It raises
``atb_afready`` for one cycle once every byte before that pointer has been
sent, closing the last partial word if needed.

8 Overflow
==========

The stream overflows when a bundle does not fit into the byte queue, or when
the packer finds a word that would overwrite an unread word, or during
``atb_rst_n``. The packer drops the first byte that does not fit and every
byte after it until the next RESTART slot. The encoder sends no bundle until
the FIFO's free space covers every byte in flight after C8 and the RESTART
slot with its bundle. The next emitted bundle then carries ALIGN, OVERFLOW
and SYNC.

The overflow that ``atb_rst_n`` causes outside a core reset stays owed
until a restart after the reset. A core reset ends an overflow, so the
stream after its release starts with ALIGN and SYNC, unless ``atb_rst_n``
is released after ``core_rst_n`` (port behaviour document, section 8.4).

9 Registers
===========

Registers are 32 bits, at word addresses on the AHB-Lite slave. Only word
accesses (``ahb_size`` = 2) are accepted; any other size gets an ERROR
response, which sets ``STATUS.BUS_ERROR`` (section 18.1). Unused addresses
read 0 and ignore writes. Reads return the hclk-side values. The register
map is given below.

==========  ================  ======  =======  ===========================================
Address     Register          Access  Reset    Fields
==========  ================  ======  =======  ===========================================
0x000       CTRL              RW      0        bit 0 TRACE_EN
0x004       STATUS            RO/W1C  --       bit 0 ERROR, bit 1 OVERFLOWED (sticky,
                                               cleared by core_rst_n or by writing 1,
                                               section 9.2), bit 2 COPY_BUSY, bit 3
                                               BUS_ERROR (sticky, cleared by ahb_rst_n
                                               or by writing 1, section 18.1)
0x008       EL_FILTER         RW      0xF      bits 3:0, trace at exception level n
0x00C       SYNC_PERIOD       RW      1024     bits 15:0, bytes between syncs, 0 off
0x010       ATB_ID            RW      0x10     bits 6:0
0x014       IDLE_TIMEOUT      RW      64       bits 15:0, atb_clk cycles, 0 off
0x018       ID                RO      --       bits 4:0 ADDR_COMPARATORS, bits 11:8
                                               REVISION (2)
0x100+32n   ACMP_LOW_LO(n)    RW      0        low bound, bits 31:0
0x104+32n   ACMP_LOW_HI(n)    RW      0        low bound, bits 63:32
0x108+32n   ACMP_HIGH_LO(n)   RW      0        high bound, bits 31:0
0x10C+32n   ACMP_HIGH_HI(n)   RW      0        high bound, bits 63:32
0x110+32n   ACMP_CTRL(n)      RW      0        bit 0 ENABLE, bit 1 EXCLUDE
==========  ================  ======  =======  ===========================================

Comparator registers at or above ``ADDR_COMPARATORS`` read 0 and ignore
writes. ``ID`` reads 0x0000_0210 in ``joigny_te`` and 0x0000_0204 in
``joigny_te_lite``. Each register write is copied on its own, so a
comparator must be disabled while its bounds are rewritten.

``ID.REVISION`` reads 2 in release 2.2, which adds ``STATUS.BUS_ERROR``
(section 18). It reads 1 in release 1.1, in which ``STATUS.OVERFLOWED`` is
write-one-to-clear, and in releases 2.0 and 2.1, whose registers behave as
in release 1.1. Before release 2.2, ``STATUS`` bit 3 reads 0 and ignores
writes. Release 1.0 reads 0 in the revision bits, and its
``STATUS.OVERFLOWED`` is cleared by ``core_rst_n`` alone.

9.1 Shadow copy
---------------

The encoder uses core_clk shadows of the registers. After every accepted
write the slave toggles a request, which crosses into core_clk through
``te_sync``. The core side then copies every register into the shadows in
one cycle and toggles an acknowledge, which crosses back through
``te_sync``. ``STATUS.COPY_BUSY`` is 1 from the write until the acknowledge
arrives. A write that arrives while a copy is in flight waits with
``ahb_readyout`` low until the copy ends. Both ends of the handshake and the
shadows are reset by ``ahb_rst_n`` alone. A new configuration takes effect
at a bundle boundary.

9.2 Overflow status
-------------------

``STATUS.OVERFLOWED`` is held on core_clk. It is set by every overflow of
section 8. Every ``atb_rst_n`` outside a core reset sets it once, where the
reset starts (port behaviour document, section 7.3), also while an earlier
overflow restart is still owed. It is
set again by every bundle with a traced lane that the overflow wait holds
back, because such a bundle is lost trace too. It therefore reports every
capture that lost trace since the last applied clear or core reset.

A write to STATUS with bit 1 set requests a clear. Like every accepted
write, a STATUS write starts a shadow copy and sets ``COPY_BUSY`` (section
9.1). It changes no register bit other than ``BUS_ERROR``, which a 1 in
bit 3 clears (section 18.1), and with bit 1 at 0 it requests no clear.

The clear travels with that copy. The slave holds a clear flag beside the
registers, written by every accepted write (1 for a STATUS write with bit 1
set, 0 for any other write). The core side takes the flag in the copy cycle
and applies the clear at the next core_clk edge, C, two to five core_clk
cycles after the write's data phase ends. A loss below means an overflow
detected, or a traced bundle held back by the overflow wait. The outcome at C
is listed below.

====================================================  =======================================
Condition at C                                        ``OVERFLOWED`` after C
====================================================  =======================================
A loss at C                                           1, the new loss wins
A loss at one of the 7 core_clk edges before C        unchanged, the clear is refused
Otherwise                                             0
====================================================  =======================================

The refusal window is longer than the crossing from the write to C, so a
loss in any cycle of the crossing keeps the bit set and a new overflow is
never lost. A clear during an overflow that is still in progress, with the
FIFO full behind a stalled ATB or during ``atb_rst_n``, is refused while
traced bundles are being held back, and the next bundle held back sets the
bit again if it was applied. While trace is disabled no bundle is held back,
so a clear after an ATB reset at power-on is applied, although the overflow
restart stays pending until trace is enabled. A refused clear is not
retried. Software reads STATUS after the copy and writes the clear again if
it still needs one.

Reads return the hclk copy of the bit through a two-stage ``te_sync``, as
before. Reads before the copy ends, at the first read with ``COPY_BUSY`` 0
or at the end of the next accepted write's data phase, return the value from
before the clear or 1. Every read from there returns the outcome at C unless
a later loss has reached hclk.
The port behaviour document, section 7.3, gives these rules at the ports.

``core_rst_n`` clears ``OVERFLOWED`` as in release 1.0 and takes priority
over a clear. ``ahb_rst_n`` clears the slave's clear flag and both ends of
the copy handshake. A clear whose write completed at an hclk edge that
sampled ``ahb_rst_n`` high is decided at C, within 3.2 ns and so before the
next hclk edge. The core side takes the reset only 2 or more core_clk
cycles after the hclk edge that samples it (section 3.2), so that reset
never drops the clear. A write whose data phase meets the reset is abandoned
and requests no clear.
``core_rst_n`` and ``ahb_rst_n`` together leave the bit at 0. An
``atb_rst_n`` that ends after ``core_rst_n`` sets it again (port behaviour
document, section 8.4).

10 Pipeline and latency
=======================

The stages from the retire pins to the SRAM write are listed below.

=========  =============================================================  ==========
Stage      Work                                                           core_clk
=========  =============================================================  ==========
C1         Input registers                                                1
C2         Live mask, discontinuities, segment of each lane, size sums    1
C3         Address recurrence and the three segment bases                 1
C4         Lane addresses                                                 1
C5         Address copies, one beside each comparator group               1
C6, C7     Comparison, then the traced mask                               2
C8         Packets and their lengths                                      1
C9, C10    Slot offsets, then byte steering into the queue                2
Queue      Wait in the queue, 80 bytes at 16 a cycle                      at most 5
E1, E2     Transfer capture, rotation, masked SRAM write                  at most 4
Total                                                                     at most 19
=========  =============================================================  ==========

Release 3.0 keeps these stages at 0.5333 ns: no stage was added, because
the clock tree stage's repair and the recovery after it closed every path
inside its stage (section 19). The bench measures at most 17 cycles.

The bound of 20 core_clk cycles holds with the phase counter running. A
phase hold from ``clk_align`` outside reset stops the queue for up to three
cycles and adds them to the bytes then in flight.

11 Crossings
============

Paths among core_clk, enc_clk and atb_clk are synchronous and timed, from a
register straight to a register. hclk crossings use ``te_sync``
two-flip-flop synchronizers, and the shadows are a qualified crossing behind
the request synchronizer. No multicycle path is used.

11.1 Synchronous family
-----------------------

Every crossing among core_clk, enc_clk and atb_clk leaves a register and
enters a register with no logic between them. The setup check of such a path
falls between the nearest pair of edges, one core_clk period (533.3 ps),
and the hold
check falls on the common edge, so every crossing closes like a core_clk
stage and needs no exception. A value that one domain uses in logic is first
captured by a register of that domain. The crossings are listed below.

=====================  =====================  ===========================================
From                   To                     Signals
=====================  =====================  ===========================================
core_clk               enc_clk                transfer register halves with counts and
                                              marks, ``stream_idle``, ``enc_core_rst_n``
enc_clk                core_clk               ``fifo_free_bytes``, ``fifo_drop``
enc_clk                atb_clk                write byte pointer, which gives the
                                              complete-word count, and the pointer clear
                                              of both resets
atb_clk                enc_clk                read pointer, close request with its word,
                                              ATB reset
enc_clk (SRAM wclk)    atb_clk (SRAM rclk)    FIFO rows, read one enc_clk cycle or more
                                              after their last write
atb_clk                core_clk               timestamp, sync request, ATB reset sample
                                              of the read side
core_clk               atb_clk                ``ATB_ID`` and ``IDLE_TIMEOUT`` shadows
=====================  =====================  ===========================================

The ATB reset sample passes six plain core_clk copies to reach C8 beside
the core reset, so the packetizer sees both resets as sampled at one
core_clk edge (Joigny-TE microarchitecture, section 2.3).

No multicycle path is used, so the routed block reports no excepted path
among the synchronous family. It reports the skew measured at the crossing
registers and at the SRAM clock pins against the 60 ps of section 14.

11.2 hclk crossings
-------------------

hclk is asynchronous to the family. Each single-bit crossing passes a
two-stage ``te_sync``, and the configuration passes as a qualified crossing.
The crossings are listed below.

=====================  =====================  ===========================================
From                   To                     Crossing
=====================  =====================  ===========================================
hclk                   core_clk               copy request toggle, ``te_sync``
hclk                   core_clk               registers into shadows, qualified by the
                                              synchronized request
hclk                   core_clk               overflow clear flag into its core_clk
                                              register, qualified by the same request
hclk                   core_clk               AHB reset from ``ahb_reset_q`` into
                                              ``shadow_rst_n``, ``te_sync``
port ``atb_rst_n``     core_clk               reset state for the alignment of section
                                              2.2, ``te_sync``
core_clk               hclk                   copy acknowledge toggle, ``te_sync``
core_clk               hclk                   ``STATUS.ERROR`` and ``STATUS.OVERFLOWED``,
                                              one ``te_sync`` each
=====================  =====================  ===========================================

The hclk registers do not change from the request toggle until the
acknowledge returns, and the core side samples them at least two core_clk
edges after the toggle. The paths into the first synchronizer stages,
into the shadows and into the core_clk register of the overflow clear flag
are constrained in every mode by a data-path maximum delay of one core_clk
period (533.3 ps in func) instead of a false path. This bound keeps the
qualified data settled one cycle before the copy and keeps each
synchronizer input short. Hold between hclk and core_clk is not checked in
func, where their edges are unrelated. In shift and capture the tester
drives both clocks at 5.0 ns on common edges, so hold between them is
checked there, and hclk's tree is started late to meet it (section 14.2).

``ahb_rst_n`` reaches only hclk registers, where its 2.5 ns input budget
times it. The AHB reset enters core_clk from ``ahb_reset_q``, which takes the
port at the edge where the slave and the registers take it, so its path into
the synchronizer is an hclk crossing with the same bound as the others.

``atb_rst_n`` belongs to the family, but the alignment must see it while
atb_clk has no defined phase, so that one use passes a ``te_sync`` on
core_clk. Timed as an atb_clk input, its 1.0 ns budget could never meet a
core_clk capture. Its path from the port into the first stage is therefore
bounded by the port budget and one core_clk period (1.5333 ns in func),
because its delay counts from the atb_clk edge outside the block. Apart from
the test ports, which are timed in the test modes only, these bounds and the
hold waiver of func are the only timing exceptions of the block, and each
carries its reason in the constraints.

11.3 Crossings in capture
-------------------------

In capture mode ``scan_mode`` holds both ``te_clock_gate`` cells of
``te_clkgen`` open, so each crossing of section 11.1 becomes a path within
core_clk between two branches that were balanced for the divided clocks. The
divided branches pass the same gate cells as in func, so they arrive as in
func. Hold on these paths is closed in capture mode at the slow and fast
corners, like func.

12 Test
=======

Every functional register is a scan flip-flop. The seven chains of the
synchronous family and the one chain of hclk never mix clock trees.
Synchronizer flip-flops are kept off the chains.

12.1 Scan chains
----------------

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Each chain stays on one
clock tree, so no lockup latch is needed, and the chains of one tree are
balanced in length. The first split of the seven family chains follows the
share of flip-flops on each tree, and scan insertion sets the final split and
the lengths. The assignment is listed below.

=======  =============  ====================================================
Chain    Tree           Logic
=======  =============  ====================================================
0 to 4   core_clk       encoder pipeline, queue, shadows, clock generation
5        enc_clk        packer and FIFO write side
6        atb_clk        FIFO read side, ATB master, timestamp capture
7        hclk           AHB-Lite slave and registers
=======  =============  ====================================================

The SRAM macros are not on any chain. No chain ends on the first stage of a
synchronizer.

12.2 Test modes
---------------

Shift and capture use the clocks of section 2.3. The checks of each mode are
listed below.

=========  ============  ==========  ============================================
Mode       scan_mode     scan_en     Timed
=========  ============  ==========  ============================================
func       0             0           setup at SS, hold at SS and FF
shift      1             1           chain paths, setup and hold at SS and FF
capture    1             0           setup at SS at 200 MHz, hold at SS and FF
=========  ============  ==========  ============================================

In shift every core_clk edge moves chains 0 to 6 by one flip-flop and every
hclk edge moves chain 7. Capture applies one edge with ``scan_en`` low. The
scan ports have 2.0 ns, 40% of the 5.0 ns test period, in and out, with a
minimum of 0.

The constraints hold ``scan_mode`` and ``scan_en`` at 0 in func and at 1 in
shift by case analysis. Capture leaves both free and times them as inputs
with the same 2.0 ns against the mean arrival of core_clk, so that mode
covers their paths to the SE pins of the scan flip-flops and to the test
enables of the clock gates, with the clock gating checks, at both corners.

The two clock gates of ``te_clkgen`` take ``scan_mode`` as their test
enable, so enc_clk and atb_clk follow core_clk in shift and capture. The
bank clock gates of the FIFO, two a bank (16 in ``joigny_te``), take
``scan_en`` instead: they are open in shift, and in capture each bank clock
follows its functional write or read enable, as in func.

13 Floorplan
============

This section gives the floorplan of ``joigny_te``. The rectangle of
``joigny_te_lite`` is given in section 20.

13.1 Outline
------------

The outline is a 2:1 rectangle of width W and height H with its northeast
corner removed, 0.4 W wide and 0.45 H tall, so the L-shaped core covers
0.82 W H. The debug block of the cluster sits in the notch, which is a hard
placement and routing keep-out on every layer. Utilization is 62% of the
L-shaped core, counting the routed standard cells and the macros. The
floorplan script derives the outline from the synthesized cell area and the
growth to routed cells that the routed trial r5 measured, and takes the
smallest die whose L-shaped core holds the need. The die width moves in
steps of 0.54 um (one row of 0.27 um at 2:1), and the notch edges round
outward to the next site (0.054 um) and row, so the notch is never under
0.40 W by 0.45 H. The derivation for the frozen RTL is given below.

=================================================  ================  ==========================
Quantity                                           Value             Basis
=================================================  ================  ==========================
Synthesized standard cells                         10,179 um2        16 comparators
Growth to routed cells                             1.19              routed trial r5, 12,035
                                                                     um2 routed
Routed standard cells                              12,113 um2
SRAM macros                                        4,494 um2         16 x 8.36 um x 33.6 um
Cells and macros                                   16,608 um2
Core area at 62%                                   26,787 um2
Die W x H, on the 0.54 um outline step             259.74 x 129.87   W = 2 H, 33,732 um2
Notch, rounded outward to the site and row steps   155.844 um from   0.400 W x 0.451 H
                                                   x and 71.28 um
                                                   from y
L-shaped core                                      26,808 um2        core margin 1.08 um
=================================================  ================  ==========================

The next smaller step, 259.20 um wide, gives an L-shaped core of 26,711 um2,
below the need.

13.2 Regions
------------

The regions follow the data flow from the retire pins on the south edge to
the ATB pins at the notch. They are listed below.

=====================================  ============================================================
Logic                                  Place
=====================================  ============================================================
Input registers and lane addresses     band along the south edge, under the retire pins
(C1 to C4)
Comparator groups with their C5        four groups across the south half of both arms, above the
address copies (C5 to C7)              input band
Shadows                                beside the filter bank, on its west side
Packetizer, context, sync scheduler    north of the filter bank, near the inner corner of the
and byte queue (C8 to C10)             notch
Packer                                 between the byte queue and the FIFO
FIFO macros and control                northeast of the west arm, below the north edge
ATB master                             channel between the FIFO and the west side of the notch
Timestamp capture                      along the south side of the notch
Clock generation and crossing          near the inner corner of the notch
registers of the three trees
AHB-Lite slave and registers           along the west edge
=====================================  ============================================================

13.3 FIFO macros
----------------

Each ``fakeregfile_128x64`` is 8.36 um wide and 33.6 um tall, with every
signal pin on its west side on M4 and its supply pins on M4 across its
width. The kit's LEF starts the supply pins 24 nm from the signal pins, where
M4 wider than 25 nm needs 72 nm to any metal, so a wire on any signal pin
breaks the spacing rule. The flow and sign-off read a copy of the LEF whose
supply pins run from 0.096 um to 8.264 um, 72 nm clear of the signal pins as
in the kit's 64x64 register file. The macro has no layout in the kit, so the
copy must be confirmed against the real macro before tape-out. A bank is two macros mirrored face to face, the west one in MY and the
east one in R0, around an 8 um pin channel, so every macro keeps R0 or MY. A
bank is 24.72 um wide. The eight banks stand in two rows of four with a
0.5 um halo around every macro, which makes the FIFO about 103 um wide and
69 um tall.

Each pin channel holds the bank's input hold buffers, for which the HB delay
cells are allowed, and the two ``te_clock_gate`` cells of the bank, one for
``wclk`` and one for ``rclk``. Each gate then drives the two macros of its
bank over equal wires. The FIFO leaves a channel of about 12 um to the west
side of the notch for the ATB master, and its read data leaves the banks
toward that channel.

13.4 Pins
---------

Pins on the south edge and on the south side of the notch are on M5, and
pins on the west edge and on the west side of the notch are on M4. The pin
groups are listed below.

==================================  =====  ==============================  ==========================
Group                               Pins   Edge                            Stretch
==================================  =====  ==============================  ==========================
Retire bundle and clock control     257    south, middle                   0.25 W to 0.75 W
``clk_phase`` and ATB master        147    west side of the notch          notch corner to core top
Timestamp                           64     south side of the notch         notch corner to core right
AHB-Lite slave                      88     west                            0.35 H to 0.90 H
Test                                18     west, south end                 0.03 H to 0.22 H
Total                               574
==================================  =====  ==============================  ==========================

Each group is spread evenly over its stretch, each pin on the nearest track
of its layer, so the pitch follows from the outline (about 0.5 um on the
south edge of the frozen outline). ``core_clk``, ``clk_align`` and
``core_rst_n`` are placed in the middle of the retire pins, and ``hclk`` at
the north end of the AHB-Lite pins.

13.5 Power grid
---------------

The grid layers are listed below. Signals use M1 to M7, so M8 and M9 carry
only supply. Each M8 strap lies over an M6 strap of its own net, and the two
meet only through M7 straps, because a via along the whole overlap would
leave an M7 bar wider than the kit's 0.64 um limit.

=========  ===========  ==========================================================
Layer      Direction    Use
=========  ===========  ==========================================================
M1, M2     horizontal   rails along every standard cell row
M5         vertical     straps across the core and over the macros, tied to the
                        M4 supply pins of every macro
M6         horizontal   straps across the core
M7         vertical     narrow straps (0.544 um) that join M6 to M8
M8         horizontal   straps carrying the supply pins of the block
M9         vertical     straps carrying the supply pins of the block
=========  ===========  ==========================================================

The static drop is at most 3% on each rail, 18.9 mV at 0.63 V. Sign-off adds
2 mW to the Liberty power of every SRAM. With the bank clocks gated so that
only written and read banks are clocked, each SRAM draws about 2.5 mW in all,
40 mW for the sixteen, most of it in the FIFO region. The grid is sized for
that figure. The SRAM Liberty model is a single typical corner (0.7 V,
25 C), so every SRAM power and timing figure in this specification is an
estimate.

14 Clock trees
==============

14.1 Insertion and skew
-----------------------

Insertion delay counts from the ``core_clk`` port at SS. It is at most
380 ps on core_clk and 450 ps on enc_clk and atb_clk. Skew is at most 60 ps
within each domain and among the three trees at every crossing register,
SRAM clock pins included. Every sink of the three trees is built into one
window so that each crossing meets the 60 ps without a special branch. The
targets are given below.

==========  ====================  ===================================  ==========  ===============
Clock       Root                  Sinks                                Limit       Target
==========  ====================  ===================================  ==========  ===============
core_clk    port ``core_clk``     core_clk registers                   380 ps      330 to 380 ps
enc_clk     enc_clk gate output   packer, FIFO write side, SRAM        450 ps      330 to 380 ps
                                  ``wclk`` through the bank gates
atb_clk     atb_clk gate output   FIFO read side, ATB master,          450 ps      330 to 380 ps
                                  timestamp, SRAM ``rclk`` through
                                  the bank gates
hclk        port ``hclk``         AHB-Lite slave and registers         none        skew 60 ps
==========  ====================  ===================================  ==========  ===============

The window is 50 ps wide, leaving 10 ps of the 60 ps for extraction. The
divided clocks reach their trees through the clock gates of ``te_clkgen``,
which take a fixed part of the window. That part is estimated below.

============================================  ============
Segment of a divided clock                    Estimate
============================================  ============
``core_clk`` port to the gate clock pin       60 ps
``te_clock_gate``, clock to gated clock       40 ps
Divided tree with the bank clock gates        230 to 280 ps
At the sinks                                  330 to 380 ps
============================================  ============

The 70 ps between the target and the 450 ps limit is kept as margin on the
gates. ``te_clkgen`` and the crossing registers of the three trees are
gathered near the inner corner of the notch, where the divided trees start
close to their sinks.

The enable register of each gate is clocked at the end of the core_clk tree
while the gate sits near the root, so the enable path loses about 320 ps of
its period. Each enable register therefore drives its gate with no logic but
the inverter on its QN output and is placed beside it, which leaves about
130 ps for the wire at SS.

14.2 Port registers and test modes
----------------------------------

The port registers of each interface sit on one branch of their tree and are
balanced within 30 ps of their mean arrival, which meets 5% of the period or
30 ps on every interface. In shift and capture the open gates pass core_clk
into the same trees, and the window is not rebuilt. Hold in capture is
closed as section 11.3 states.

In shift and capture hclk and core_clk have common edges, and every core_clk
shadow loads from an hclk register. The clock tree stage therefore puts
``BUFx4_ASAP7_75t_L`` buffers at the root of hclk's tree until the mean
arrival of hclk at the registers of ``u_regs`` at SS is at least 15 ps after
that of core_clk at the shadows of ``u_shadow``, which sit on gated branches.
The shadows then meet hold without a delay cell each, and the three
synchronizers that take core_clk signals into hclk take the hold delay. In
func hclk is asynchronous and its port budgets count from its own mean
arrival, so the added delay costs no path.

15 Stage timing budget
======================

15.1 core_clk stage
-------------------

A core_clk stage has 533 ps at SS with 5% on-chip variation. The budget of
one stage is derived below, with the 625 ps of release 2.2 beside it.

============================================================  ==========  ==========
Item                                                          3.0 (ps)    2.2 (ps)
============================================================  ==========  ==========
Period                                                        533         625
Scan flip-flop clock to output (``SDFHx1``)                   -85         -85
Setup of the capturing flip-flop                              -25         -25
Setup uncertainty, 3% of the period                           -16         -19
Skew between launch and capture                               -60         -60
5% derate on the data path                                    -20         -24
5% derate on both clock paths below their common point        -23         -23
(about 230 ps each)
Logic and wire                                                304         390
============================================================  ==========  ==========

At 35 to 42 ps an LVT gate with its wire, the RTL is written for at most ten
LVT gate levels a stage, which fits 390 ps. At 304 ps that is eight LVT
levels, so the deeper stages of release 2.2 close at 1.875 GHz with SLVT
cells and larger sizes on their critical cells. The skew of the built trees
is 9 to 16 ps, not the 60 ps of the budget, which gives most of the rest.
SLVT cells are used for at most 25% of the instances, and the plan keeps
them to about 15%. Each lane address fans out to 2 x ``ADDR_COMPARATORS``
compare inputs, so C5 carries it to one copy for every four comparators
(``COMPARATOR_GROUPS``, four in ``joigny_te`` and one in ``joigny_te_lite``),
each beside its comparator group and driving eight inputs. The block-wide
wire of about 190 um then lies in a stage with no other logic.

15.2 Port budgets
-----------------

The budgets of section 4 leave the time below inside the block, counted from
the mean clock arrival at the port registers.

==========================  ==========  ========  ========  ========
Interface                   Clock       Period    Outside   Inside
==========================  ==========  ========  ========  ========
Retire bundle, clock        core_clk    533 ps    280 ps    253 ps
control
Divider phase               core_clk    533 ps    280 ps    253 ps
ATB master, timestamp       atb_clk     2.133 ns  1.0 ns    1.133 ns
AHB-Lite slave              hclk        5.0 ns    2.5 ns    2.5 ns
Test                        shift       5.0 ns    2.0 ns    3.0 ns
==========================  ==========  ========  ========  ========

The retire inputs enter the C1 registers with no logic, which leaves about
210 ps of wire after setup and uncertainty, so the input band lies under the
pins. ``clk_phase`` leaves its own registers and has about 150 ps of wire
after clock to output and uncertainty, so those registers sit beside the
pins at the notch.

16 Register clock gates
=======================

Release 2.0 gates the clocks of the registers that hold most of the time.
Every gate is a ``te_clock_gate`` with ``scan_en`` as its test enable, so
every gated register shifts in ``shift`` and sits on the chains of its root
tree. Gates are of two kinds.

* A load-enable gate takes the place of the hold multiplexers of a group
  that the RTL loads under one enable. Its enable is that load enable ORed
  with the group's synchronous reset, so the next state of every register is
  that of release 1.1, and the netlist equals release 1.1's with each such
  gate read as a load enable. The queue rows are the one exception: a row
  gate opens on any bundle in C10 and the byte write enables of the row stay
  behind it, so the gate is read as an enable ANDed with them.
* An idle gate stops a pipeline stage whose registers are read only behind a
  valid or trace-enabled flag of the same stage. Its enable is the flag that
  the stage's input will carry, taken from a register of the stage behind
  (or from the copy that sets the trace enable). A closed idle gate leaves
  old data in the stage, which no reader takes, so every port sees what
  release 1.1 gives, and the netlist equals release 1.1's with the idle
  enables held at 1.

16.1 Gates
----------

The gates of ``joigny_te`` are listed below with their groups and enables.
Register counts are those of its synthesized netlist. The 93 gates hold
9,225 of its 11,957 registers. ``copy`` is the shadow copy cycle of section
9.1 (``request_sync`` XOR ``acknowledge_q``).

===================================  ====  ========  ===============================  ======  ==========================================
Gate                                 Kind  Clock     Registers                        Count   Enable
===================================  ====  ========  ===============================  ======  ==========================================
``u_shadow.u_global_gate``           load  core_clk  shadows of CTRL, EL_FILTER,      44      ``copy`` or shadow reset
                                                     SYNC_PERIOD, ATB_ID,
                                                     IDLE_TIMEOUT
``u_shadow.g_group[g].u_gate``       load  core_clk  shadows of comparators 4g to     520     ``copy`` or shadow reset
(g = 0 to 3)                                         4g + 3
``u_regs.u_sync_period_gate``        load  hclk      SYNC_PERIOD                      16      write of 0x00C or ``ahb_rst_n`` low
``u_regs.u_idle_timeout_gate``       load  hclk      IDLE_TIMEOUT                     16      write of 0x014 or ``ahb_rst_n`` low
``u_regs.g_comparator[n]``           load  hclk      one bound word of comparator n   32      write of that word or ``ahb_rst_n`` low
``.g_word[f].u_gate``
(64 gates)
``u_byte_queue.g_row[r].u_gate``     load  core_clk  queue row r                      128     ``s10_valid`` (a bundle in C10)
(r = 0 to 4)
``u_byte_queue.g_half[h].u_gate``    load  core_clk  transfer register half h         128     ``phase_advance`` and half h selected
(h = 0, 1)
``u_atb.u_head_gate``                load  atb_clk   ``atb_data``, ``atb_id``         135     head load (empty head or beat)
``u_atb.u_tail_gate``                load  atb_clk   second buffer entry              128     tail load
``u_lane_pc.g_copy[g].u_gate``       idle  core_clk  C5 lane address copy g           512     ``trace_window``
(g = 0 to 3)
``u_lane_pc.u_bundle_gate``          idle  core_clk  C5 bundle fields                 193     ``trace_window``
``u_filter.g_group[g].u_gate``       idle  core_clk  hits of comparators 4g to 4g+3   32      shadow TRACE_EN
(g = 0 to 3)
``u_filter.u_fields_c6_gate``        idle  core_clk  C6 settings and bundle fields    275     shadow TRACE_EN
``u_filter.u_fields_c7_gate``        idle  core_clk  C7 bundle fields                 258     ``enabled_c6``
``u_packetizer.u_record_gate``       idle  core_clk  C9 packet record fields          450     a lane traced in C7
``u_byte_queue.u_fields_c10_gate``   idle  core_clk  C10 fields                       510     ``pkt_valid``
===================================  ====  ========  ===============================  ======  ==========================================

``trace_window`` is the shadow TRACE_EN ORed with ``copy``. A bundle takes
its enabled bit from the shadow TRACE_EN at the edge that loads it into C6
(section 6.1), so the C6 gate enable and the enabled bit of the bundle
entering C6 are one value. The comparator
groups of the shadows, the lane address copies and the comparator hits use
the same grouping, so each gate stands beside its group.

The group index g runs from 0 to ``COMPARATOR_GROUPS`` - 1, and the register
file has four word gates for each comparator. ``joigny_te_lite`` therefore
has one shadow group gate, one address copy gate, one comparator hit gate
and 16 word gates, 36 gates in all.

The 1-bit to 7-bit fields of the register file (TRACE_EN, EL_FILTER,
ATB_ID, ENABLE and EXCLUDE) are under 16 registers each and keep their load
enables. The status synchronizers, the copy handshake and the overflow
clear flag change on their own and stay ungated, as does the
``BUS_ERROR`` register of release 2.2 (section 18.2).

16.2 What stays on the free trees
---------------------------------

The retire stage, the address recurrence and the lane addresses up to C4
act on every bundle, traced or not, because the address of the next bundle
depends on them (section 5.2). The first bundle traced after TRACE_EN is
set is already in C4 when the copy cycle occurs, so no enable could open a
C4 gate in time without reading the first stage of the request
synchronizer. C1 to C4 therefore stay ungated.

The control registers of C5 to C10 follow every bundle and stay ungated,
each loaded on every edge and cleared by the stage reset carried along the
pipeline: the valid, known and restart bits, the enabled bit of C6 and C7,
the traced mask of C7, the protocol error, ``pkt_valid``, ``s10_valid`` and
the stage resets. ``STATUS.ERROR`` and the restart state of section 8 act
on bundles that are not traced, and the traced mask is 0 in every bundle
that trace was off for. Every idle enable is one of these registers, or
logic of them, so a core reset closes every idle gate behind it, and the
registers behind an idle gate have no reset of their own. The packetizer's
restart, overflow and age state, the context tracker, the sync scheduler
and the byte queue pointers take events that arrive with trace off (an
overflow clear, a FIFO drop, an ATB reset, a core reset and the periodic
sync count) and stay ungated. The packer and FIFO write side on enc_clk
stay ungated too: the packer takes the read side's close request, the ATB
reset and the core reset while trace is off, and an idle gate would need
each of them in its enable.

16.3 Trace-off state
--------------------

Trace is off when TRACE_EN is 0 in the shadow and no traced bundle is in C5
to C10. The state of every gate then is listed below, with the edge at
which it closes after TRACE_EN is cleared. Edge K is the one that loads 0
into the shadow TRACE_EN.

=============================  ==============================  ==============================================
Gates                          Trace off                       Closes
=============================  ==============================  ==============================================
C5 copies and fields           closed                          from K + 1 (``copy`` ends at K)
Comparator hits, C6 fields     closed                          from K + 1
C7 fields                      closed                          from K + 2, behind the last enabled bundle
Packet record                  closed                          one edge after the last traced lane leaves C7
C10 fields                     closed                          one edge after the last ``pkt_valid``
Queue rows                     closed                          one edge after the last bundle leaves C10
Transfer halves                open at every other phase step  never, they load zeros
Shadows                        open in copy cycles and reset   between copies
Register file words            open on a write of the word     between writes
ATB head entry                 open while empty or on a beat   never while empty
ATB tail entry                 open on a tail load             when no fetch lands
=============================  ==============================  ==============================================

The closed stages hold the last values that trace left. The ATB head
entry keeps loading while it is empty, as in release 1.1, because
``atb_data`` shows the fetched word then.

Trace restarts without loss. In the copy cycle that sets TRACE_EN,
``trace_window`` opens the C5 gates for the edge that loads the first
bundle that the new enable lets through into C5. At the next edge the
shadow TRACE_EN opens the C6 gates as that bundle enters C6, and
``enabled_c6``, the lane traced in C7 and ``pkt_valid`` open the following
stages in step with it. Assertions in the RTL check at every edge that a
closed C5, C6, C7, record, C10 or row gate skips no bundle that is
trace-enabled, traced or valid, and no admission. A gate activity test
counts the open edges of every gate on the workload, filter and sync runs
and holds them to this table and section 16.1.

16.4 Enable timing
------------------

A gate stands at the root of its subtree, so its clock pin leads its
registers by the insertion delay of that subtree, and the enable register
is clocked at the sinks of the whole tree. The budget of an enable is the
period less that lead, the launch register's clock to output, the
uncertainty, the derates and the gate's setup. Both the launch register and
the gated sinks can lie anywhere in the 50 ps window of section 14.1, so
the lead is taken as the subtree below the gate plus that window. For a
core_clk gate with about 500 registers the budget is derived below. The
subtree is taken from release 1.1, whose trees reach about 190 ps from a
branch point to the sinks.

============================================================  ==========
Item                                                          ps
============================================================  ==========
Period                                                        625
Subtree below the gate and the gate itself                    -190
Window of the launch register against the gated sinks         -50
Clock to output of the launch register                        -85
Setup uncertainty, 3% of the period                           -19
5% derate on the data and clock paths                         -47
Setup of the clock gate's enable latch                        -50
Enable logic and wire                                         184
============================================================  ==========

At 35 to 42 ps an LVT gate with its wire, this allows four LVT levels, or
three with a wire across the block. The idle enables are registers
(``enabled_c6``, ``pkt_valid``, ``s10_valid``, the shadow TRACE_EN)
driving the gate directly, or one OR gate behind the copy XOR
(``trace_window``, two levels), or an eight-input OR of the C7 traced mask
(two levels). The shadow gates take the copy XOR and the reset OR (two
levels), and the row and half gates take at most one level behind their
registers. ``trace_window`` and the shadow TRACE_EN reach gates on both
arms of the L, so they have the wire. The hclk gates have the 5 ns period
and the ATB gates 2.5 ns, with ``atb_ready`` as an input at 1.0 ns. A group
whose enable misses its budget keeps its hold multiplexers and is listed
here with the slack that decided it. None is listed: the gating checks are
timed by sign-off in every mode and at both corners, and the worst slack of
each gate is given in the release 2.0 run record.

16.5 Clock trees and test
-------------------------

Each gate is placed at the centre of its registers before the trees are
built, and the tree builder balances gated and free sinks of one root into
the window of section 14.1 (insertion at most 380 ps on core_clk and 450 ps
on the divided clocks, skew at most 60 ps within a domain and at every
crossing register). ``atb_data`` and ``atb_id`` leave registers behind
``u_head_gate`` and are balanced with the other ATB port registers within
the 30 ps of section 14.2. A gate enable that a port drives (``atb_ready``
into the head gate, ``ahb_rst_n`` into the register file gates) is a port
endpoint timed at the gate's clock pin, within the port budgets of section
15.2.

In ``shift`` every gate is open through ``scan_en``. In ``capture`` the
gates follow their enables, so a register behind a gate loads its
functional input only when the gate's enable is 1. For a load-enable gate
that is what release 1.1's hold multiplexer gave, while a register behind
a closed idle gate holds where release 1.1 loaded it, so test patterns are
generated on the release 2.0 netlist. Scan insertion walks through the
gates to the root tree, so the chains of section 12.1 keep their trees.

16.6 Power
----------

The gates are sized by the power of release 1.1 by group, measured on its
routed layout. The trace-off window is 6193 to 6318 ns of the filter run on
the final netlist, where the shadow TRACE_EN is 0, the core retires bundles
and no SRAM is accessed, the only such period with traffic in the locked
runs. The targets of release 2.0 are given below. Each
SRAM is counted at its Liberty power plus 2 mW (section 13.5).

==========================================================  ===============================
Figure                                                      Target
==========================================================  ===============================
Power on the sign-off workload, TT                          at most 80.0 mW
Logic power with trace off (power less 2 mW per SRAM) in    at most 40% of release 1.1's
the trace-off window of the power runs, the same window     in the same window
for both releases
Routed standard cell area                                   at most release 1.1's 11,922 um2
==========================================================  ===============================

17 Spare cells
==============

Release 2.1 places clusters of spare cells across the core for changes of
the metal layers alone after tape-out. It is a drop-in for release 2.0, with
the same function, ports, outline, notch, pins, pin order and macro places,
and with the RTL, the reference model and the testbench unchanged
(``ID.REVISION`` reads 1). The spares are netlist cells that the layout flow
adds, and area recovery pays for them (section 17.5).

17.1 Cluster contents
---------------------

Every cluster holds the 15 LVT cells (``_ASAP7_75t_L``) listed below, with
their widths from the kit's LEF on the 0.27 um row and the tie of each
input (section 17.2).

==========  =====  ==========  ==============  ====  ===========================
Cell        Count  Width (um)  Inputs          Tied  Output at rest
==========  =====  ==========  ==============  ====  ===========================
SDFHx1      2      1.350       D, SI, SE, CLK  low   QN holds its power-on value
ICGx1       1      0.972       CLK, ENA, SE    low   GCLK low
NAND2x1     2      0.324       A, B            low   high
NOR2x1      2      0.324       A, B            high  low
AOI22xp5    1      0.324       A1, A2, B1, B2  low   high
OAI22xp5    1      0.324       A1, A2, B1, B2  high  low
XOR2xp5     1      0.486       A, B            low   low
INVx2       2      0.216       A               low   high
BUFx4       1      0.378       A               low   low
TIELOx1     1      0.162                             drives ``spare_R_lo``
TIEHIx1     1      0.162                             drives ``spare_R_hi``
==========  =====  ==========  ==============  ====  ===========================

A cluster takes 7.236 um of row, 1.954 um2. The spare flops are
``SDFHx1``, the register cell of the layout, which lets a fix splice a new
register into the nearest scan chain in metal. The NAND2 and NOR2 gates,
the inverters and the buffer are x1 or stronger, because a spare drives a
wire back to its fix (section 17.4). The kit has no NOR2xp5.

17.2 Clocking and ties
----------------------

Each cluster has two tie nets of its own, ``spare_R_lo`` from its TIELO and
``spare_R_hi`` from its TIEHI, R being its region (section 17.3). The NOR
and OAI inputs are tied high and every other spare input low. Both tie
cells thus carry loads (8 inputs high, 24 low), and every gate output rests
at a known level. The outputs are open.

With their clock pins tied low, the spare flops and the spare ICG draw no
clock power and take no part in the clock trees. The spare flops are on no
scan chain until a fix splices them in. A fix connects a clock pin to an
ungated leaf net of its domain, the output net of the nearest leaf buffer
with no register clock gate between it and the root, and sign-off then
times the new sink and its skew (section 14.1). A gated leaf must not be
used, because its gate opens only on its own enable and in reset, for a
register file word only on a write of that word (section 16.1), so a
register on it misses every edge in between. In the hclk domain 66 gates hold 2,080
of the 2,140 flip-flops of the chain. The spare flops carry no
``dont_touch``, because a ``dont_touch`` flop stops the tree builder, and
are held by the placement status FIRM. The gates, the ties and both tie
nets carry ``dont_touch``.

A fix lifts every input that it uses off its tie net. An input that a used
gate leaves unused moves to the tie net of its non-controlling level or
joins a used input of the same gate, because the tie of section 17.1 is the
controlling level of a NAND2 (low) and of a NOR2 (high) and would hold the
output. An unused NAND2 input therefore goes to ``spare_R_hi`` and an
unused NOR2 input to ``spare_R_lo``. An AOI22 or OAI22 leaves only a whole
pair unused, on its own tie, since one tied input of a used pair holds that
pair. An XOR2 input left low passes the other input. The spare check
(``make spare_check``) fails on an input of a used gate that is left on its
controlling tie.

17.3 Placement
--------------

The spares are placed by a stage of their own with its own database,
after global placement and port buffering (the placement stage), by the
rule below.

1. The core of ``joigny_te``, 257.58 x 127.71 um inside the core margin, is
   cut into 17 x 9 regions of 15.15 x 14.19 um, the whole grid nearest to a
   15 um pitch.
   Region ``rRRcCC`` is row RR from the south and column CC from the west,
   both counted from 0.
2. Each region that holds registers gets a cluster target at its centre,
   moved toward the centroid of its registers by 5 um at most. Where that
   spot lies on a macro with its 0.5 um halo or in the notch, the cluster
   goes beside the register of the region nearest the centre. The ATB
   channel and the gap between the FIFO macro rows are rows like any other
   and get clusters.
3. Taking the regions with the fewest registers first, a cluster is left out
   when every register that it would serve lies within 17.5 um of the
   target of another cluster. The 17.5 um are the 20 um limit less 2.5 um
   that legalizing may take. The stage fails if a register lies beyond
   17.5 um of every target.
4. The cells of each cluster are set in two strips in neighbouring rows at
   its target, legalized with the other cells and then held FIRM.
5. Every register must lie within 20 um Manhattan distance of a cluster
   centre, the mean of the centres of its cells, or the stage fails.

At a 20 um pitch the corner of a region lies 20 um from its centre, where
any move of the cluster breaks the limit. At 15.15 x 14.19 um it lies
14.7 um away, 2.8 um inside the 17.5 um reach. The figures of the release
2.1 layout (sign-off run s13) are listed below.

==============================================  ============
Figure                                          Release 2.1
==============================================  ============
Regions that hold registers                     98
Clusters left out as covered                    32
Clusters                                        66
Spare cells                                     990
Spare cell area                                 128.9 um2
Farthest register from a cluster centre         17.98 um
==============================================  ============

``joigny_te_lite`` places its clusters by the same rule on its rectangle
(section 20.9).

17.4 Timing room for a fix
--------------------------

A qualifier through a spare NAND2 20 um away adds the delay below at SS, as
estimated for an xp5 spare. The rest of the qualifier's delay is wire and
derate.

==============================================  ==============
Item                                            ps
==============================================  ==============
Driver of the new wire to the spare             15 to 21
Spare gate driving the wire back to the fix     40 to 49
Qualifier in all                                about 63 to 70
Rewire alone, no spare                          16 to 22
==============================================  ==============

A metal-only change can neither move nor resize a cell, so a fix fits only
where its endpoint has that room. The spare NAND2 and NOR2 gates are
therefore x1, and no cell is sized down on a path to an endpoint with less
than 70 ps of setup slack.
The worst setup slack at SS in every mode must be at least +20 ps, about
what a rewire costs. A per-unit report (``make slack_units``) gives the
share of the endpoints of each unit with at least 70 ps of setup slack at
SS, where a qualifier through a spare fits without repair.

17.5 Area recovery
------------------

The area target (section 17.7) keeps the routed standard cell area of
release 2.1, spares included, within release 2.0's. At least the area of the
spares must therefore be recovered from the other cells. Release 2.0 grew in
two classes of cells against release 1.1, listed below in um2.

=====================  ===========  ===========  ==============================
Cells                  Release 1.1  Release 2.0  Release 2.1
=====================  ===========  ===========  ==============================
Hold cells             169          432          259
Clock buffers          115          226          230
Spare cells                                      129
Routed standard cells  11,922       11,878       11,867
=====================  ===========  ===========  ==============================

The hold cells grew most. Their need was measured on the clock tree stage of
release 2.0 with the hold cells taken out, at the 15 ps hold margin of the
flow. The need on the scan inputs (SI) comes from scan hops between
registers on different clock tree leaves and gated subtrees, where chain
neighbours see up to about 35 ps of skew at FF. The need on the data inputs
(D) comes from short functional paths and from the input ports with a 0 ns
minimum input delay (``ahb_wdata`` into the register file words, ``rt_*``
and ``ts_value``). The plan of release 2.1 took ``ahb_wdata`` into the words
as the main cause, but the measurement puts only a minor part of the need
there.

No bar of the requirements is eased. The port budgets (section 4), the
uncertainty (section 2.3), the derates (section 15.1) and the 60 ps skew
(section 14.1) stay. The need measured is listed below.

======  =========  =======================  ==========================================
Inputs  Endpoints  Hold need at 15 ps (ps)  Source
======  =========  =======================  ==========================================
SI      3,137      about 20,800             scan hops across leaves and gated subtrees
D       1,713      about 26,600             short paths, inputs with 0 ns minimum delay
======  =========  =======================  ==========================================

The measures taken against this need follow in section 17.6.

17.6 Area recovery measures
---------------------------

Each measure acts at a cause found in section 17.5. Their effect in the
layout trials of release 2.1 is listed below.

==============================================  ==============================================
Measure                                         Effect
==============================================  ==============================================
The chains are stitched again after the clock   hold cells on scan inputs fall from 222 to
trees, by leaf: the flip-flops of a chain go    39 um2, and the chains from 36.0 to 32.3 mm
in groups by leaf net, the groups along a       of wire
serpentine and each group walked from the
flip-flop nearest the last one
An input port bit that reaches four registers   9 cells on 9 ports; few port bits, those of
or more that need hold gets one hold cell       ``ahb_wdata`` included, feed four registers
after its port buffer, while its setup slack    that need hold
at SS stays above 70 ps
The hold margins of repair fall from 15 and     17 um2; the routed ECO still repairs hold to
10 ps to 10 and 5 ps at the tree and at         5 ps
global route
The routed ECO repairs setup to 25 ps           5 to 18 ps more setup slack at the worst
                                                endpoint, no area
==============================================  ==============================================

A clock slew aim of 45 ps, meant to let each leaf drive more registers,
gave more clock buffers and about 100 um2 more cells, and was left out. No
measure sizes a cell down.

17.7 Targets of release 2.1
---------------------------

The targets of release 2.1 are given below against the figures of release
2.0 (sign-off run s11). Each SRAM is counted at its Liberty power plus 2 mW
(section 13.5).

==========================================  ============================  ===========
Figure                                      Target                        Release 2.0
==========================================  ============================  ===========
Routed standard cell area, spares included  at most 11,878 um2            11,878 um2
Utilization over the L, spares included     at most 61.6%                 61.6%
Power on the sign-off workload, TT          at most 78.5 mW               78.342 mW
Logic power with trace off, in the window   at most 40% of release 1.1's  34.6%
of section 16.6
Worst setup slack at SS, every mode         at least +20 ps               +35.1 ps
Register to the nearest spare cluster       at most 20 um Manhattan       no spares
centre
Pins, pin order, outline, macro places      those of release 2.0
==========================================  ============================  ===========

The power target leaves 0.158 mW over release 2.0 for the leakage of the
spares, which add no clock power because the clock pins of the spare flops
are tied. A target of 78.34 mW would fail release 2.0's own figure. The
frozen check of sign-off compares pins, pin order, outline and macro places
with a cut of the s11 DEF. The other targets of release 2.0 stand.

18 Release 2.2: bus error status in metal
=========================================

Release 2.2 adds a sticky bus error bit, ``STATUS.BUS_ERROR``, and moves
``ID.REVISION`` to 2. It is a change of metal and via layers alone on the
release 2.1 layout, built from the spare cells of section 17. No cell is
added, removed, moved or resized, so the base layer masks of release 2.1
are reused. Ports, outline, pins, pin order and every other function are
those of release 2.1.

The RTL, the reference model and the testbench stay those of release 2.1,
so the layout flow still rebuilds the release 2.1 database byte for byte.
The changes of release 2.2 to them are patches that the build applies to a
copy. The patched RTL is synthesized only for the equivalence proofs, and
the layout is not rebuilt from it.

18.1 Function
-------------

``BUS_ERROR`` is ``STATUS`` bit 3. It is read/write-one-to-clear and held
on hclk alone. The events that change it and those that leave it are
listed below.

=================================================  ================================  =========
Event                                              Edge                              Bit after
=================================================  ================================  =========
ERROR response to an access of any size other      the edge that ends the first      1
than 2, read or write                              cycle of the response
Accepted word write to STATUS with bit 3 at 1      the edge that ends its data       0
                                                   phase, after any wait states
                                                   for a copy in flight
``ahb_rst_n`` sampled low                          every edge of the reset           0
Word write to STATUS with bit 3 at 0, word                                           unchanged
write to any other address, word read, IDLE,
BUSY, a transfer that is not selected
``core_rst_n``, ``atb_rst_n``, shadow copy                                           unchanged
=================================================  ================================  =========

A read whose data phase follows an ERROR response therefore returns 1. A
set and a clear never fall on one edge, because the cycle before an edge is
either the first cycle of an ERROR response or the data phase of a word
access, never both. The bit takes no part in the shadow copy, and the
encoder does not read it. A ``STATUS`` write still starts a copy and sets
``COPY_BUSY`` as every accepted write does (section 9.1), and a 1 in bit 1
still requests a clear of ``OVERFLOWED`` (section 9.2). Bits 0 to 2 are
unchanged, and bits 31:4 read 0.

``ID.REVISION`` reads 2, so ``ID`` reads 0x0000_0210 with 16 comparators.
Every other bit of every register reads as in release 2.1. The port
behaviour document, section 7.5, gives the bit cycle by cycle at the ports.

18.2 The change in metal
------------------------

The change is one register and 19 gates. Their logic is listed below with
the spare gates of each signal and their clusters. a2, a1 and a0 are bits 2
to 0 of the slave's data-phase word address register (byte address bits
4:2). *read* is a read data phase and *write* the write enable of an
accepted word write, each with the global select (word address bits 9:3 at
0). *old* is the value that release 2.1 drives at the port.

=================  ====================================================  ================================
Signal             Function                                              Spare gates (cluster)
=================  ====================================================  ================================
STATUS offset      ~a2 & ~a1 & a0                                        NAND2 (r03c00), NOR2 (r03c01)
ID offset          a2 & a1 & ~a0                                         NAND2, NOR2 (r03c00)
``ahb_rdata[3]``   old | (read & STATUS offset & BUS_ERROR)              NAND2, NOR2 (r03c01), NOR2,
                                                                         INV (r03c00)
``ahb_rdata[8]``   old & ~ID offset                                      2 NAND2, 2 INV (r04c00)
``ahb_rdata[9]``   old | (old ``ahb_rdata[8]`` & ID offset)              NOR2 (r04c00), INV (r03c00)
Held value         BUS_ERROR & ~(write & STATUS offset & ahb_wdata[3])   NAND2 (r02c02), INV, AOI22,
                                                                         INV (r03c03)
Next state         ahb_rst_n & (first ERROR cycle | held value)          OAI22 (r04c02)
=================  ====================================================  ================================

The 19 gates are 6 NAND2, 5 NOR2, 6 INV, one AOI22 and one OAI22, and the
NAND2 of old bit 8 and the ID offset serves both bits 8 and 9. Each changed
port is driven by a spare inverter, as a port buffer would drive it. The ID bits
need no read or select term. Of the words whose address ends in 6 (a2 a1
a0 = 110), release 2.1 reads bit 8 at 1 in ``ID`` alone, and
``ahb_rdata`` is 0 outside a read data phase. Old bit 8 with the ID offset
is therefore 1 exactly in the data phase of an ``ID`` read, and the gates
move bit 8 to bit 9 there.

Each input of the logic is taken from a net of the release 2.1 layout that
already carries it. The nets were found on the release 2.1 final netlist by
their values over 57,344 random patterns of register states and inputs, and
a net that matched was taken only after an exact check over every value of
the leaves of both cones, at most 20 leaves (a net with more is refused).
The exact check refused 56
nets that matched ``ahb_rst_n`` on the patterns but differ from it in rare
cases. No net carries the ``STATUS`` or the ``ID`` select alone, so both
are built from the address bits as above. A net is tapped only where its
wiring stays on M1 to M4 (section 18.3).

The register is ``spare_r03c03_sdfh0``, an ``SDFHx1``. Its CLK is on
``clknet_leaf_19_hclk``, the output net of ``clkbuf_leaf_19_hclk``, a leaf
buffer of the ungated hclk tree 4.70 um from the spare (section 17.2). A
gated hclk leaf would give it no edge between ``ahb_rst_n`` and the first
write of its own word, so an ERROR response in that time would be lost.
The register is spliced into the hclk chain (chain 7) between
``u_regs.registers_q[2123]`` and ``u_regs.registers_q[2097]``, both on the
same leaf, and its SE is on ``net188``, a buffer output of the ``scan_en``
tree. Chain 7 grows from 2,140 to 2,141 flip-flops. QN drives the read term
of bit 3, both inputs of one AOI22 pair and the SI of the next flip-flop.

No input of the 19 gates is left on a tie net. The AOI22 and the OAI22 use
both pairs: B1 and B2 of the AOI22 are joined on the QN of the register,
and A1 and B1 of the OAI22 on the reset term.

The three output ports are changed at their port buffers. Each buffer keeps
its input and now drives the spare gates that make the new value, and the
last of them, an inverter, drives the port net. The long wires on the upper layers that
reach the port buffers thus stay as they are.

18.3 Layers
-----------

Only the 44 nets that the change touches are routed again, on M2 to M4,
with every other net held, so every other wire keeps its release 2.1 shape.
The sign-off configuration of release 2.2 holds the base layers (every cell
in its place, fill included), the pins, the pin order, the outline and the
layers V4 to V9 and M5 to M9 against the release 2.1 layout. This frozen
table was written before its first run. A comparison of the release 2.1 and
2.2 GDS, window by window, gives the layers that did change, which are the
masks to be made again. They are listed below with their numbers in the
kit's layer map.

=====  =========
Layer  GDS layer
=====  =========
V1     21/0
M2     20/0
V2     25/0
M3     30/0
V3     35/0
M4     40/0
=====  =========

V0, M1 and every layer from V4 up are unchanged. The changed shapes lie in
23 of the 338 DRC windows, all within 60 um of the west edge and between 30
and 90 um from the south edge.

18.4 Timing of the new paths
----------------------------

Every new path lies in hclk, with the 5.0 ns period and the 2.5 ns AHB
budgets of section 4. The write data has about 2.3 ns to reach the new
register at SS, the period less the input budget, the 150 ps of setup
uncertainty and the setup of the flip-flop. The read outputs have less
room, because the address decode and the read multiplexer of release 2.1
stay on their paths. A spare hop costs about 70 ps (section 17.4), and the
longest new path passes six spare gates, from the address register to
``ahb_rdata[3]``. Hold on the new paths needs no delay cell. The slack of
the new endpoints, as the metal-only stage times them on layout trial e4,
is listed below.

===============================  ==========  =========
Endpoint                         Setup (ps)  Hold (ps)
===============================  ==========  =========
``spare_r03c03_sdfh0`` D         +1,925.0    +74.2
``spare_r03c03_sdfh0`` SI        +4,748.3    +20.6
``u_regs.registers_q[2097]`` SI  +4,694.6    +39.0
``ahb_rdata[3]``                 +777.0      +82.9
``ahb_rdata[8]``                 +883.3      +61.8
``ahb_rdata[9]``                 +841.9      +76.8
===============================  ==========  =========

The worst endpoints of the block are those of release 2.1, with the slack
that the flow's own timing gives its final layout, +25.7 ps of setup at SS
on a core_clk path of the sync scheduler and +10.2 ps of hold at FF. The
sign-off figures are given in the run record of release 2.2.

18.5 Targets of release 2.2
---------------------------

Every target of the requirements and of release 2.1 holds on the release
2.2 layout, in every mode and at both corners. The targets added by release
2.2 are given below against the figures of release 2.1 (sign-off run s13).
The results are given in the README and in the run record of release 2.2.

=========================================  ===========  ============================================
Figure                                     Release 2.1  Target of release 2.2
=========================================  ===========  ============================================
Cells added, removed, moved or resized                  0 (frozen base layers)
against release 2.1
Layers changed                                          at most V0 to V3 and M1 to M4, with V4 to V9
                                                        and M5 to M9 unchanged
New function                                            ``BUS_ERROR`` and ``ID.REVISION`` as in
                                                        section 18.1, at the ports
Other endpoints                                         every port but ``ahb_rdata[3]``, ``[8]`` and
                                                        ``[9]``, and the next state of every
                                                        register, equal to release 2.1
Worst setup slack at SS, every mode        +30.0 ps     at least +20 ps
Hold slack at SS and FF, every mode        +10.0 ps     at least 0
hclk skew, new sink included               13.7 ps      at most 60 ps
Power on the sign-off workload, TT         77.966 mW    at most 78.5 mW
hclk scan chain                            2,140        2,141 flip-flops, shifting in ``shift``
DRC windows whose GDS changed                           each reached by a draw, within a budget of
                                                        24 draws set beforehand
=========================================  ===========  ============================================

Sign-off compares the release 2.2 final netlist with the synthesized
patched RTL and with the patched RTL. The project's own proof compares the
release 2.2 and 2.1 final netlists with the new register and the three
``ahb_rdata`` bits left out. The bench cases of the new bit run at the end of the errors
run of sign-off and alone as the ``bus_error`` run, which must fail on the
release 2.1 final netlist and pass on the release 2.2 one. The scan check
counts the new chain length, and the spare check lists the spares used. A
DRC draw checks a random set of windows and cannot be aimed, so draws run
until every window whose GDS changed is reached, and a changed window that
no draw reached within the budget is listed with the hit rate of its row.

19 Release 3.0: the 1.875 GHz speed grade
=========================================

Release 3.0 runs the function of release 2.2 at core_clk 1.875 GHz
(0.5333 ns), enc_clk 937.5 MHz and atb_clk 468.75 MHz, for the SoC's bin
with LPDDR5X-7500 memory, whose CK is 937.5 MHz. hclk and scan shift stay
at 5.0 ns. The pins, their order and the outline are those of release 2.2,
so the block replaces release 2.2 in the cluster unchanged. Release 2.2
remains the 1.6 GHz grade and is rebuilt from its commit.

19.1 Function and sources
-------------------------

The RTL is that of release 2.2: ``STATUS.BUS_ERROR`` and ``ID.REVISION`` =
2 (section 18.1) are now written in ``rtl/`` and no longer made in metal.
No RTL was changed for timing, so the function at the ports, the pipeline
of section 10 and the latency are those of release 2.2. The bench measures
17 core_clk cycles from retire to FIFO write, against the bound of 20.

19.2 Closure
------------

The first trial ran the release 2.2 RTL with the release 2.2 flow settings
at the new clocks. At placement, with ideal clocks, 568 endpoints missed by
up to 47.2 ps: the byte queue's transfer steering (``read_row`` and
``read_col`` to ``transfer_data``, 15 levels), the comparators, the sync
scheduler's gap count, ``clk_align`` into the divider enables, and the byte
rotation into the SRAM ``wdata_in`` pins on enc_clk (19 levels). No clock
gate enable failed. The clock stage's repair, which sizes every cell with
SLVT among the choices, closed every endpoint (+9.7 ps), and the routed
block kept +12.3 ps. No stage was added and no RTL changed.

That trial broke two limits instead: the SLVT share was 26.45% and the
utilization over the L 62.1%. The repair sizes the whole block, and the
repair on the routes did so again for 22 failing endpoints. The flow of
release 3.0 therefore:

1. repairs setup on the global and detailed routes only on the cells of
   the failing paths,
2. after the clock stage's repair, takes cells back by their slack in
   rounds from the most room down: a smaller size or LVT where a cell's
   outputs keep 70 ps, then LVT for SLVT cells with 35 to 70 ps where they
   keep 25 ps. A cell whose outputs fall under the margin goes back, and a
   round that lowers the worst slack by more than 1 ps is undone.

The trees of release 2.2 are kept. Their insertion is about 253 ps on
every clock of the family and their skew 9 to 16 ps, well inside 380, 450
and 60 ps, and the closure needed no skew used on purpose.

19.3 Area and power
-------------------

Utilization counts the cells and the SRAMs over the L-shaped core of
26,808 um2, so the frozen outline leaves 120 um2 of room from release
2.2's 61.55% to 62%. The recovery after the clock stage took 90 um2 of
sizes back, and the restricted repair on the routes avoided the 26 um2 of
sizing and the 3,100 SLVT cells that the whole-block repair added there.
Dynamic power grows with the clock, and the 32 mW of the sixteen SRAMs (2 mW
each) does not, so the power goal is (77.968 - 32) x 1.875 / 1.6 x 1.05 +
32 = 88.6 mW. With trace off, logic power stays within 40% of release
1.1's at the new clock: 32 + 0.40 x 41.80 x 1.875 / 1.6 = 51.6 mW.

19.4 Targets
------------

Every target of the requirements holds at the 1.875 GHz clocks, in every
mode and at both corners. The targets of release 3.0 are given below
against the figures of release 2.2 (sign-off run s14). The results are in
the README and in the run record of release 3.0.

===========================================  ===================  ============================================
Figure                                       Release 2.2          Target of release 3.0
===========================================  ===================  ============================================
core_clk, enc_clk, atb_clk in func           0.625, 1.25, 2.5 ns  0.5333, 1.0667, 2.1333 ns
Worst setup slack at SS, every mode          +30.0 ps             at least 0
Hold slack at SS and FF, every mode          +10.0 ps             at least 0
Endpoints with 70 ps of setup room           94.4%                reported by unit and clock, SRAM inputs and
                                                                  gate enables included; every hclk and
                                                                  atb_clk endpoint keeps 70 ps
Pins, pin order, outline                                          those of release 2.2 (frozen check)
Utilization over the L, spares included      61.55%               at most 62.0%
SLVT share of instances                      5.6%                 at most 25%, planned 15%
Power on the sign-off workload, TT           77.968 mW            at most 88.6 mW
Power with trace off, TT                     46.483 mW            at most 51.6 mW
Retire to FIFO write                         17 cycles            at most 20 cycles
Registers within 20 um of a spare cluster    every one            every one
Insertion, skew, crossing skew               298.9, 23.1, 16.6    at most 380 and 450 ps, 60 ps, 60 ps
                                             ps
===========================================  ===================  ============================================

The spare clusters are placed again on the new placement by the rule of
section 17.3. A change in metal at this grade has less room than at 1.6
GHz: the endpoints with less than 70 ps of setup room, most of them in
``u_byte_queue``, cannot take a fix through a spare without a repair.

20 Release 4.0: the joigny_te_lite derivative
=============================================

Release 4.0 adds a second level, ``joigny_te_lite``, for the family's
smaller SoC. Its cores trace fewer address ranges into a shallower buffer,
and its cluster places the debug block beside the encoder, not in a notch.
The level has four address comparators, the least that the requirements
accept, an 8 KiB FIFO in eight ``fakeregfile_128x64`` macros and a
rectangular outline, and it runs at the 1.6 GHz clocks of the requirements.
Its function, ports, port names, clock gating, scan chains and spare cells
are those of release 3.0, whose function is that of release 2.2
(``STATUS.BUS_ERROR``, ``ID.REVISION`` = 2).

``joigny_te`` stays release 3.0. Its synthesized netlist after the change
of ``te_pkg`` is byte for byte that of release 3.0 (MD5 beginning
66306ddc), so its layout is unchanged. In release 4.0 the top module was
``joigny_te`` in both levels. From release 4.1 the derivative's top module,
layout and views are named ``joigny_te_lite`` (section 20.12).

20.1 Sizes
----------

``te_pkg`` takes ``ADDR_COMPARATORS`` and ``FIFO_WORDS`` from the defines
``TE_ADDR_COMPARATORS`` and ``TE_FIFO_WORDS``, with the values of
``joigny_te`` as defaults, and derives every other size from them. The
design file of ``joigny_te_lite`` sets both defines and the 0.625 ns
period. The sizes of the two levels are listed below.

=====================  ================================  ===========  ==============
Size                   Source                            joigny_te    joigny_te_lite
=====================  ================================  ===========  ==============
``ADDR_COMPARATORS``   define ``TE_ADDR_COMPARATORS``    16           4
``FIFO_WORDS``         define ``TE_FIFO_WORDS``          1,024        512
``FIFO_BYTES``         16 x ``FIFO_WORDS``               16,384       8,192
``FIFO_BANKS``         ``FIFO_WORDS`` / 128              8            4
``BANK_BITS``          log2(``FIFO_BANKS``)              3            2
``ROW_BITS``           log2(128)                         7            7
``BYTE_POINTER``       log2(``FIFO_WORDS``) + 5          15           14
``COMPARATOR_GROUPS``  (``ADDR_COMPARATORS`` + 3) / 4    4            1
SRAM macros            2 x ``FIFO_BANKS``                16           8
``ID``                 0x200 + ``ADDR_COMPARATORS``      0x0000_0210  0x0000_0204
=====================  ================================  ===========  ==============

A comparator group is one C5 address copy, one shadow gate group and one
filter gate group (sections 15.1 and 16.1). ``joigny_te_lite`` has one of
each where ``joigny_te`` has four.

The registers of comparators 4 to 15 read 0 and ignore writes, as every
comparator register at or above ``ADDR_COMPARATORS`` does (section 9). A
word access to them is answered OKAY, and a write starts a shadow copy like
every accepted write (section 9.1). Software tells the two levels apart by
``ID``.

20.2 FIFO and pipeline
----------------------

The FIFO holds 512 words of 16 bytes in four 128-bit banks of two macros.
Word w lies in bank w mod 4, row w / 4. The byte pointer has 14 bits, 9
word bits and a wrap bit above the 4 byte bits. The packer writes at most
three consecutive words an enc_clk cycle, which fall in three different
banks, and the read side reads one word an atb_clk cycle, so no macro port
takes two accesses at one edge.

The overflow rule, the restart room and the idle flush are counted in bytes
and do not change. With ``atb_ready`` held low the level writes 8,224 bytes,
the 512 words and the two-word output buffer of the ATB master, before it
drops a byte.

The stage table of section 10 and the pipeline are unchanged, with one
address copy in C5. The latency from retire to FIFO write at 0.625 ns is
measured by the bench.

20.3 Clocks
-----------

``joigny_te_lite`` runs at the clocks of the requirements, which are those
of release 2.2. The functional constraints write the setup uncertainty as
3% of each period rounded up to the picosecond, and hold uncertainty is
8 ps. The shift and capture modes use the constraint files of
``joigny_te``. The clocks are listed below.

==========  ==========  ===================  =========  =========
Clock       func        Setup uncertainty    shift      capture
==========  ==========  ===================  =========  =========
core_clk    0.625 ns    19 ps                5.0 ns     5.0 ns
enc_clk     1.25 ns     38 ps                core_clk   core_clk
atb_clk     2.5 ns      75 ps                core_clk   core_clk
hclk        5.0 ns      150 ps               5.0 ns     5.0 ns
==========  ==========  ===================  =========  =========

The port budgets are those of section 4: 280 ps on the retire bundle, clock
control and divider phase, 1.0 ns on the ATB master and the timestamp, and
2.5 ns on the AHB-Lite slave.

20.4 First synthesis
--------------------

The first synthesis of ``joigny_te_lite``, flat as the flow runs it, gave
the figures below.

===================================  ==========================================
Figure                               First synthesis
===================================  ==========================================
Instances                            35,472, against the estimate of 57,000
Registers                            7,182
Area                                 7,317 um2, of it 2,247 um2 of macros
SLVT share of instances              6.5%
===================================  ==========================================

A census by unit, synthesized with the unit borders kept
(``make synth_units``), shows where the four comparators save. Its totals
are not those of the flat netlist. It is listed below.

===================================  ==========  ==============
Figure                               joigny_te   joigny_te_lite
===================================  ==========  ==============
Logic instances                      74,627      37,040
Logic area                           9,938 um2   5,158 um2
Registers of ``u_lane_pc``           3,384       1,848
Registers of ``u_regs``              2,133       573
Registers of ``u_shadow``            2,128       568
Instances of the filter              32,584      8,937
===================================  ==========  ==============

The 1,536 registers that ``u_lane_pc`` loses are three address copies of
512.

20.5 Outline
------------

The outline is a rectangle three wide to two high. The floorplan sizes it
from the synthesized cell area, the growth to routed cells and the macros
at 61.0% utilization over the core, the middle of the 60.0 to 62.0% band,
so that the estimate may miss by a point either way. The growth is that of
the release 3.0 layout of ``joigny_te``, 11,886 um2 of routed cells against
9,760 um2 synthesized. Widths step by 0.81 um, so the height is a whole
number of 0.54 um steps and the core holds whole rows. The derivation, as
the floorplan log gives it, is listed below.

=================================  =====================  ==========================================
Quantity                           Value                  Basis
=================================  =====================  ==========================================
Synthesized cells                  5,115.8 um2            cell outlines of the synthesized netlist
Growth to routed cells             1.22                   ``joigny_te`` release 3.0, 11,886 against
                                                          9,760 um2
Routed cells, estimate             6,241.3 um2
SRAM macros                        2,247.2 um2            8 x 8.36 um x 33.6 um
Planned utilization                61.0%
Core needed                        13,915.5 um2
Die W x H                          147.42 x 98.28 um      W = 1.5 H, W a multiple of 0.81 um
Core                               145.26 x 96.12 um      core margin 1.08 um, 13,962.4 um2
Utilization at the estimate        60.8%
=================================  =====================  ==========================================

The next smaller width, 146.61 um, gives a core of 13,806.5 um2, below the
need. The first full layout measured 61.4% over the core before fill.

20.6 Floorplan
--------------

The four banks stand as two rows of two in the northeast of the core, below
the north edge and west of an 8.64 um channel along the east edge for the
ATB master. Each bank is two macros facing one 8 um pin channel, the west
macro in MY and the east one in R0, as in ``joigny_te`` (section 13.3). The
channel holds the SRAM input hold buffers and the write and read clock
gates of the bank. The rows are 8.64 um apart. The places of the west
macros are listed below. Each east macro stands 16.36 um to the east of
its west macro.

======  ===========  ==========  ===============
Bank    x (um)       y (um)      Words
======  ===========  ==========  ===============
0       87.210       63.600      w mod 4 = 0
1       112.968      63.600      w mod 4 = 1
2       87.210       21.360      w mod 4 = 2
3       112.968      21.360      w mod 4 = 3
======  ===========  ==========  ===============

The banks could also stand in one row along the north edge. A wire
estimate written before the placement trial, Manhattan from the packer to
the banks and from the banks to the ATB master, favoured the row by 7%. A
placement trial of each arrangement found the opposite. Its figures are
listed below.

========================================  ===============  ===============
Figure                                    Two rows of two  One row
========================================  ===============  ===============
Wire estimate before the trial            62,704 bit-um    58,614 bit-um
FIFO write nets, placed                   34,209 um        54,069 um
FIFO read nets, placed                    12,725 um        10,163 um
FIFO nets in all, placed                  46,934 um        64,231 um
core_clk WNS after placement              -10.4 ps         -22.0 ps
========================================  ===============  ===============

The banks therefore stand as two rows of two, with 27% less FIFO wire. The
estimate missed because the placer put the packer beside the southwest
corner of the banks, not under the middle of a row.

20.7 Pins
---------

The pins follow the floorplan of the smaller cluster. The retire bundle
faces the core on the south edge, the ATB master and the timestamp face
the debug block on the east edge, and the AHB-Lite slave faces the fabric
on the west edge. The north edge has no pin. The groups are listed below.

==================================  =====  =====  =====  ==================
Group                               Pins   Edge   Layer  Stretch
==================================  =====  =====  =====  ==================
Retire bundle and clock control     257    south  M5     0.15 W to 0.85 W
``clk_phase`` and ATB master        147    east   M4     0.30 H to 0.97 H
Timestamp                           64     east   M4     0.03 H to 0.28 H
AHB-Lite slave                      88     west   M4     0.35 H to 0.90 H
Test                                18     west   M4     0.03 H to 0.22 H
Total                               574
==================================  =====  =====  =====  ==================

Each group is spread evenly over its stretch, each pin on a track of its
layer. ``core_clk``, ``clk_align`` and ``core_rst_n`` are placed in the
middle of the retire pins. ``atb_rst_n`` is among the ATB pins and ``hclk``
among the AHB-Lite pins.

20.8 Regions
------------

The regions follow the data flow from the retire pins on the south edge to
the ATB pins on the east edge. The cells are placed by timing, with no
fences. The regions are listed below.

=====================================  ============================================================
Logic                                  Place
=====================================  ============================================================
Input registers and lane addresses     band along the south edge, under the retire pins
(C1 to C4)
Comparator group with its C5 address   above the input band
copy (C5 to C7)
Packetizer, context, sync scheduler    above the filter
and byte queue (C8 to C10)
Packer                                 between the byte queue and the FIFO
FIFO macros and control                northeast of the core
ATB master and timestamp capture       between the FIFO and the east edge
Clock generation and crossing          at the southwest corner of the FIFO, between the packer
registers of the three trees           and the banks
AHB-Lite slave, registers, shadows     along the west edge
=====================================  ============================================================

The two clock gates of ``te_clkgen`` stand 4 um out from the southwest
corner of the FIFO, so the divided trees start close to the packer, the
banks and the ATB master, and the crossing registers share one small area.

20.9 Grid, spares, scan and clock trees
---------------------------------------

The power grid, the taps, the spare cluster rule, the scan chains and the
clock tree targets are those of ``joigny_te`` (sections 12, 13.5, 14 and
17). The grid has the same layers, widths and pitches over the rectangle,
with the supply pins on M8 and M9, and the static drop analysis adds 2 mW
to each of the eight macros. Every register lies within 20 um of a spare
cluster. The scan chains are seven on the synchronous family and one on
hclk. The figures of the first full layout are listed below.

=============================================  =====================
Figure                                         First full layout
=============================================  =====================
Utilization over the core, before fill         61.4%
Spare clusters                                 36, with 540 cells
Farthest register from a cluster centre        17.77 um
Mean insertion at SS, core_clk                 251.6 ps
Mean insertion at SS, enc_clk                  249.9 ps
Mean insertion at SS, atb_clk                  252.7 ps
Mean insertion at SS, hclk                     135.9 ps
=============================================  =====================

20.10 Power targets
-------------------

Power is set against release 2.2, the 1.6 GHz grade of ``joigny_te``, less
what the derivative removes, as the power records by group of releases 1.1
and 2.0 measured it. Each SRAM is counted at its Liberty power plus 2 mW
(section 13.5). The derivation is listed below in mW.

=========================================================  ==========  ==========
Item                                                       Workload    Trace off
=========================================================  ==========  ==========
Release 2.2, sign-off run s14                              77.968      46.483
Eight macros, 2 mW each added by sign-off                  -16.00      -16.00
Eight macros, idle Liberty power                           -1.03       -1.03
Three quarters of the filter, 0.75 x (1.74 + 5.45)         -5.39
Three of four address copies, 9.78 x 1,536 / 3,384         -4.44
Three quarters of the comparators, gated                               -0.08
Estimate                                                   51.1        29.4
Target                                                     52.0        30.0
=========================================================  ==========  ==========

With trace off the comparators, the address copies and the shadows are
already gated, and the retire stage, the lane address recurrence and the
clock trees keep their power, so the macros make almost all of the
saving. The trace-off figure is taken in the derivative's own trace-off window of its
filter run, found as for ``joigny_te`` (section 16.6). The filter run of
``joigny_te_lite`` makes fewer register writes before its trace-off step,
so the window of ``joigny_te`` would fall in traffic with trace on.

20.11 Targets
-------------

Every target of the requirements holds for ``joigny_te_lite`` at 1.6 GHz,
in every mode (func, shift and capture) and at both corners. The limits are
the locked limits of the level, and its sign-off configuration adds the
power goal and the modes. The targets are given below against the figures
of release 2.2 (sign-off run s14). The results will be given in the README
and in the run record of release 4.0.

==========================================  ====================  ==============================================
Figure                                      Release 2.2           Target of ``joigny_te_lite``
==========================================  ====================  ==============================================
Sign-off verdict                            ``SIGNOFF PASS``      ``SIGNOFF PASS``
core_clk, enc_clk, atb_clk in func          0.625, 1.25, 2.5 ns   0.625, 1.25, 2.5 ns
Worst setup slack at SS, every mode         +30.0 ps              at least 0
Hold slack at SS and FF, every mode         +10.0 ps              at least 0
Endpoints with 70 ps of setup room          94.4% (release 2.1)   reported by unit and clock, and every hclk
                                                                  and atb_clk endpoint keeps 70 ps
Utilization, spares included                61.55% over the L     60.0% to 62.0% over the rectangle
SLVT share of instances                     5.6%                  at most 25%, planned at most 10%
Power on the sign-off workload, TT          77.968 mW             at most 52.0 mW
Power with trace off, own window, TT        46.483 mW             at most 30.0 mW
Retire to FIFO write                        17 cycles             at most 20 cycles
Retired instructions a core_clk cycle       8                     8
ATB bytes an atb_clk cycle                  16                    16
Insertion, core_clk and divided clocks      298.9 / 284.9 ps      at most 380 / 450 ps
Skew in each domain, at crossing registers  23.1 ps, 16.6 ps      at most 60 ps in each
Static IR drop, 2 mW a macro                0.50%                 at most 3% a rail
Signal layers                               M1 to M7              M1 to M7
Instances                                   69,568 synthesized    reported against the estimate of 57,000,
                                                                  limit 114,000
Registers within 20 um of a spare cluster   every one             every one
Scan chains                                 7 family, 1 hclk      7 family, 1 hclk, shifting at 200 MHz
==========================================  ====================  ==============================================

The instance limit is twice the estimate, as for ``joigny_te`` (170,000
against 85,000), and is a ceiling against growth.

20.12 Name of the derivative
----------------------------

Release 4.1 names the derivative ``joigny_te_lite`` in its RTL elaboration,
its synthesized and routed netlists, its database and DEF, the top cell of
its GDS, the macro of its abstract, the library cells of both Liberty models,
both SPEF files and its constraint views. Release 4.0 named it
``joigny_te``, so a library or an SoC netlist could not hold both levels,
and a view read into the wrong flow was taken for the other level without a
message. Function, ports, pins, outline, macro places, ``ID`` and every
timing target are unchanged.

The top module of ``rtl/joigny_te.sv`` is ``joigny_te`` unless the define
``TE_LITE`` is set, which the derivative's design file sets beside the sizing
defines. Both module lines are written out in the file, one for each level.
A module named by a macro was tried first, and sign-off's mutant run, which
finds the top by its text, then simulated the unchanged top beside the
mutated copy and caught none of its 30 mutants (trial run ln1). One source text
keeps the instance names of release 4.0 inside the level
(``u_clkgen.u_enc_gate.u_cell`` and the rest), which the derivative's
constraints, floorplan queries, regions, scan order and spare clusters name.
A wrapper module would add a level of hierarchy to every instance name, and
a rename after synthesis would leave the RTL, the testbench and the
equivalence proof on the old name. Every testbench instantiates
``joigny_te_lite`` when ``TE_LITE`` is set and ``joigny_te`` otherwise, so
the same bench runs at both levels on the RTL and on every netlist.

``joigny_te``'s synthesized netlist stays byte for byte that of release 3.0
(MD5 beginning 66306ddc), and its layout that of release 3.0. The
derivative's synthesized netlist is release 4.0's with the module name
changed, and its layout is release 4.0's geometry. With the design name
replaced by ``joigny_te``, its DEF and GDS equal those of release 4.0 byte
for byte. In the GDS only the top cell's name record differs. The views of
both levels are checked for their names, merged and linked in one timing
session, as the integration notes describe (section 16).


21 Release 4.2: reset mends
===========================

Release 4.2 mends six faults around the resets and times two test-mode
paths, in one new layout of each level. Ports, pins, outline, macro places,
``ID`` and every target are unchanged. To close ``joigny_te``'s timing the
sync scheduler copies the ``SYNC_PERIOD`` shadow before its gap adders, so a
new period acts one core_clk cycle later, within the window of the port
behaviour document, section 7.2.

The faults are listed below with the rule that each broke and its mend.

====  ==============================================  ==================================  ============================================
No.   Fault                                           Rule broken                         Mend
====  ==============================================  ==================================  ============================================
1     An overflow restart owed at a core reset        section 3.1, port behaviour         A core reset clears the owed restart.
      survived it, and the first traced bundle        document, sections 4.2, 7.3, 8.5
      after the release was lost.
2     A core reset that met a PAD close wrote PAD     port behaviour document, sections   The ALIGN close takes the edge.
      for ALIGN.                                      4.1, 4.5
3     A sync request sampled while the core reset     port behaviour document, sections   The request capture has no reset.
      was carried down to C7 was lost.                4.3, 5.4, 8.1
4     An ATB reset that ended after a core reset      port behaviour document, sections   The ATB reset is decided on core_clk beside
      got no OVERFLOW when a ``clk_align`` hold       2.2, 8.4                            the core reset.
      fell at the core release.
5     An ATB reset while an earlier overflow          section 9.2, port behaviour         ``OVERFLOWED`` is set where each ATB reset
      restart was owed did not set ``OVERFLOWED``.    document, sections 7.3, 8.4         starts.
6     A clear of ``OVERFLOWED`` written just before   sections 3.1, 9.2, port behaviour   ``ahb_rst_n`` reaches the core_clk shadows
      ``ahb_rst_n`` was lost.                         document, section 8.5               through an hclk register.
====  ==============================================  ==================================  ============================================

Hold between hclk and core_clk is checked in shift and capture and waived
in func only, and ``scan_en`` and ``scan_mode`` are timed in capture with
their 2.0 ns budget. Buffers at the root of hclk's tree start it at least
15 ps after core_clk reaches the shadows (sections 11.2, 12.2 and 14.2).

Each fault has a directed case in ``tests/reset_faults`` that fails on the
release 4.1 RTL and passes on release 4.2.

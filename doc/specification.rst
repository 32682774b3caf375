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
packets. The stream is packed into 16-byte words, buffered in a 16 KiB FIFO
of sixteen SRAM macros, and drained by an AMBA ATB master to the cluster's
trace funnel. A 32-bit AHB-Lite slave on the fabric clock holds the
configuration.

The encoder never stalls the core. When the stream cannot be kept, trace is
dropped and the stream restarts with an overflow packet and a full
synchronization.

The block is hardened as one level, ``joigny_te``. The number of address
comparators is set by ``ADDR_COMPARATORS`` in ``te_pkg`` (4 to 16).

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
core_clk    port ``core_clk``                   0.625 ns   5.0 ns
enc_clk     ``core_clk`` divided by 2           1.25 ns    core_clk
atb_clk     ``core_clk`` divided by 4           2.5 ns     core_clk
hclk        port ``hclk``                       5.0 ns     5.0 ns
==========  ==================================  =========  ==========

``phase`` advances by one on every ``core_clk`` rising edge. ``enc_clk`` is
high while ``phase[0]`` is 0 and ``atb_clk`` is high while ``phase[1]`` is 0,
so enc_clk rises on the edges that load phase 0 or 2, and atb_clk rises on
the edges that load phase 0. Every atb_clk rising edge is therefore an
enc_clk and a core_clk rising edge. ``clk_phase[1:0]`` is a registered copy
of ``phase`` and reads the value loaded at the last core_clk edge, so a
core_clk edge after which ``clk_phase`` reads 0 is a rising edge of all three.

Each divided clock leaves through a clock mux wrapper (``te_clock_mux``) that
selects ``core_clk`` while ``scan_mode`` is 1.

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

While the counter holds, the byte queue releases no bytes (section 6.3), so
each half of the transfer register is written once per enc_clk capture.

The phase is undefined until the first pulse. The cluster clock controller
gives one during the power-on reset.

2.3 Modes
---------

==========  ==============  ============  ==========================================
Mode        ``scan_mode``   ``scan_en``   Clocking
==========  ==============  ============  ==========================================
func        0               0             core_clk 1.6 GHz, dividers active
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
core_rst_n     core_clk    32 core_clk cycles        Clears the encoder pipeline, the byte queue,
                                                     the transfer register and the packer. The
                                                     FIFO write pointer keeps its value. A partial
                                                     word is closed with PAD bytes (section 7.4),
                                                     so every word already written still drains.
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
                                                     which disables trace. The shadows take the
                                                     reset values through a synchronizer into
                                                     core_clk. ``ahb_readyout`` is high and no
                                                     transfer is accepted. The encoder stops at a
                                                     bundle boundary.
=============  ==========  ========================  ============================================

``core_rst_n`` and ``atb_rst_n`` low together clear both FIFO pointers.
No port accepts a transfer while the logic behind it is in reset.

4 Ports
=======

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs carry 4 fF. Budgets
count from the mean clock arrival at the port registers.

==============  =================================================  ========  =================  =================
Interface       Ports                                              Clock     Budget             Edge
==============  =================================================  ========  =================  =================
Retire bundle   ``rt_*``                                           core_clk  input 280 ps       south
Clock control   ``core_clk``, ``clk_align``, ``core_rst_n``        core_clk  input 280 ps       south
Divider phase   ``clk_phase[1:0]``                                 core_clk  output 280 ps      notch, west side
ATB master      ``atb_*``                                          atb_clk   1.0 ns in and out  notch, west side
Timestamp       ``ts_value[63:0]``                                 atb_clk   input 1.0 ns       notch, south side
AHB-Lite slave  ``hclk``, ``ahb_*``                                hclk      2.5 ns in and out  west
Test            ``scan_mode``, ``scan_en``, ``scan_in``,           shift     2.0 ns             west, south end
                ``scan_out``
==============  =================================================  ========  =================  =================

4.1 Port list
-------------

==================  =====  =====  =========================================================
Port                Dir    Width  Function
==================  =====  =====  =========================================================
core_clk            in     1      Core clock, 1.6 GHz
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
scan_mode           in     1      Test mode, selects core_clk for the divided clocks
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
of the next bundle to ``rt_target0``.

5.3 Protocol errors
-------------------

A bundle with more live discontinuities than it has targets (three, or two in
a restart bundle) is a protocol error. The encoder then sets ``STATUS.ERROR``,
traces nothing of that bundle and holds the address unknown. While the
address is unknown no bundle is traced. The next bundle with ``rt_restart``
set clears ``STATUS.ERROR`` and makes the address known again. The address is
also unknown after ``core_rst_n``.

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

Multi-byte fields are little-endian. The header byte names the packet.

================  ===========  ======  ======================================================
Packet            Header       Bytes   Payload
================  ===========  ======  ======================================================
ALIGN             0x00 x 12,   13      none
                  then 0x80
OVERFLOW          0x02         1       none
SYNC              0x03         22      address (8), context (5), timestamp (8)
CONTEXT           0x04         6       context (5)
EXCEPTION         0x05         2       exception code of the last live lane (bits 5:0)
BLOCK             0x10 to 0x1F 3 or 4  see below
TARGET            0x20 + n-1   1 + n   low n bytes of the target, n = 1 to 8
TRACE_ON          0x28 + n-1   1 + n   low n bytes of the address of lane 0, n = 1 to 8
PAD               0xFF         1       none
================  ===========  ======  ======================================================

Context field (5 bytes): VMID in bytes 0 and 1, ASID in bytes 2 and 3, and
byte 4 holds EL in bits 1:0, SS in bits 3:2 and ISA in bit 4 (bits 7:5 are 0).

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

The ALIGN sequence never occurs inside packet data, because every header
other than ALIGN's is non-zero and no payload field is longer than eight
bytes. A decoder recognizes twelve 0x00 bytes followed by 0x80 in any state,
drops a packet that it had not finished, and parses on from the byte after
0x80. PAD is ignored wherever a header is expected.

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

The SYNC packet carries the address of lane 0 of its bundle, the bundle's
context, and the timestamp. The timestamp is the value of ``ts_value``
sampled on an atb_clk edge at most 8 core_clk cycles before the bundle left
C8. A SYNC resets the byte count to the size of the RESTART slot.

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

The FIFO holds 1,024 words of 16 bytes in sixteen ``fakeregfile_128x64``
macros behind the ``te_fifo_ram`` wrapper. Two macros form one 128-bit bank
(bytes 0 to 7 in the first, 8 to 15 in the second). Word w lies in bank
w mod 8, row w / 8. The write pointer counts bytes (14 bits, one wrap bit).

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
* ``core_rst_n`` is asserted.

The read side asks for a close when the FIFO holds no complete word and a
partial word exists, and either ``atb_afvalid`` is high or the FIFO has been
so for ``IDLE_TIMEOUT`` atb_clk cycles (0 disables the time-out).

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

9 Registers
===========

Registers are 32 bits, at word addresses on the AHB-Lite slave. Only word
accesses (``ahb_size`` = 2) are accepted; any other size gets an ERROR
response. Unused addresses read 0 and ignore writes. Reads return the
hclk-side values.

==========  ================  ======  =======  ===========================================
Address     Register          Access  Reset    Fields
==========  ================  ======  =======  ===========================================
0x000       CTRL              RW      0        bit 0 TRACE_EN
0x004       STATUS            RO      --       bit 0 ERROR, bit 1 OVERFLOWED (sticky,
                                               cleared by core_rst_n), bit 2 COPY_BUSY
0x008       EL_FILTER         RW      0xF      bits 3:0, trace at exception level n
0x00C       SYNC_PERIOD       RW      1024     bits 15:0, bytes between syncs, 0 off
0x010       ATB_ID            RW      0x10     bits 6:0
0x014       IDLE_TIMEOUT      RW      64       bits 15:0, atb_clk cycles, 0 off
0x018       ID                RO      --       bits 4:0 ADDR_COMPARATORS
0x100+32n   ACMP_LOW_LO(n)    RW      0        low bound, bits 31:0
0x104+32n   ACMP_LOW_HI(n)    RW      0        low bound, bits 63:32
0x108+32n   ACMP_HIGH_LO(n)   RW      0        high bound, bits 31:0
0x10C+32n   ACMP_HIGH_HI(n)   RW      0        high bound, bits 63:32
0x110+32n   ACMP_CTRL(n)      RW      0        bit 0 ENABLE, bit 1 EXCLUDE
==========  ================  ======  =======  ===========================================

Comparator registers above ``ADDR_COMPARATORS`` read 0 and ignore writes.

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

10 Pipeline and latency
=======================

The stages from the retire pins to the SRAM write are listed below.

=========  =============================================================  ==========
Stage      Work                                                           core_clk
=========  =============================================================  ==========
C1         Input registers                                                1
C2         Live mask, discontinuities, segment of each lane, size sums   1
C3         Address recurrence and the three segment bases                 1
C4         Lane addresses                                                 1
C5         Address copies beside the four comparator groups               1
C6, C7     Comparison, then the traced mask                              2
C8         Packets and their lengths                                      1
C9, C10    Slot offsets, then byte steering into the queue                2
Queue      Wait in the queue, 80 bytes at 16 a cycle                      at most 5
E1, E2     Transfer capture, rotation, masked SRAM write                   at most 4
Total                                                                      at most 19
=========  =============================================================  ==========

The bound of 20 core_clk cycles holds with the phase counter running. A
phase hold from ``clk_align`` outside reset stops the queue for up to three
cycles and adds them to the bytes then in flight.

11 Crossings
============

Paths among core_clk, enc_clk and atb_clk are synchronous and timed, from a
register straight to a register. hclk crossings use ``te_sync``
two-flip-flop synchronizers, and the shadows are a qualified crossing behind
the request synchronizer. No multicycle path is used.

12 Test
=======

Every functional register is a scan flip-flop. The seven chains of the
synchronous family and the one chain of hclk never mix clock trees.
Synchronizer flip-flops are kept off the chains.

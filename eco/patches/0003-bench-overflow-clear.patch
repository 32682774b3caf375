From 0000000000000000000000000000000000000000 Mon Sep 17 00:00:00 2001
Subject: [PATCH] Testbench: STATUS.OVERFLOWED clear and ID.REVISION

---
 tb/README.rst      |  82 +++++++++-
 tb/joigny_te_tb.sv | 386 ++++++++++++++++++++++++++++++++++++++++++++-
 tb/te_tb_pkg.sv    | 338 +++++++++++++++++++++++++++++++++++++++
 3 files changed, 795 insertions(+), 11 deletions(-)

diff --git a/tb/README.rst b/tb/README.rst
index e2b1ae9..0f49599 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -97,7 +97,10 @@ checks the items below.
   reset, since the FIFO discards what was written before it.
 * Registers read back as written, bits without a field read 0, other sizes
   get a two-cycle ERROR, reads have no wait state and writes at most four,
-  and ``COPY_BUSY`` reads 0 by the third STATUS read after a write.
+  and ``COPY_BUSY`` reads 0 by the third STATUS read after a write. ``ID``
+  reads ``ADDR_COMPARATORS`` and the revision, 1, in bits 11:8.
+* Every STATUS read returns an ``OVERFLOWED`` value that the rules of
+  section 2.3 allow.
 * PAD where a header is expected never stands at byte 0 of a word, since a
   close fills a word from inside it to its end, so a close at a core reset
   ends in the word in which its ALIGN ends.
@@ -108,6 +111,50 @@ checks the items below.
 * No SRAM row is written and read at one edge, and no control output is
   unknown once its reset has acted.
 
+2.3 Overflow status
+-------------------
+
+The bench records every STATUS read, every clear (an accepted STATUS write
+with bit 1 set), every reset and every atb_clk edge that samples
+``atb_rst_n`` low. At the end of the run, when the stream has shown every
+loss, each read is judged against every order of these events that the
+port behaviour document allows (sections 7.3, 7.4 and 8.5). The events and
+their timing are listed below.
+
+=============================  ================================================================
+Event                          Timing used by the check
+=============================  ================================================================
+Overflow with OVERFLOW on the  Set from R of the first bundle skipped after the last delivered
+next bundle                    one, certain by five hclk cycles later. After an ATB reset or
+                               with a bundle that may be missing only a window is known, and
+                               the set may not happen.
+Bundles lost without OVERFLOW  Set may happen from the first lost bundle to the next delivered
+                               one.
+atb_clk edge with              Set from that edge, certain by five hclk cycles later unless
+``atb_rst_n`` low              ``core_rst_n`` is low at it or was released within four cycles.
+``core_rst_n``                 Clear at the first edge in reset. Sets that may fall into the
+                               reset may be lost.
+Clear                          Decided from H0 to six core_clk cycles after it. Applied for
+                               certain when no AHB reset starts within five hclk cycles after
+                               H0 and no trace can be lost from one cycle before H0 to six
+                               after it.
+=============================  ================================================================
+
+Trace can be lost from one cycle before the first lost bundle, the first
+low edge of an ATB reset or the start of a core reset, until 21 cycles after
+R of the restart bundle that ends the loss. A restart bundle leaves C8 by
+R + 8 and its bytes reach the packer by R + 20, and one cycle is kept for
+the edge of C.
+
+A clear never hides an overflow whose restart bundle has R at or after its
+H0, because that overflow is detected after C or is still pending at C. A
+read returns a value that the core side held within the three hclk cycles
+before its data phase, and never one from before a core reset that ended
+ahead of it. A clear counts only for reads from the read that first returns
+``COPY_BUSY`` 0, or from four hclk cycles after H0, and that first read
+already shows its outcome. The run prints how many reads were judged and
+how many clears were applied for certain.
+
 3 Runs
 ======
 
@@ -131,10 +178,15 @@ sync               Sync period from 90 to 233 bytes with two indirect branches b
                    forced one comes too early to answer it, trace enable from 0 to 1
 overflow           Two unrelated 64-bit targets in every bundle with ATB ready [R2-1], a FIFO
                    filled and released at every cycle offset, long address packets cut by the
-                   drop [DR-4, R2-2], ``STATUS.OVERFLOWED`` set and cleared by a core reset
+                   drop [DR-4, R2-2], ``STATUS.OVERFLOWED`` set and cleared by a core reset,
+                   a STATUS write with bit 1 at 0, a clear with no trace lost and one with
+                   the bit at 0, a clear with ATB stalled and the FIFO full (refused) and
+                   after the restart, a clear followed by an overflow, then the clear sweep
+                   (below)
 errors             Exceptions on every lane and on lane 0, valid bits after the prefix, three
                    discontinuities with ``STATUS.ERROR`` and silence until a restart [DR-5],
-                   ERROR cleared by a core reset, AHB sizes, IDLE and BUSY, unused addresses
+                   ERROR cleared by a core reset, AHB sizes, IDLE and BUSY, unused addresses,
+                   ``ID`` with its revision, a write of all ones to STATUS
 filter             Include and exclude ranges on their bounds, odd bounds, a single address,
                    inverted bounds, disabled ranges, the EL filter, addresses that wrap at
                    2^64, all comparators at once, trace off, then a sweep of each comparator
@@ -145,7 +197,11 @@ resets             Each reset alone in mid-traffic with non-zero pointers [DR-6]
                    reset [DR-8], a core reset at each of the 16 byte offsets of the write
                    pointer, reached by a flush and 3-byte BLOCKs with the idle time-out off,
                    two core resets with fewer than 13 bytes free and nothing written in the
-                   reset, one with ATB ready again during the reset and one after the restart
+                   reset, one with ATB ready again during the reset and one after the restart,
+                   a clear during an ATB reset (refused), a STATUS read, a write with bit 1
+                   at 0 and a clear in the first hclk cycle after each reset, a clear in
+                   flight at a core reset that starts from eight cycles before its H0 to
+                   eight after it (``OVERFLOWED`` reads 0 after the reset)
 reset_lengths      Every reset at its minimum length, alone and all three together, started
                    in each core_clk cycle of an atb_clk cycle, and the core and ATB resets
                    together with the ATB reset ending six cycles later
@@ -155,8 +211,11 @@ align              ``clk_align`` at each phase out of reset with traffic and a q
 shadow             AHB reset after one, two and three shadow copies [DR-8], AHB reset in each
                    of the first four hclk cycles of a copy with the acknowledge rising and
                    falling, then ``COPY_BUSY`` at 0 and a write without wait states at once,
-                   register reads and writes while tracing, ``ATB_ID`` changes, writes that
-                   wait for a copy
+                   a clear in flight at an AHB reset that starts one to four hclk cycles
+                   after its H0, with ``OVERFLOWED`` at 1 from an ATB reset and at 0, then
+                   ``COPY_BUSY`` at 0 and a later clear applied, a clear in flight at core
+                   and AHB resets together, register reads and writes while tracing,
+                   ``ATB_ID`` changes, writes that wait for a copy
 random             Forty random steps of resets, pulses, requests, flushes, ready patterns,
                    program knobs, filters and protocol errors
 =================  ===========================================================================
@@ -164,6 +223,17 @@ random             Forty random steps of resets, pulses, requests, flushes, read
 The latency bound is asserted on every delivered bundle in every run [DR-11],
 and each run prints its worst case.
 
+The clear sweep of the overflow run first measures how many bundles of
+PROGRAM_TWO_FAR, two far targets each and one a cycle, fill the byte queue
+(13 with seed 1). Each step then writes a clear and starts such a burst so
+that its first lost bundle lies from 48 cycles before the clear's H0 to 12
+after it, one cycle further each step. Eight single lanes carry the restart
+and a flush sends it, so the decoder sees the loss before the step ends. The
+last STATUS read of a step must return 1 when the restart bundle has R at or
+after H0, and 0 when it has R more than 22 cycles before H0. Between the two
+either value is accepted. The run prints the offsets reached and how many
+steps fell in each class.
+
 The comparator sweep of the filter run sends restart bundles of eight
 sequential lanes, one a cycle, and holds back while more than 8 KiB wait in
 the FIFO. For each comparator it first writes a distinct value to each of
diff --git a/tb/joigny_te_tb.sv b/tb/joigny_te_tb.sv
index fb7d40d..32303a3 100644
--- a/tb/joigny_te_tb.sv
+++ b/tb/joigny_te_tb.sv
@@ -124,6 +124,7 @@ module joigny_te_tb;
     core_program = new(rng);
     sb      = new(period);
     sb.verbose = verbose;
+    sb.hclk_period = hclk_period;
     te_sram_monitor_pkg::record_reads = 1'b1;
   end
 
@@ -205,7 +206,9 @@ module joigny_te_tb;
 
   // ATB bookkeeping
   te_trace_bundle atb_marker = null;
+  realtime      core_reset_start = 0.0;
   realtime      core_release_time = 0.0;
+  realtime      atb_release_time = 0.0;
   bit           waiting_valid = '0;
   logic [127:0] waiting_data = '0;
   logic [6:0]   waiting_id = '0;
@@ -325,6 +328,8 @@ module joigny_te_tb;
     bit beat;
 
     atb_cycle++;
+    if (!atb_rst_n)
+      sb.status_atb_low(last_rise, core_rst_n);
 
     // Timestamp and sync request sampled at this edge
     if (ts_pending)
@@ -431,6 +436,7 @@ module joigny_te_tb;
         written_base       = te_sram_monitor_pkg::byte_writes;
         received_base      = sb.bytes_received;
         flush_counts_valid = 1'b1;
+        atb_release_time = last_rise + 4 * period;
         if (verbose)
           $display("%0t ATB reset released at the next atb_clk edge", $realtime);
         if (atb_marker != null)
@@ -485,6 +491,7 @@ module joigny_te_tb;
       if (core_rst_n) begin
         if (verbose)
           $display("%0t core reset", $realtime);
+        core_reset_start = capture;
         sb.model.core_reset(capture);
         core_program.need_restart = 1'b1;
       end
@@ -497,6 +504,7 @@ module joigny_te_tb;
     release_cycle = core_rst_n && was_in_reset;
     if (release_cycle) begin
       core_release_time = capture;
+      sb.status_core_reset(core_reset_start, capture);
       if (atb_rst_n && flush_counts_valid)
         sb.restart_from = received_base + te_sram_monitor_pkg::byte_writes - written_base;
       if (verbose)
@@ -573,7 +581,7 @@ module joigny_te_tb;
       12'h00C: return 32'h0000_FFFF;
       12'h010: return 32'h0000_007F;
       12'h014: return 32'h0000_FFFF;
-      12'h018: return 32'h0000_001F;
+      12'h018: return 32'h0000_0F1F;
       default: ;
     endcase
     if (address < 12'h100)
@@ -596,7 +604,7 @@ module joigny_te_tb;
       12'h00C: return mirror_sync_period;
       12'h010: return mirror_atb_id;
       12'h014: return mirror_idle_timeout;
-      12'h018: return ADDR_COMPARATORS;
+      12'h018: return ADDR_COMPARATORS | (ID_REVISION << 8);
       default: ;
     endcase
     if (address < 12'h100)
@@ -661,11 +669,17 @@ module joigny_te_tb;
     return value;
   endfunction
 
-  // One transfer with an idle cycle after it
+  // One transfer with an idle cycle after it. With at_once set the caller
+  // is at a falling edge of hclk and the address phase starts there.
+  realtime address_time;
+  realtime written_time;
+
   task automatic ahb_access(input bit write, input bit [11:0] address, input bit [2:0] size,
-                            input bit [31:0] wdata, output bit [31:0] rdata, output bit error);
+                            input bit [31:0] wdata, output bit [31:0] rdata, output bit error,
+                            input bit at_once = 1'b0);
     int waits = 0;
-    @(negedge hclk);
+    if (!at_once)
+      @(negedge hclk);
     ahb_sel   = 1'b1;
     ahb_trans = 2'b10;
     ahb_addr  = address;
@@ -681,6 +695,7 @@ module joigny_te_tb;
         break;
       end
     end
+    address_time = $realtime;
     @(negedge hclk);
     ahb_sel   = rng.chance(200);
     ahb_trans = 2'b00;
@@ -704,8 +719,17 @@ module joigny_te_tb;
         break;
       end
     end
+    written_time = $realtime;
     if (waits > ahb_waits_max)
       ahb_waits_max = waits;
+
+    // STATUS reads and clears for the overflow status check
+    if (size == 3'd2 && !error && address[11:2] == 10'h001) begin
+      if (!write)
+        sb.status_read(address_time, rdata[2:0]);
+      else if (wdata[1])
+        sb.status_clear(written_time);
+    end
     if (!error && !write && $isunknown(rdata))
       fail($sformatf("ahb_rdata unknown at %h", address));
 
@@ -851,6 +875,7 @@ module joigny_te_tb;
       if (i == 0) begin
         if (verbose)
           $display("%0t AHB reset", $realtime);
+        sb.status_ahb_reset($realtime);
         sb.model.mark_optional_since($realtime - 16.01 * period);
         mirror_reset();
         sb.model.set_config(mirror_config());
@@ -956,6 +981,221 @@ module joigny_te_tb;
       fail($sformatf("STATUS %b, expected %b under mask %b (%s)", status, value, mask, what));
   endtask
 
+  // ==========================================================================
+  // Overflow status
+  // ==========================================================================
+  localparam int ID_REVISION = 1;
+
+  task automatic expect_overflowed(bit value, string what);
+    check_status(3'b010, {1'b0, value, 1'b0}, what);
+  endtask
+
+  // A clear, then STATUS until COPY_BUSY reads 0
+  task automatic clear_and_expect(bit expected, string what);
+    bit [2:0] status;
+    reg_write(12'h004, 32'h0000_0002);
+    for (int i = 0; i < 3; i++) begin
+      status_read(status);
+      if (!status[2])
+        break;
+    end
+    if (status[2])
+      fail($sformatf("STATUS.COPY_BUSY still set at the third read after a clear (%s)", what));
+    else if (status[1] != expected)
+      fail($sformatf("OVERFLOWED %0d once the clear is copied, expected %0d (%s)", status[1], expected, what));
+  endtask
+
+  // Falling edge of hclk ahead of the first rising edge after a time
+  task automatic hclk_edge_after(realtime after);
+    do
+      @(negedge hclk);
+    while ($realtime + hclk_period / 2 <= after);
+  endtask
+
+  // Read, write with bit 1 at 0, or clear of STATUS, from this falling edge
+  // of hclk or the next
+  task automatic status_access(int kind, output bit [2:0] status, input bit at_once = 1'b1);
+    bit [31:0] value;
+    bit        error;
+    case (kind)
+      0:       ahb_access(1'b0, 12'h004, 3'd2, 32'h0, value, error, at_once);
+      1:       ahb_access(1'b1, 12'h004, 3'd2, 32'hFFFF_FFFD, value, error, at_once);
+      default: ahb_access(1'b1, 12'h004, 3'd2, 32'h0000_0002, value, error, at_once);
+    endcase
+    if (error)
+      fail($sformatf("ERROR response to a STATUS access of kind %0d", kind));
+    status = value[2:0];
+  endtask
+
+  // STATUS access in the first hclk cycle after a core reset
+  task automatic core_reset_then_status(int kind);
+    realtime  release_edge;
+    bit [2:0] status;
+    core_reset_cycles = 32;
+    while (core_reset_cycles > 8)
+      @(tick);
+    release_edge = $realtime + (core_reset_cycles + 1.5) * period;
+    hclk_edge_after(release_edge);
+    status_access(kind, status);
+    if (kind == 0 && status[1])
+      fail("OVERFLOWED read 1 in the first hclk cycle after a core reset");
+  endtask
+
+  // STATUS access in the first hclk cycle after an ATB reset
+  task automatic atb_reset_then_status(int kind);
+    realtime  release_edge;
+    bit [2:0] status;
+    atb_reset_cycles = 8;
+    while (atb_reset_cycles > 1)
+      @(tick);
+    release_edge = last_rise + 12 * period;
+    hclk_edge_after(release_edge);
+    status_access(kind, status);
+    if (kind == 0 && !status[1])
+      fail("OVERFLOWED read 0 in the first hclk cycle after an ATB reset");
+  endtask
+
+  // Bundles with two far targets, one a cycle, overflow the byte queue. A
+  // few single lanes after them carry the restart.
+  task automatic far_burst(int length);
+    program_mode_t mode = core_program.mode;
+    core_program.mode = PROGRAM_TWO_FAR;
+    for (int i = 0; i < length; i++)
+      scripted.push_back(core_program.next());
+    core_program.mode = mode;
+    for (int i = 0; i < 8; i++) begin
+      repeat (3)
+        scripted.push_back(core_program.idle_bundle());
+      scripted.push_back(single_lane_bundle());
+    end
+  endtask
+
+  // A few single lanes carry any overflow restart still pending, and the
+  // FIFO is then left to drain
+  task automatic settle_stream();
+    ready_mode = READY_ALWAYS;
+    for (int i = 0; i < 4; i++) begin
+      repeat (3)
+        scripted.push_back(core_program.idle_bundle());
+      scripted.push_back(single_lane_bundle());
+    end
+    while (scripted.size() > 0)
+      @(tick);
+    wait_cycles(60);
+    drain(10);
+  endtask
+
+  task automatic wait_overflow_seen(longint seen, string what);
+    for (int i = 0; i < 4000 && sb.overflows == seen; i++)
+      @(tick);
+    if (sb.overflows == seen)
+      fail($sformatf("no OVERFLOW after %s", what));
+    wait_cycles(80);
+  endtask
+
+  // A burst pushed at a falling edge of core_clk starts at the second
+  // rising edge after it
+  task automatic burst_at(realtime start, int length);
+    while (last_rise + 2 * period < start - 0.5 * period)
+      @(tick);
+    far_burst(length);
+  endtask
+
+  // Clear sweep results
+  int sweep_must_one;
+  int sweep_must_zero;
+  int sweep_either;
+  int sweep_offset_min = 1000;
+  int sweep_offset_max = -1000;
+  bit sweep_offsets [96];
+
+  // Clear against an overflow whose first lost bundle lies offset cycles
+  // from the clear's H0. Lead is the number of burst bundles ahead of it.
+  task automatic clear_meets_overflow(int offset, int lead);
+    realtime  planned;
+    realtime  written;
+    realtime  first_loss;
+    realtime  last_restart;
+    int       known = sb.loss_from.size();
+    bit [2:0] status;
+    int       measured;
+    @(negedge hclk);
+    planned = $realtime + 10.5 * hclk_period;
+    fork
+      burst_at(planned + (offset - lead) * period, lead + 1);
+      begin
+        repeat (9)
+          @(negedge hclk);
+        status_access(2, status);
+        written = written_time;
+        for (int i = 0; i < 3 && status[2]; i++)
+          status_read(status);
+      end
+    join
+
+    // The decoder needs 13 bytes behind the restart, so the partial word
+    // is flushed
+    while (scripted.size() > 0)
+      @(tick);
+    wait_cycles(40);
+    flush();
+    drain(10);
+    status_read(status);
+    if (sb.loss_from.size() == known) begin
+      fail($sformatf("no OVERFLOW from a burst against the clear at %0t", written));
+      return;
+    end
+
+    // Every overflow of the burst
+    first_loss   = sb.loss_from[known];
+    last_restart = sb.loss_restart[sb.loss_restart.size() - 1];
+    measured = int'((first_loss - written) / period);
+    if (measured >= -64 && measured < 32)
+      sweep_offsets[measured + 64] = 1'b1;
+    if (measured < sweep_offset_min)
+      sweep_offset_min = measured;
+    if (measured > sweep_offset_max)
+      sweep_offset_max = measured;
+    if (last_restart >= written) begin
+      sweep_must_one++;
+      if (!status[1])
+        fail($sformatf("clear at %0t hid an overflow from %0t with its restart at %0t",
+                       written, first_loss, last_restart));
+    end else if (last_restart < written - (sb.RESTART_REACH + 1) * period) begin
+      sweep_must_zero++;
+      if (status[1])
+        fail($sformatf("clear at %0t refused after an overflow that ended at %0t",
+                       written, last_restart));
+    end else begin
+      sweep_either++;
+    end
+  endtask
+
+  // The burst length to the first lost bundle, then the sweep
+  task automatic clear_sweep();
+    longint  seen = sb.overflows;
+    realtime start;
+    int      lead;
+    pause_traffic();
+    ready_mode = READY_ALWAYS;
+    start = last_rise + 2 * period;
+    far_burst(32);
+    wait_overflow_seen(seen, "a calibration burst");
+    lead = int'((sb.loss_from[sb.loss_from.size() - 1] - start) / period + 0.5);
+    flush();
+    drain(10);
+    if (lead < 2 || lead > 28) begin
+      fail($sformatf("first lost bundle %0d cycles into a burst", lead));
+      lead = 14;
+    end
+    for (int offset = -48; offset <= 12; offset++)
+      clear_meets_overflow(offset, lead);
+    $display("clear sweep: first lost bundle from %0d to %0d cycles after H0 (%0d offsets), burst lead %0d,",
+             sweep_offset_min, sweep_offset_max, sweep_offsets.sum() with (int'(item)), lead);
+    $display("  OVERFLOWED required 1 in %0d, 0 in %0d, either in %0d", sweep_must_one,
+             sweep_must_zero, sweep_either);
+  endtask
+
   // ==========================================================================
   // Power-on
   // ==========================================================================
@@ -1044,6 +1284,8 @@ module joigny_te_tb;
              sb.decoder.align_count, sb.decoder.loss_count);
     $display("beats %0d, PAD bytes %0d, clk_align pulses %0d, held edges %0d, restarts after core resets %0d",
              sb.beats, sb.decoder.pad_bytes, align_pulses, held_edges, sb.restarts_checked);
+    $display("STATUS reads checked for OVERFLOWED %0d, clears %0d, applied for certain %0d",
+             sb.status_reads_checked, sb.clear_written.size(), sb.clears_certain);
     if (sb.delivered_bundles == 0)
       fail("no bundle delivered");
     if (te_sram_monitor_pkg::same_row_collisions > 0)
@@ -1331,8 +1573,47 @@ module joigny_te_tb;
     pause_traffic();
     drain(10);
     check_status(3'b010, 3'b010, "OVERFLOWED after drops");
+
+    // A write with bit 1 at 0 changes nothing. A clear with no trace lost
+    // reads 0 once copied.
+    reg_write(12'h004, 32'hFFFF_FFFD);
+    expect_overflowed(1'b1, "write of STATUS with bit 1 at 0");
+    settle_stream();
+    clear_and_expect(0, "clear with the stream idle");
+    clear_and_expect(0, "clear with OVERFLOWED at 0");
     core_reset(32);
     check_status(3'b010, 3'b000, "OVERFLOWED after a core reset");
+
+    // Clear with ATB stalled, the FIFO full and bytes dropped: refused, and
+    // applied once the restart is out
+    core_program.mode         = PROGRAM_SIXTEEN;
+    core_program.need_restart = 1'b1;
+    ready_mode = READY_NEVER;
+    traffic_on = 1'b1;
+    wait_cycles(1300);
+    clear_and_expect(1, "clear with ATB stalled and the FIFO full");
+    wait_cycles(100);
+    expect_overflowed(1'b1, "ATB still stalled after a refused clear");
+    ready_mode = READY_ALWAYS;
+    wait_cycles(300);
+    pause_traffic();
+    drain(10);
+    settle_stream();
+    clear_and_expect(0, "clear after the restart");
+
+    // A clear, then a new overflow
+    clear_and_expect(0, "clear ahead of a new overflow");
+    begin
+      longint seen = sb.overflows;
+      far_burst(32);
+      wait_overflow_seen(seen, "a burst after a clear");
+      drain(10);
+      expect_overflowed(1'b1, "overflow after a clear");
+    end
+
+    // Clear against an overflow in each cycle around the crossing
+    core_program.mode = PROGRAM_RANDOM;
+    clear_sweep();
     allow_overflow(1'b0);
     core_program.far_permille   = 200;
     core_program.burst_permille = 0;
@@ -1414,6 +1695,12 @@ module joigny_te_tb;
     reg_check(12'h00E);
     reg_check(12'h00F);
 
+    // ID reads the revision and the number of comparators
+    reg_read(12'h018, value);
+    if (value != (ID_REVISION << 8 | ADDR_COMPARATORS))
+      fail($sformatf("ID reads %h, expected revision %0d and %0d comparators", value,
+                     ID_REVISION, ADDR_COMPARATORS));
+
     // Unused addresses and read-only registers
     reg_write(12'h01C, 32'hFFFF_FFFF);
     reg_write(12'h018, 32'hFFFF_FFFF);
@@ -1735,6 +2022,62 @@ module joigny_te_tb;
     syncreq_request = 1'b1;
     wait_cycles(400);
 
+    // Clear during an ATB reset: refused
+    atb_reset_cycles = 24;
+    wait_atb_cycles(8);
+    clear_and_expect(1, "clear during an ATB reset");
+    while (atb_reset_cycles > 0 || !atb_rst_n)
+      @(tick);
+    wait_cycles(300);
+
+    // STATUS read, write with bit 1 at 0 and clear in the first hclk cycle
+    // after each reset
+    for (int kind = 0; kind < 3; kind++) begin
+      atb_reset_then_status(kind);
+      wait_cycles(300);
+      core_reset_then_status(kind);
+      wait_cycles(300);
+      atb_reset(8);
+      wait_cycles(300);
+      expect_overflowed(1'b1, "ATB reset ahead of an AHB reset");
+      ahb_reset(8);
+      begin
+        bit [2:0] status;
+        status_access(kind, status, 1'b0);
+        if (status[2])
+          fail("COPY_BUSY read 1 in the first cycle after an AHB reset");
+      end
+      restart_trace();
+      wait_cycles(300);
+    end
+
+    // Clear in flight at a core reset, which starts from eight cycles ahead
+    // of H0 to eight after it: OVERFLOWED reads 0 after the reset
+    for (int offset = -8; offset <= 8; offset += 2) begin
+      realtime  planned;
+      bit [2:0] status;
+      atb_reset(8);
+      wait_cycles(300);
+      @(negedge hclk);
+      planned = $realtime + 2.5 * hclk_period;
+      fork
+        begin
+          while (last_rise + 2 * period < planned + (offset - 0.5) * period)
+            @(tick);
+          core_reset_cycles = 32;
+        end
+        begin
+          @(negedge hclk);
+          status_access(2, status);
+        end
+      join
+      while (core_reset_cycles > 0 || !core_rst_n)
+        @(tick);
+      wait_cycles(4);
+      expect_overflowed(1'b0, $sformatf("core reset %0d cycles from the H0 of a clear", offset));
+      wait_cycles(200);
+    end
+
     // AHB reset alone, a write in the first cycle after it
     ahb_reset(8);
     reg_write(12'h008, 32'hE);
@@ -1931,6 +2274,39 @@ module joigny_te_tb;
       wait_copy();
     end
 
+    // Clear in flight at an AHB reset that starts one to four hclk cycles
+    // after H0, with OVERFLOWED set by an ATB reset and then at 0: applied or
+    // dropped, COPY_BUSY at 0 after the release, and a later clear applied
+    for (int offset = 0; offset < 5; offset++) begin
+      restart_trace();
+      if (offset < 4) begin
+        atb_reset(8);
+        wait_cycles(300);
+        expect_overflowed(1'b1, "ATB reset ahead of a clear and an AHB reset");
+      end
+      reg_write(12'h004, 32'h0000_0002);
+      repeat (offset % 4)
+        @(posedge hclk);
+      ahb_reset(8);
+      check_status(3'b100, 3'b000, "COPY_BUSY after an AHB reset during a clear");
+      restart_trace();
+      wait_cycles(200);
+      clear_and_expect(0, "clear after an AHB reset that met a clear");
+    end
+
+    // Clear in flight at core and AHB resets together: reads 0
+    atb_reset(8);
+    wait_cycles(300);
+    reg_write(12'h004, 32'h0000_0002);
+    core_reset_cycles = 32;
+    ahb_reset(8);
+    while (core_reset_cycles > 0 || !core_rst_n)
+      @(tick);
+    wait_cycles(4);
+    expect_overflowed(1'b0, "core and AHB resets during a clear");
+    restart_trace();
+    wait_cycles(200);
+
     // Reads and writes while tracing
     pause_traffic();
     set_trace(1'b1);
diff --git a/tb/te_tb_pkg.sv b/tb/te_tb_pkg.sv
index b5714c8..68b78a8 100644
--- a/tb/te_tb_pkg.sv
+++ b/tb/te_tb_pkg.sv
@@ -391,6 +391,27 @@ package te_tb_pkg;
     endfunction
   endclass
 
+  // --------------------------------------------------------------------------
+  // Overflow status events
+  // --------------------------------------------------------------------------
+  // A set or a clear of STATUS.OVERFLOWED happens at some core_clk time from
+  // earliest to latest. A set that is not certain may not happen at all.
+  typedef struct {
+    realtime earliest;
+    realtime latest;
+    bit      certain;
+    realtime restart;
+  } status_set_t;
+
+  typedef struct {
+    realtime earliest;
+    realtime latest;
+    bit      certain;
+    bit      core_reset;
+    realtime done;
+    bit      seen;
+  } status_clear_t;
+
   // --------------------------------------------------------------------------
   // Scoreboard
   // --------------------------------------------------------------------------
@@ -442,10 +463,31 @@ package te_tb_pkg;
     realtime         window_from;
     realtime         window_to;
 
+    // Overflow status
+    realtime         hclk_period;
+    status_set_t     status_sets [$];
+    status_clear_t   status_clears [$];
+    realtime         refuse_from [$];
+    realtime         refuse_to [$];
+    realtime         core_reset_from [$];
+    realtime         core_reset_to [$];
+    realtime         atb_low_time [$];
+    bit              atb_low_core [$];
+    realtime         atb_restarts [$];
+    realtime         ahb_reset_time [$];
+    realtime         clear_written [$];
+    realtime         read_time [$];
+    bit [2:0]        read_value [$];
+    realtime         loss_from [$];
+    realtime         loss_restart [$];
+    longint          status_reads_checked;
+    longint          clears_certain;
+
     function new(realtime clock_period);
       model   = new();
       decoder = new();
       period  = clock_period;
+      hclk_period = 8 * clock_period;
     endfunction
 
     function void error(string text);
@@ -775,6 +817,8 @@ package te_tb_pkg;
         $display("%0t delivered %s%s%s", $realtime, e.describe(), d.has_overflow ? " with OVERFLOW" : "",
                  d.has_sync ? " with SYNC" : "");
 
+      note_loss(found, e, d.has_overflow, crossed_atb);
+
       // Consume
       for (int j = 0; j <= found; j++)
         void'(model.expected.pop_front());
@@ -913,6 +957,300 @@ package te_tb_pkg;
         error($sformatf("syncreq at %0t never answered", request_open[0]));
       if (unmatched_beats > 0 && need_write_times)
         error($sformatf("%0d ATB beats match no SRAM read", unmatched_beats));
+      check_status_reads();
+    endfunction
+
+    // ========================================================================
+    // STATUS.OVERFLOWED
+    // ========================================================================
+    // The bench records every STATUS read, every clear, every reset and every
+    // atb_clk edge that samples atb_rst_n low. The stream tells where trace
+    // was lost. At the end of the run each read is judged against every
+    // order of these events that the documents allow.
+    localparam realtime FOREVER = 1.0e15;
+
+    // A restart bundle leaves C8 by R + 8 and its bytes reach the packer by
+    // R + 20. A clear decided after that finds no trace being lost, and one
+    // cycle is kept for the edge of C.
+    localparam int RESTART_REACH = 21;
+
+    function void status_read(realtime at_time, bit [2:0] value);
+      read_time.push_back(at_time);
+      read_value.push_back(value);
+    endfunction
+
+    function void status_clear(realtime written);
+      clear_written.push_back(written);
+    endfunction
+
+    function void status_core_reset(realtime from_time, realtime to_time);
+      core_reset_from.push_back(from_time);
+      core_reset_to.push_back(to_time);
+    endfunction
+
+    function void status_atb_low(realtime at_time, bit core_high);
+      atb_low_time.push_back(at_time);
+      atb_low_core.push_back(core_high);
+    endfunction
+
+    function void status_ahb_reset(realtime at_time);
+      ahb_reset_time.push_back(at_time);
+    endfunction
+
+    function void add_set(realtime earliest, realtime latest, bit certain, realtime restart);
+      status_set_t set;
+      set.earliest = earliest;
+      set.latest   = latest;
+      set.certain  = certain;
+      set.restart  = restart;
+      status_sets.push_back(set);
+    endfunction
+
+    function void add_refusal(realtime from_time, realtime to_time);
+      refuse_from.push_back(from_time);
+      refuse_to.push_back(to_time);
+    endfunction
+
+    // Trace lost ahead of a delivered bundle. With OVERFLOW and no marker
+    // between, the first bundle skipped after the last delivered one is the
+    // first that lost bytes, and the bit reads 1 from eight hclk cycles after
+    // its R. Otherwise only a window is known.
+    function void note_loss(int found, te_trace_bundle e, bit overflow, bit crossed_atb);
+      int      marker = -1;
+      int      first = -1;
+      int      lost = -1;
+      bit      clean = 1'b0;
+      realtime from_time = have_last ? last_retire_time : 0;
+      for (int j = 0; j < found; j++) begin
+        if (model.expected[j].kind != ITEM_BUNDLE)
+          marker = j;
+        else if (lost < 0 && !model.expected[j].optional)
+          lost = j;
+      end
+      for (int j = marker + 1; j < found && first < 0; j++)
+        first = j;
+      if (marker >= 0 && model.expected[marker].retire_time > from_time)
+        from_time = model.expected[marker].retire_time;
+
+      // First restart after a core reset
+      for (int j = 0; j < found; j++)
+        if (model.expected[j].kind == ITEM_CORE_RESET)
+          add_refusal(model.expected[j].retire_time, e.retire_time + RESTART_REACH * period);
+
+      if (overflow) begin
+        if (crossed_atb)
+          atb_restarts.push_back(e.retire_time);
+        if (first >= 0 && !crossed_atb)
+          if (!model.expected[first].optional)
+            clean = 1'b1;
+        if (clean) begin
+          from_time = model.expected[first].retire_time;
+          add_set(from_time, from_time + 5 * hclk_period, 1'b1, e.retire_time);
+        end else begin
+          add_set(from_time, e.retire_time + 5 * hclk_period, 1'b0, e.retire_time);
+        end
+        add_refusal(from_time - period, e.retire_time + RESTART_REACH * period);
+        loss_from.push_back(from_time);
+        loss_restart.push_back(e.retire_time);
+      end else if (lost >= 0) begin
+        add_set(model.expected[lost].retire_time, e.retire_time, 1'b0, e.retire_time);
+        add_refusal(model.expected[lost].retire_time - period, e.retire_time + RESTART_REACH * period);
+      end
+    endfunction
+
+    // An atb_clk edge that samples atb_rst_n low outside a core reset sets
+    // the bit. Within four cycles of a core release either outcome is
+    // allowed. The restart that ends it is the next OVERFLOW after an ATB
+    // reset, or a core release.
+    function void atb_sets();
+      bit      last_class = 1'b0;
+      realtime last_time = -FOREVER;
+      foreach (atb_low_time[i]) begin
+        realtime at_time = atb_low_time[i];
+        realtime restart = FOREVER;
+        bit      near = 1'b0;
+        bit      same;
+        foreach (atb_restarts[k])
+          if (atb_restarts[k] > at_time && atb_restarts[k] < restart)
+            restart = atb_restarts[k];
+        foreach (core_reset_to[k]) begin
+          if (core_reset_to[k] > at_time && core_reset_to[k] < restart)
+            restart = core_reset_to[k];
+          if (core_reset_to[k] - at_time < 5 * period && at_time - core_reset_to[k] < 5 * period)
+            near = 1'b1;
+        end
+        // Later edges of one reset in the same state add nothing
+        same = at_time - last_time < 9 * period && last_class == (atb_low_core[i] && !near);
+        last_time  = at_time;
+        last_class = atb_low_core[i] && !near;
+        if (same)
+          continue;
+        if (atb_low_core[i] || near)
+          add_set(at_time, at_time + 5 * hclk_period, atb_low_core[i] && !near, restart);
+        add_refusal(at_time - period, restart + RESTART_REACH * period);
+      end
+    endfunction
+
+    // A set that may fall into a core reset may be lost to it, and one made
+    // before the reset is cleared by it
+    function void clip_sets();
+      foreach (status_sets[i])
+        foreach (core_reset_from[k])
+          if (status_sets[i].earliest < core_reset_from[k] && status_sets[i].latest > core_reset_from[k]) begin
+            status_sets[i].latest  = core_reset_from[k] - 0.5 * period;
+            status_sets[i].certain = 1'b0;
+          end
+    endfunction
+
+    // A clear is decided at an edge C from H0 to five core_clk cycles after
+    // it. It is applied for certain when no trace can be lost around C, and
+    // when no AHB reset can drop it. It counts from the read that first
+    // returns COPY_BUSY 0, or four hclk cycles after H0.
+    function void build_clears();
+      status_clear_t clear;
+      foreach (core_reset_from[k]) begin
+        clear.earliest   = core_reset_from[k];
+        clear.latest     = core_reset_from[k] + period;
+        clear.certain    = 1'b1;
+        clear.core_reset = 1'b1;
+        clear.done       = core_reset_from[k];
+        clear.seen       = 1'b0;
+        status_clears.push_back(clear);
+      end
+      foreach (clear_written[i]) begin
+        realtime written = clear_written[i];
+        clear.earliest   = written;
+        clear.latest     = written + 6 * period;
+        clear.core_reset = 1'b0;
+        clear.certain    = 1'b1;
+        foreach (refuse_from[k])
+          if (refuse_from[k] <= written + 6 * period && refuse_to[k] >= written - period)
+            clear.certain = 1'b0;
+        foreach (ahb_reset_time[k])
+          if (ahb_reset_time[k] > written && ahb_reset_time[k] <= written + 5 * hclk_period)
+            clear.certain = 1'b0;
+        clear.done = written + 4 * hclk_period + period;
+        clear.seen = 1'b0;
+        foreach (read_time[k])
+          if (read_time[k] > written && !read_value[k][2] && read_time[k] < clear.done) begin
+            clear.done = read_time[k];
+            clear.seen = 1'b1;
+            break;
+          end
+        if (clear.certain)
+          clears_certain++;
+        status_clears.push_back(clear);
+      end
+    endfunction
+
+    // A clear cannot hide an overflow whose restart comes at or after its
+    // H0, since that overflow is detected after C or is still pending at C.
+    function bit clears_set(status_clear_t clear, status_set_t set);
+      return clear.core_reset || set.restart < clear.earliest;
+    endfunction
+
+    function bit can_be_one(realtime at_time, realtime read_at);
+      foreach (status_sets[i]) begin
+        realtime last;
+        bit      hidden = 1'b0;
+        if (status_sets[i].earliest > at_time)
+          continue;
+        last = (status_sets[i].latest < at_time) ? status_sets[i].latest : at_time;
+        foreach (status_clears[k])
+          if (status_clears[k].certain && status_clears[k].done <= read_at
+              && status_clears[k].earliest > last && status_clears[k].latest <= at_time
+              && clears_set(status_clears[k], status_sets[i]))
+            hidden = 1'b1;
+        if (!hidden)
+          return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
+    function bit can_be_zero(realtime at_time, realtime read_at);
+      bit any = 1'b0;
+      foreach (status_sets[i])
+        if (status_sets[i].certain && status_sets[i].latest <= at_time)
+          any = 1'b1;
+      if (!any)
+        return 1'b1;
+      foreach (status_clears[k]) begin
+        realtime last;
+        bit      covers = 1'b1;
+        if (status_clears[k].earliest > at_time || status_clears[k].done > read_at)
+          continue;
+        last = (status_clears[k].latest < at_time) ? status_clears[k].latest : at_time;
+        foreach (status_sets[i])
+          if (status_sets[i].certain && status_sets[i].latest <= at_time
+              && !(status_sets[i].earliest < last && clears_set(status_clears[k], status_sets[i])))
+            covers = 1'b0;
+        if (covers)
+          return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
+    // A read returns a value that the core side held within the three hclk
+    // cycles before its data phase, and never one from before a core reset
+    // that ended ahead of it or from before a clear whose copy it sees done.
+    function void check_status_reads();
+      atb_sets();
+      clip_sets();
+      build_clears();
+      foreach (read_time[r]) begin
+        realtime at_time = read_time[r];
+        realtime low = at_time - 3 * hclk_period - period;
+        realtime points [$];
+        bit      zero_ok = 1'b0;
+        bit      one_ok = 1'b0;
+        foreach (core_reset_to[k])
+          if (core_reset_to[k] < at_time && core_reset_from[k] + period > low)
+            low = core_reset_from[k] + period;
+        foreach (status_clears[k])
+          if (status_clears[k].seen && status_clears[k].done <= at_time
+              && status_clears[k].latest > low)
+            low = (status_clears[k].latest < at_time) ? status_clears[k].latest : at_time;
+        points.push_back(low);
+        points.push_back(at_time);
+        foreach (status_sets[i]) begin
+          add_point(points, status_sets[i].earliest, low, at_time);
+          add_point(points, status_sets[i].latest, low, at_time);
+        end
+        foreach (status_clears[k]) begin
+          add_point(points, status_clears[k].earliest, low, at_time);
+          add_point(points, status_clears[k].latest, low, at_time);
+        end
+        foreach (points[p]) begin
+          if (points[p] < low || points[p] > at_time)
+            continue;
+          zero_ok |= can_be_zero(points[p], at_time);
+          one_ok  |= can_be_one(points[p], at_time);
+        end
+        status_reads_checked++;
+        if (read_value[r][1] ? !one_ok : !zero_ok) begin
+          error($sformatf("STATUS.OVERFLOWED read %0d at %0t (COPY_BUSY %0d), expected %0d",
+                          read_value[r][1], at_time, read_value[r][2], !read_value[r][1]));
+          if (printed < 30)
+            describe_events(low - 400 * hclk_period, at_time);
+        end
+      end
+    endfunction
+
+    function void add_point(ref realtime points [$], input realtime at_time, realtime low, realtime high);
+      if (at_time + 0.001 * period > low && at_time + 0.001 * period < high)
+        points.push_back(at_time + 0.001 * period);
+    endfunction
+
+    function void describe_events(realtime from_time, realtime to_time);
+      foreach (status_sets[i])
+        if (status_sets[i].latest >= from_time && status_sets[i].earliest <= to_time)
+          $display("      set %0t to %0t%s, restart %0t", status_sets[i].earliest, status_sets[i].latest,
+                   status_sets[i].certain ? "" : " (may not happen)", status_sets[i].restart);
+      foreach (status_clears[k])
+        if (status_clears[k].latest >= from_time && status_clears[k].earliest <= to_time)
+          $display("      %s %0t to %0t%s, copied by %0t", status_clears[k].core_reset ? "core reset" : "clear",
+                   status_clears[k].earliest, status_clears[k].latest,
+                   status_clears[k].certain ? "" : " (may be refused)", status_clears[k].done);
     endfunction
   endclass
 

From 0000000000000000000000000000000000000000 Mon Sep 17 00:00:00 2001
Subject: [PATCH] Testbench: STATUS.BUS_ERROR and ID.REVISION 2

Every word read of STATUS in every run is judged against the expected
BUS_ERROR bit: set by each ERROR response, cleared by an accepted STATUS
write with bit 3 at 1 and by an AHB reset. The new bus_error run covers the
set with no write since an AHB reset, reads in the data phase right after
the response, clears behind a copy, back-to-back responses, the resets and
ID, with a pipelined master and a summary line for each case. It also runs
at the end of errors, since sign-off takes at most twelve runs.
---
 tb/README.rst      |  79 ++++++-
 tb/joigny_te_tb.sv | 629 ++++++++++++++++++++++++++++++++++++++++++++++++++-
 2 files changed, 704 insertions(+), 4 deletions(-)

diff --git a/tb/README.rst b/tb/README.rst
index 244a2c4..ea191c5 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -98,9 +98,11 @@ checks the items below.
 * Registers read back as written, bits without a field read 0, other sizes
   get a two-cycle ERROR, reads have no wait state and writes at most four,
   and ``COPY_BUSY`` reads 0 by the third STATUS read after a write. ``ID``
-  reads ``ADDR_COMPARATORS`` and the revision, 1, in bits 11:8.
+  reads ``ADDR_COMPARATORS`` and the revision, 2, in bits 11:8.
 * Every STATUS read returns an ``OVERFLOWED`` value that the rules of
   section 2.3 allow.
+* Every word read of STATUS returns ``BUS_ERROR`` in bit 3 as the transfers
+  before it left it, and 0 in bits 31:4 (section 2.4).
 * PAD where a header is expected never stands at byte 0 of a word, since a
   close fills a word from inside it to its end, so a close at a core reset
   ends in the word in which its ALIGN ends.
@@ -202,7 +204,8 @@ overflow           Two unrelated 64-bit targets in every bundle with ATB ready [
 errors             Exceptions on every lane and on lane 0, valid bits after the prefix, three
                    discontinuities with ``STATUS.ERROR`` and silence until a restart [DR-5],
                    ERROR cleared by a core reset, AHB sizes, IDLE and BUSY, unused addresses,
-                   ``ID`` with its revision, a write of all ones to STATUS
+                   ``ID`` with its revision, a write of all ones to STATUS, then every case
+                   of the ``bus_error`` run
 filter             Include and exclude ranges on their bounds, odd bounds, a single address,
                    inverted bounds, disabled ranges, the EL filter, addresses that wrap at
                    2^64, all comparators at once, trace off, then a sweep of each comparator
@@ -234,8 +237,13 @@ shadow             AHB reset after one, two and three shadow copies [DR-8], AHB
                    ``ATB_ID`` changes, writes that wait for a copy
 random             Forty random steps of resets, pulses, requests, flushes, ready patterns,
                    program knobs, filters and protocol errors
+bus_error          The cases of ``STATUS.BUS_ERROR`` and ``ID`` in section 2.4
 =================  ===========================================================================
 
+The sign-off command takes at most twelve runs, so ``bus_error`` is not
+listed in the design description. Its cases run at the end of ``errors``,
+and ``+test=bus_error`` runs them alone, for a netlist or an older RTL.
+
 The latency bound is asserted on every delivered bundle in every run [DR-11],
 and each run prints its worst case.
 
@@ -284,6 +292,73 @@ to 28 below it on the others for ``HIGH``. For the lower bits each lane gets
 a bundle with the address of its own. In the first setting every lane also
 sees each bound from 3 below to 3 above.
 
+2.4 Bus error status
+--------------------
+
+The AHB-Lite master keeps the expected ``STATUS.BUS_ERROR``. Every ERROR
+response sets it, an accepted word write to STATUS with bit 3 at 1 clears
+it, and every AHB reset clears it at its first edge. Core and ATB resets,
+shadow copies and all other transfers leave it. Every word read of STATUS in
+every run is judged against it, so a read in the data phase right after an
+ERROR response must return 1.
+
+Besides the one-at-a-time master, the ``bus_error`` run uses a pipelined
+one, which presents each address phase in the data phase of the transfer
+before it. The next address is then taken in the second cycle of an ERROR
+response or at the end of the wait states of a write, and every response is
+judged at ``ahb_readyout`` and ``ahb_resp``: two cycles for an ERROR, OKAY
+in every wait state, no wait state on a read and at most four on a write.
+
+Each check of the bus error status is counted under the case in which it
+runs, or under ``model`` outside them. A run prints one ``CASE bus_error.NAME``
+line for each case with its failed and judged checks, the STATUS reads
+judged at 1 and at 0 and the first failure, then ``STATUS.BUS_ERROR checks
+N, failed M`` with the failures by kind: reads of 1 that return 0 in bit 3
+and 0 above it, as in a design without the bit, ``ID`` reads, and other. A case
+also fails when it has judged fewer reads at 1 or at 0 than planned, or
+when its stimulus did not happen as described. The cases are listed below.
+
+======================  ====================================================================
+Case                    Stimulus and expected result
+======================  ====================================================================
+reset_clears            Set, then ``ahb_rst_n`` alone for 8 hclk cycles with trace running,
+                        a STATUS read in the first cycle after the release reads 0
+set_by_read             A non-word read with no write since the AHB reset, then a STATUS
+                        read in the data phase right after the response reads 1
+set_by_write            Another AHB reset, then a non-word write of all ones to STATUS with
+                        no write since the reset, then a read in the next data phase reads 1
+first_cycle             Another AHB reset, a non-word write in the first cycle after the
+                        release, then STATUS reads 1
+every_size              Each size other than 2, read and write, after a clear, read at once
+held_accesses           Held at 1 across writes with bit 3 at 1 to each global register,
+                        ``ACMP_CTRL(0)``, unused addresses and the STATUS address with one
+                        more word address bit set (0x024 to 0x804). The other registers
+                        then hold 0 in bit 3 and are read, each read followed by STATUS,
+                        with the bit at 1 and, after a clear, written and read at 0
+held_copies             Held across four shadow copies, read with ``COPY_BUSY`` at 1 and 0
+write_zero_keeps        STATUS writes with bit 3 at 0 and every other bit at 1 or 0, also at
+                        byte addresses 0x006 and 0x007, leave it at 1
+clear                   A clear reads 0 in the next access, also at 0x005 and 0x007 and with
+                        all bits at 1. A read right after the clear shows ``COPY_BUSY`` at 1
+clear_behind_copy       A write, then at once the clear, which must get wait states while
+                        the copy is in flight. STATUS reads 1 before and 0 right after it.
+back_to_back            Three ERROR responses back to back, then STATUS reads 1. An ERROR
+                        with a clear right behind it, then STATUS reads 0
+clear_then_error        A clear with an ERROR right behind it, and a clear, a read of 0,
+                        then an ERROR, each followed by a read of 1
+not_taken               IDLE and BUSY of every size and NONSEQ with ``ahb_sel`` low, with
+                        the bit at 1 (writes of all ones to STATUS) and at 0: it stays
+core_reset_keeps        ``core_rst_n`` alone for 64 cycles in mid-traffic, read inside the
+                        reset and after it: 1
+atb_reset_keeps         ``atb_rst_n`` alone for 16 atb_clk cycles, read inside and after: 1
+core_atb_reset_keeps    ``core_rst_n`` and ``atb_rst_n`` together: 1 after them
+id                      ``ID`` reads 0x200 + ``ADDR_COMPARATORS`` with the bit at 1 and 0
+======================  ====================================================================
+
+A design without the bit fails the reads of 1 and the ``ID`` reads alone.
+When another check fails as well, ``BENCH FAIL`` counts more errors than
+the summary, or the summary counts other failures.
+
 4 Figures
 =========
 
diff --git a/tb/joigny_te_tb.sv b/tb/joigny_te_tb.sv
index 495192c..3939c55 100644
--- a/tb/joigny_te_tb.sv
+++ b/tb/joigny_te_tb.sv
@@ -580,6 +580,67 @@ module joigny_te_tb;
   bit [1:0]    mirror_cmp  [ADDR_COMPARATORS];
   int          ahb_waits_max = '0;
 
+  // Expected STATUS.BUS_ERROR, and the checks of it by case
+  bit          bus_error_expected = '0;
+  int          writes_since_ahb_reset = '0;
+  bit [31:0]   last_status = '0;
+  string       bus_error_case = "model";
+  string       bus_error_names [$];
+  int          bus_error_judged [string];
+  int          bus_error_failed [string];
+  int          bus_error_ones [string];
+  int          bus_error_zeros [string];
+  string       bus_error_first [string];
+  int          bus_error_kinds [string];
+
+  function void bus_error_label();
+    if (!bus_error_judged.exists(bus_error_case)) begin
+      bus_error_names.push_back(bus_error_case);
+      bus_error_judged[bus_error_case] = 0;
+      bus_error_failed[bus_error_case] = 0;
+      bus_error_ones[bus_error_case]   = 0;
+      bus_error_zeros[bus_error_case]  = 0;
+      bus_error_first[bus_error_case]  = "";
+    end
+  endfunction
+
+  // Failures are also counted by kind: a read of 1 that returns bit 3 at 0
+  // and nothing else wrong, an ID read, or other
+  function void bus_error_check(bit ok, string text, string kind = "other");
+    bus_error_label();
+    bus_error_judged[bus_error_case]++;
+    if (!ok) begin
+      if (bus_error_failed[bus_error_case]++ == 0)
+        bus_error_first[bus_error_case] = text;
+      bus_error_kinds[kind] = bus_error_kinds.exists(kind) ? bus_error_kinds[kind] + 1 : 1;
+      fail($sformatf("bus_error.%s: %s", bus_error_case, text));
+    end
+  endfunction
+
+  // Every completed transfer, in order. A word read of STATUS returns the
+  // bit as the transfers before it left it, and 0 in bits 31:4.
+  function void bus_error_transfer(bit write, bit [11:0] address, bit [31:0] wdata,
+                                   bit [31:0] rdata, bit error);
+    if (!write && !error && address[11:2] == 10'h001) begin
+      bus_error_check(rdata[31:3] == 29'(bus_error_expected),
+                      $sformatf("STATUS at %h reads %h, expected bit 3 at %0d and bits 31:4 at 0",
+                                address, rdata, bus_error_expected),
+                      (bus_error_expected && rdata[31:3] == '0) ? "missing" : "other");
+      if (bus_error_expected)
+        bus_error_ones[bus_error_case]++;
+      else
+        bus_error_zeros[bus_error_case]++;
+      last_status = rdata;
+    end
+    if (error) begin
+      bus_error_expected = 1'b1;
+    end else if (write) begin
+      writes_since_ahb_reset++;
+      if (address[11:2] == 10'h001 && wdata[3])
+        bus_error_expected = 1'b0;
+    end
+  endfunction
+
   function void mirror_reset();
     mirror_ctrl         = 0;
     mirror_el_filter    = EL_FILTER_RESET;
@@ -754,6 +815,7 @@ module joigny_te_tb;
     end
     if (!error && !write && $isunknown(rdata))
       fail($sformatf("ahb_rdata unknown at %h", address));
+    bus_error_transfer(write, address, wdata, rdata, error);
 
     // Reads are never held, writes wait for one copy at most, ERROR takes two cycles
     if (size != 3'd2 && !(error && waits == 1))
@@ -898,6 +960,8 @@ module joigny_te_tb;
         if (verbose)
           $display("%0t AHB reset", $realtime);
         sb.status_ahb_reset($realtime);
+        bus_error_expected     = 1'b0;
+        writes_since_ahb_reset = 0;
         sb.model.mark_optional_since($realtime - 16.01 * period);
         mirror_reset();
         sb.model.set_config(mirror_config());
@@ -1006,7 +1070,7 @@ module joigny_te_tb;
   // ==========================================================================
   // Overflow status
   // ==========================================================================
-  localparam int ID_REVISION = 1;
+  localparam int ID_REVISION = 2;
 
   task automatic expect_overflowed(bit value, string what);
     check_status(3'b010, {1'b0, value, 1'b0}, what);
@@ -1271,6 +1335,196 @@ module joigny_te_tb;
              sweep_must_zero, sweep_either);
   endtask
 
+  // ==========================================================================
+  // Bus error status
+  // ==========================================================================
+  // Transfers back to back. Each address phase is presented in the data
+  // phase of the transfer before it, so the next address is taken at the
+  // edge that ends the second cycle of an ERROR response or the last wait
+  // state of a write.
+  typedef struct {
+    bit        write;
+    bit [11:0] address;
+    bit [2:0]  size;
+    bit [31:0] wdata;
+    bit [31:0] rdata;
+    bit        error;
+    bit        error_first;
+    int        waits;
+    realtime   accepted;
+  } ahb_transfer_t;
+
+  ahb_transfer_t pipeline [$];
+
+  function automatic ahb_transfer_t transfer(bit write, bit [11:0] address, bit [2:0] size,
+                                             bit [31:0] wdata = 32'h0);
+    ahb_transfer_t item;
+    item          = '{default: '0};
+    item.write    = write;
+    item.address  = address;
+    item.size     = size;
+    item.wdata    = wdata;
+    return item;
+  endfunction
+
+  function automatic void pipeline_done(int index);
+    ahb_transfer_t item  = pipeline[index];
+    string         where = $sformatf("%s of size %0d at %h", item.write ? "write" : "read", item.size,
+                                     item.address);
+    if (item.size != 3'd2)
+      bus_error_check(item.error && item.error_first && item.waits == 1,
+                      $sformatf("%s: ERROR %b after %0d wait states, first cycle ERROR %b", where,
+                                item.error, item.waits, item.error_first));
+    else
+      bus_error_check(!item.error && !item.error_first && (item.write ? item.waits <= 4 : item.waits == 0),
+                      $sformatf("%s: ERROR %b after %0d wait states", where, item.error, item.waits));
+    if (!item.error && !item.write && $isunknown(item.rdata))
+      bus_error_check(1'b0, $sformatf("ahb_rdata unknown in the %s", where));
+
+    // Overflow status and register copies as for single transfers
+    if (item.size == 3'd2 && !item.error && item.address[11:2] == 10'h001) begin
+      if (!item.write)
+        sb.status_read(item.accepted, item.rdata[2:0]);
+      else if (item.wdata[1])
+        sb.status_clear($realtime);
+    end
+    if (item.size == 3'd2 && !item.error && item.write)
+      mirror_write(item.address, item.wdata);
+    bus_error_transfer(item.write, item.address, item.wdata, item.rdata, item.error);
+  endfunction
+
+  task automatic ahb_pipeline();
+    int next_address = 0;
+    int in_data      = -1;
+    @(negedge hclk);
+    while (next_address < pipeline.size() || in_data >= 0) begin
+      if (next_address < pipeline.size()) begin
+        ahb_sel   = 1'b1;
+        ahb_trans = 2'b10;
+        ahb_addr  = pipeline[next_address].address;
+        ahb_write = pipeline[next_address].write;
+        ahb_size  = pipeline[next_address].size;
+      end else begin
+        ahb_sel   = rng.chance(200);
+        ahb_trans = 2'b00;
+        ahb_addr  = 12'(rng.next64());
+        ahb_write = rng.below(2);
+        ahb_size  = 3'(rng.next64());
+      end
+      ahb_wdata = (in_data >= 0 && pipeline[in_data].write) ? pipeline[in_data].wdata : 32'(rng.next64());
+      @(posedge hclk);
+
+      // Data phase: ends with ahb_readyout high, else a wait state or the
+      // first cycle of an ERROR response
+      if (in_data >= 0) begin
+        if (ahb_readyout === 1'b1) begin
+          pipeline[in_data].rdata = ahb_rdata;
+          pipeline[in_data].error = ahb_resp;
+          written_time = $realtime;
+          pipeline_done(in_data);
+        end else begin
+          if (pipeline[in_data].waits == 0)
+            pipeline[in_data].error_first = ahb_resp === 1'b1;
+          else if (ahb_resp !== 1'b0)
+            bus_error_check(1'b0, $sformatf("ahb_resp %b in wait state %0d", ahb_resp,
+                                            pipeline[in_data].waits));
+          if (++pipeline[in_data].waits > 64) begin
+            bus_error_check(1'b0, "ahb_readyout low for 64 cycles in a data phase");
+            next_address = pipeline.size();
+            in_data      = -1;
+          end
+        end
+      end
+
+      // Address phase: taken with ahb_readyout high
+      if (ahb_readyout === 1'b1) begin
+        if (next_address < pipeline.size()) begin
+          in_data = next_address;
+          pipeline[in_data].accepted = $realtime;
+          address_time = $realtime;
+          next_address++;
+        end else begin
+          in_data = -1;
+        end
+      end
+      @(negedge hclk);
+    end
+    ahb_sel   = 1'b0;
+    ahb_trans = 2'b00;
+  endtask
+
+  // Transfers that the slave does not take: IDLE and BUSY of every size,
+  // and NONSEQ with ahb_sel low. Each must get a zero-wait OKAY.
+  task automatic transfers_not_taken(bit write);
+    for (int size = 0; size < 8; size++) begin
+      for (int kind = 0; kind < 3; kind++) begin
+        @(negedge hclk);
+        ahb_sel   = kind != 2;
+        ahb_trans = (kind == 2) ? 2'b10 : 2'(kind);
+        ahb_addr  = 12'h004;
+        ahb_write = write;
+        ahb_size  = 3'(size);
+        ahb_wdata = 32'hFFFF_FFFF;
+        @(posedge hclk);
+        bus_error_check(ahb_readyout === 1'b1 && ahb_resp === 1'b0,
+                        $sformatf("readyout %b resp %b ahead of HTRANS %b size %0d with ahb_sel %b",
+                                  ahb_readyout, ahb_resp, ahb_trans, size, ahb_sel));
+      end
+    end
+    @(negedge hclk);
+    ahb_sel   = 1'b0;
+    ahb_trans = 2'b00;
+    ahb_wdata = '0;
+    @(posedge hclk);
+    bus_error_check(ahb_readyout === 1'b1 && ahb_resp === 1'b0,
+                    $sformatf("readyout %b resp %b after the last untaken transfer", ahb_readyout, ahb_resp));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Cases
+  // --------------------------------------------------------------------------
+  task automatic case_begin(string name);
+    bus_error_case = name;
+    bus_error_label();
+  endtask
+
+  // A case must have judged reads with the bit at 1 and at 0 as planned
+  task automatic case_end(int ones, int zeros);
+    if (bus_error_ones[bus_error_case] < ones || bus_error_zeros[bus_error_case] < zeros)
+      bus_error_check(1'b0, $sformatf("%0d STATUS reads judged at 1 and %0d at 0, planned %0d and %0d",
+                                      bus_error_ones[bus_error_case], bus_error_zeros[bus_error_case],
+                                      ones, zeros));
+    bus_error_case = "model";
+  endtask
+
+  task automatic bus_error_read(output bit [31:0] value);
+    reg_read(12'h004, value);
+  endtask
+
+  task automatic bus_error_raise(bit write, bit [11:0] address, bit [2:0] size);
+    bit [31:0] value;
+    bit        error;
+    ahb_access(write, address, size, 32'hFFFF_FFFF, value, error);
+  endtask
+
+  task automatic bus_error_clear();
+    reg_write(12'h004, 32'h0000_0008);
+  endtask
+
+  // The register clock gates stay closed from an AHB reset to the next
+  // accepted write, so a bit on a gated leaf would miss these sets
+  task automatic expect_no_write(string what);
+    bus_error_check(writes_since_ahb_reset == 0,
+                    $sformatf("%0d writes since the AHB reset ahead of %s", writes_since_ahb_reset, what));
+  endtask
+
+  // AHB reset alone at its minimum length
+  task automatic bus_error_ahb_reset();
+    bus_error_check(core_rst_n && atb_rst_n && core_reset_cycles == 0 && atb_reset_cycles == 0,
+                    "core or ATB reset asserted with the AHB reset");
+    ahb_reset(8);
+  endtask
+
   // ==========================================================================
   // Power-on
   // ==========================================================================
@@ -1361,6 +1615,7 @@ module joigny_te_tb;
              sb.beats, sb.decoder.pad_bytes, align_pulses, held_edges, sb.restarts_checked);
     $display("STATUS reads checked for OVERFLOWED %0d, clears %0d, applied for certain %0d",
              sb.status_reads_checked, sb.clear_written.size(), sb.clears_certain);
+    report_bus_error();
     if (sb.delivered_bundles == 0)
       fail("no bundle delivered");
     if (te_sram_monitor_pkg::same_row_collisions > 0)
@@ -1380,6 +1635,28 @@ module joigny_te_tb;
     $finish;
   endtask
 
+  // One line for each case of the bus error checks, and the totals
+  task automatic report_bus_error();
+    int judged = 0;
+    int failed = 0;
+    int ones   = 0;
+    foreach (bus_error_names[i]) begin
+      string name = bus_error_names[i];
+      judged += bus_error_judged[name];
+      failed += bus_error_failed[name];
+      ones   += bus_error_ones[name];
+      if (bus_error_names.size() > 1 || bus_error_failed[name] > 0)
+        $display("CASE bus_error.%s: %s, %0d of %0d checks failed, STATUS judged %0d at 1 and %0d at 0%s",
+                 name, bus_error_failed[name] > 0 ? "FAIL" : "PASS", bus_error_failed[name],
+                 bus_error_judged[name], bus_error_ones[name], bus_error_zeros[name],
+                 bus_error_failed[name] > 0 ? {", first: ", bus_error_first[name]} : "");
+    end
+    $display("STATUS.BUS_ERROR checks %0d, failed %0d: %0d of %0d reads of 1 as 0, %0d ID, %0d other",
+             judged, failed, bus_error_kinds.exists("missing") ? bus_error_kinds["missing"] : 0, ones,
+             bus_error_kinds.exists("id") ? bus_error_kinds["id"] : 0,
+             bus_error_kinds.exists("other") ? bus_error_kinds["other"] : 0);
+  endtask
+
   // Stops a run that hangs
   initial begin
     #(4ms);
@@ -2476,6 +2753,350 @@ module joigny_te_tb;
     wait_cycles(300);
   endtask
 
+  // --------------------------------------------------------------------------
+  // bus_error: STATUS.BUS_ERROR set, held and cleared, ID.REVISION
+  // --------------------------------------------------------------------------
+  // STATUS with one more word address bit set
+  localparam bit [11:0] STATUS_ALIASES [7] = '{12'h024, 12'h044, 12'h084, 12'h104, 12'h204,
+                                               12'h404, 12'h804};
+  localparam bit [11:0] ERROR_ADDRESSES [7] = '{12'h000, 12'h004, 12'h018, 12'h01C, 12'h100,
+                                                12'hFFC, 12'h007};
+
+  // Global registers, two comparators and unused words read, each followed
+  // by STATUS. ID is judged in its own case.
+  task automatic read_around_status();
+    bit [31:0] value;
+    bit [31:0] expected;
+    bit [11:0] addresses [$] = '{12'h000, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C,
+                                 12'h0FC, 12'hFFC};
+    for (int field = 0; field < 5; field++) begin
+      addresses.push_back(12'h100 + 12'(4 * field));
+      addresses.push_back(12'h100 + 12'(32 * (ADDR_COMPARATORS - 1) + 4 * field));
+    end
+    addresses.push_back(12'h100 + 12'(32 * ADDR_COMPARATORS));
+    foreach (addresses[i]) begin
+      reg_read(addresses[i], value);
+      expected = register_value(addresses[i]) & register_mask(addresses[i]);
+      if (addresses[i] != 12'h018)
+        bus_error_check(value == expected, $sformatf("register %h reads %h, expected %h", addresses[i],
+                                                     value, expected));
+      bus_error_read(value);
+    end
+  endtask
+
+  // Registers written with bit 3 at 0, comparators left disabled
+  task automatic write_bit3_low();
+    bit [31:0] value;
+    reg_write(12'h000, 32'h0000_0000);
+    reg_write(12'h008, 32'h0000_0007);
+    reg_write(12'h00C, 32'd1024);
+    reg_write(12'h010, 32'h0000_0010);
+    reg_write(12'h014, 32'd64);
+    for (int field = 0; field < 4; field++) begin
+      reg_write(12'h100 + 12'(4 * field), 32'h5555_5555 ^ 32'(field));
+      reg_write(12'h100 + 12'(32 * (ADDR_COMPARATORS - 1) + 4 * field), 32'hA5A5_A5A5 ^ 32'(field));
+    end
+    reg_write(12'h110, 32'h0000_0002);
+    reg_write(12'h100 + 12'(32 * (ADDR_COMPARATORS - 1) + 16), 32'h0000_0002);
+    foreach (STATUS_ALIASES[i])
+      if (STATUS_ALIASES[i] >= 12'h100 && STATUS_ALIASES[i] < 12'h100 + 12'(32 * ADDR_COMPARATORS))
+        reg_write(STATUS_ALIASES[i], 32'h0000_0000);
+    bus_error_read(value);
+  endtask
+
+  task automatic run_bus_error();
+    bit [31:0] value;
+    realtime   released;
+    int        busy_seen [2];
+
+    restart_trace();
+    wait_cycles(200);
+
+    // Set, then an AHB reset alone in mid-traffic, and a read in the first
+    // cycle after its release
+    case_begin("reset_clears");
+    bus_error_raise(1'b0, 12'h008, 3'd0);
+    bus_error_read(value);
+    bus_error_check(traffic_on && mirror_ctrl[0], "no trace ahead of the AHB reset");
+    bus_error_ahb_reset();
+    released = $realtime;
+    bus_error_read(value);
+    bus_error_check(address_time > released + hclk_period && address_time < released + 2 * hclk_period,
+                    "STATUS read not in the first cycle after the release");
+    case_end(1, 1);
+
+    // Set by a non-word read with no write since the AHB reset, and read in
+    // the data phase right after the response
+    case_begin("set_by_read");
+    expect_no_write("the non-word read");
+    pipeline.delete();
+    pipeline.push_back(transfer(1'b0, 12'h000, 3'd0));
+    pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
+    ahb_pipeline();
+    bus_error_read(value);
+    case_end(2, 0);
+
+    // Set by a non-word write with no write since the AHB reset. Bit 3 of
+    // its data is 1, and it clears nothing.
+    case_begin("set_by_write");
+    bus_error_ahb_reset();
+    bus_error_read(value);
+    expect_no_write("the non-word write");
+    pipeline.delete();
+    pipeline.push_back(transfer(1'b1, 12'h004, 3'd1, 32'hFFFF_FFFF));
+    pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
+    ahb_pipeline();
+    bus_error_read(value);
+    case_end(2, 1);
+
+    // A non-word write in the first cycle after the release of an AHB reset
+    case_begin("first_cycle");
+    bus_error_ahb_reset();
+    released = $realtime;
+    expect_no_write("the first-cycle access");
+    bus_error_raise(1'b1, 12'h00C, 3'd3);
+    bus_error_check(address_time > released + hclk_period && address_time < released + 2 * hclk_period,
+                    "non-word write not in the first cycle after the release");
+    bus_error_read(value);
+    case_end(1, 0);
+
+    // Every size other than a word, read and write, each after a clear and
+    // read in the data phase right after its response
+    case_begin("every_size");
+    for (int size = 0; size < 8; size++) begin
+      if (size == 2)
+        continue;
+      for (int write = 0; write < 2; write++) begin
+        bus_error_clear();
+        bus_error_read(value);
+        pipeline.delete();
+        pipeline.push_back(transfer(write[0], ERROR_ADDRESSES[(2 * size + write) % 7], 3'(size),
+                                    32'hFFFF_FFFF));
+        pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
+        ahb_pipeline();
+      end
+    end
+    case_end(14, 14);
+
+    // Held at 1 across writes of other registers with bit 3 at 1, and of the
+    // word addresses that differ from STATUS in one higher bit. The other
+    // registers then hold 0 in bit 3 and are read with the bit at 1, and
+    // read and written again with it at 0.
+    case_begin("held_accesses");
+    pause_traffic();
+    bus_error_raise(1'b0, 12'h018, 3'd1);
+    bus_error_read(value);
+    reg_write(12'h000, 32'h0000_0008);
+    bus_error_read(value);
+    reg_write(12'h008, 32'h0000_000F);
+    bus_error_read(value);
+    reg_write(12'h00C, 32'h0000_0408);
+    bus_error_read(value);
+    reg_write(12'h010, 32'h0000_0018);
+    bus_error_read(value);
+    reg_write(12'h014, 32'h0000_0048);
+    bus_error_read(value);
+    reg_write(12'h018, 32'hFFFF_FFFF);
+    bus_error_read(value);
+    reg_write(12'h01C, 32'hFFFF_FFFF);
+    bus_error_read(value);
+    reg_write(12'h0FC, 32'hFFFF_FFFF);
+    bus_error_read(value);
+    reg_write(12'h110, 32'h0000_0008);
+    bus_error_read(value);
+    reg_write(12'hFFC, 32'hFFFF_FFFF);
+    bus_error_read(value);
+    foreach (STATUS_ALIASES[i]) begin
+      reg_write(STATUS_ALIASES[i], 32'hFFFF_FFFF);
+      bus_error_read(value);
+    end
+    for (int pass = 0; pass < 2; pass++) begin
+      write_bit3_low();
+      read_around_status();
+      bus_error_clear();
+    end
+    reg_write(12'h008, 32'h0000_000F);
+    reg_write(12'h110, 32'h0000_0000);
+    reg_write(12'h100 + 12'(32 * (ADDR_COMPARATORS - 1) + 16), 32'h0000_0000);
+    commit_config();
+    case_end(38, 21);
+
+    // Held across shadow copies: read right after a write with COPY_BUSY at
+    // 1, then until COPY_BUSY reads 0
+    case_begin("held_copies");
+    bus_error_raise(1'b1, 12'h018, 3'd6);
+    busy_seen = '{0, 0};
+    for (int i = 0; i < 4; i++) begin
+      pipeline.delete();
+      pipeline.push_back(transfer(1'b1, 12'h014, 3'd2, 32'd64));
+      pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
+      ahb_pipeline();
+      busy_seen[last_status[2]]++;
+      for (int k = 0; k < 4 && last_status[2]; k++) begin
+        bus_error_read(value);
+        busy_seen[value[2]]++;
+      end
+    end
+    bus_error_check(busy_seen[0] > 0 && busy_seen[1] > 0,
+                    $sformatf("COPY_BUSY read 0 %0d times and 1 %0d times", busy_seen[0], busy_seen[1]));
+    case_end(8, 0);
+
+    // STATUS writes with bit 3 at 0 leave it, with the other bits at 1 or 0
+    case_begin("write_zero_keeps");
+    bus_error_raise(1'b1, 12'h004, 3'd0);
+    reg_write(12'h004, 32'hFFFF_FFF7);
+    bus_error_read(value);
+    reg_write(12'h004, 32'h0000_0000);
+    bus_error_read(value);
+    reg_write(12'h006, 32'hFFFF_FFF7);
+    bus_error_read(value);
+    reg_write(12'h007, 32'h0000_0007);
+    bus_error_read(value);
+    case_end(4, 0);
+
+    // Cleared by a STATUS write with bit 3 at 1 and read in the next access,
+    // also at the other byte addresses of STATUS and with every bit at 1.
+    // The clear starts a copy, as every write does.
+    case_begin("clear");
+    bus_error_raise(1'b0, 12'h004, 3'd1);
+    bus_error_read(value);
+    bus_error_clear();
+    bus_error_read(value);
+    bus_error_read(value);
+    bus_error_raise(1'b1, 12'h014, 3'd0);
+    reg_write(12'h007, 32'h0000_0008);
+    bus_error_read(value);
+    bus_error_raise(1'b0, 12'hFFC, 3'd7);
+    reg_write(12'h005, 32'hFFFF_FFFF);
+    bus_error_read(value);
+    bus_error_raise(1'b0, 12'h004, 3'd4);
+    wait_copy();
+    pipeline.delete();
+    pipeline.push_back(transfer(1'b1, 12'h004, 3'd2, 32'h0000_0008));
+    pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
+    ahb_pipeline();
+    bus_error_check(last_status[2], "COPY_BUSY read 0 right after a STATUS write");
+    case_end(2, 5);
+
+    // A clear behind a copy in flight waits while COPY_BUSY is 1. The bit
+    // reads 1 up to the clear and 0 in the next access.
+    case_begin("clear_behind_copy");
+    for (int order = 0; order < 2; order++) begin
+      bus_error_raise(1'b0, 12'h004, 3'd0);
+      wait_copy();
+      pipeline.delete();
+      pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
+      pipeline.push_back(transfer(1'b1, 12'h014, 3'd2, 32'd64));
+      if (order == 1)
+        pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
+      pipeline.push_back(transfer(1'b1, 12'h004, 3'd2, 32'h0000_0008));
+      pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
+      ahb_pipeline();
+      bus_error_check(pipeline[order + 2].waits > 0,
+                      $sformatf("clear without a wait state behind a copy, order %0d", order));
+    end
+    case_end(3, 2);
+
+    // Back-to-back ERROR responses, then an ERROR with a clear right behind it
+    case_begin("back_to_back");
+    bus_error_clear();
+    bus_error_read(value);
+    pipeline.delete();
+    pipeline.push_back(transfer(1'b0, 12'h004, 3'd0));
+    pipeline.push_back(transfer(1'b1, 12'h004, 3'd1, 32'hFFFF_FFFF));
+    pipeline.push_back(transfer(1'b0, 12'h01C, 3'd3));
+    pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
+    ahb_pipeline();
+    pipeline.delete();
+    pipeline.push_back(transfer(1'b1, 12'h000, 3'd0, 32'hFFFF_FFFF));
+    pipeline.push_back(transfer(1'b1, 12'h004, 3'd2, 32'h0000_0008));
+    pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
+    ahb_pipeline();
+    case_end(1, 2);
+
+    // A clear and then an ERROR, right behind it and one read later
+    case_begin("clear_then_error");
+    bus_error_raise(1'b0, 12'h00C, 3'd1);
+    bus_error_read(value);
+    pipeline.delete();
+    pipeline.push_back(transfer(1'b1, 12'h004, 3'd2, 32'h0000_0008));
+    pipeline.push_back(transfer(1'b0, 12'h008, 3'd0));
+    pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
+    ahb_pipeline();
+    pipeline.delete();
+    pipeline.push_back(transfer(1'b1, 12'h004, 3'd2, 32'h0000_0008));
+    pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
+    pipeline.push_back(transfer(1'b1, 12'h014, 3'd5, 32'hFFFF_FFFF));
+    pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
+    ahb_pipeline();
+    case_end(3, 1);
+
+    // IDLE, BUSY and unselected transfers neither clear nor set it
+    case_begin("not_taken");
+    bus_error_raise(1'b1, 12'h004, 3'd0);
+    bus_error_read(value);
+    transfers_not_taken(1'b1);
+    bus_error_read(value);
+    bus_error_clear();
+    bus_error_read(value);
+    transfers_not_taken(1'b0);
+    bus_error_read(value);
+    case_end(2, 2);
+
+    // Core and ATB resets leave it, each alone with a read inside it and
+    // after it, and both together
+    restart_trace();
+    wait_cycles(200);
+    case_begin("core_reset_keeps");
+    bus_error_raise(1'b0, 12'h010, 3'd1);
+    bus_error_read(value);
+    core_reset_cycles = 64;
+    wait_cycles(2);
+    bus_error_read(value);
+    bus_error_check(!core_rst_n, "STATUS read not inside the core reset");
+    while (core_reset_cycles > 0 || !core_rst_n)
+      @(tick);
+    wait_cycles(8);
+    bus_error_read(value);
+    case_end(3, 0);
+
+    case_begin("atb_reset_keeps");
+    wait_cycles(200);
+    atb_reset_cycles = 16;
+    wait_atb_cycles(2);
+    bus_error_read(value);
+    bus_error_check(!atb_rst_n, "STATUS read not inside the ATB reset");
+    while (atb_reset_cycles > 0 || !atb_rst_n)
+      @(tick);
+    wait_cycles(8);
+    bus_error_read(value);
+    case_end(2, 0);
+
+    case_begin("core_atb_reset_keeps");
+    wait_cycles(200);
+    core_reset_cycles = 32;
+    atb_reset_cycles  = 8;
+    while (core_reset_cycles > 0 || atb_reset_cycles > 0 || !core_rst_n || !atb_rst_n)
+      @(tick);
+    wait_cycles(8);
+    bus_error_read(value);
+    case_end(1, 0);
+
+    // ID reads the revision and the number of comparators, and 0 elsewhere,
+    // with the bit at 1 and at 0
+    case_begin("id");
+    for (int pass = 0; pass < 2; pass++) begin
+      reg_read(12'h018, value);
+      bus_error_check(value == (32'(ID_REVISION) << 8 | 32'(ADDR_COMPARATORS)),
+                      $sformatf("ID reads %h, expected revision %0d and %0d comparators", value,
+                                ID_REVISION, ADDR_COMPARATORS), "id");
+      bus_error_read(value);
+      bus_error_clear();
+    end
+    case_end(1, 1);
+    wait_cycles(200);
+  endtask
+
   initial begin
     #2ps;
     $display("run %s seed %0d period %0t", test_name, seed, period);
@@ -2485,7 +3106,11 @@ module joigny_te_tb;
       "trickle":       run_trickle();
       "sync":          run_sync();
       "overflow":      run_overflow();
-      "errors":        run_errors();
+      "errors": begin
+        run_errors();
+        run_bus_error();
+      end
+      "bus_error":     run_bus_error();
       "filter":        run_filter();
       "resets":        run_resets();
       "reset_lengths": run_reset_lengths();

From 0000000000000000000000000000000000000000 Mon Sep 17 00:00:00 2001
Subject: [PATCH] STATUS.OVERFLOWED write-one-to-clear, ID.REVISION

---
 rtl/joigny_te.sv     | 18 ++++++++++++------
 rtl/te_packetizer.sv | 27 ++++++++++++++++++++++++++-
 rtl/te_pkg.sv        |  3 +++
 rtl/te_regs.sv       | 18 ++++++++++++++----
 rtl/te_shadow.sv     | 21 ++++++++++++++++++++-
 5 files changed, 75 insertions(+), 12 deletions(-)

diff --git a/rtl/joigny_te.sv b/rtl/joigny_te.sv
index 123d0c6..9a5aea1 100644
--- a/rtl/joigny_te.sv
+++ b/rtl/joigny_te.sv
@@ -108,6 +108,8 @@ module joigny_te
   logic        copy_acknowledge;
   logic        protocol_error;
   logic        overflowed;
+  logic        overflow_clear;
+  logic        overflow_clear_pulse;
   te_config_t  registers;
   te_config_t  shadow_config;
 
@@ -139,6 +141,7 @@ module joigny_te
     .write_data       (write_data),
     .read_data        (read_data),
     .copy_busy        (copy_busy),
+    .overflow_clear   (overflow_clear),
     .copy_request     (copy_request),
     .copy_acknowledge (copy_acknowledge),
     .protocol_error   (protocol_error),
@@ -147,12 +150,14 @@ module joigny_te
   );
 
   te_shadow u_shadow (
-    .core_clk         (core_clk),
-    .shadow_rst_n     (shadow_rst_n),
-    .copy_request     (copy_request),
-    .copy_acknowledge (copy_acknowledge),
-    .registers        (registers),
-    .shadow_config    (shadow_config)
+    .core_clk             (core_clk),
+    .shadow_rst_n         (shadow_rst_n),
+    .copy_request         (copy_request),
+    .copy_acknowledge     (copy_acknowledge),
+    .registers            (registers),
+    .overflow_clear       (overflow_clear),
+    .shadow_config        (shadow_config),
+    .overflow_clear_pulse (overflow_clear_pulse)
   );
 
   // ==========================================================================
@@ -397,6 +402,7 @@ module joigny_te
     .soft_sync_c10            (soft_sync_c10),
     .fill_bound               (fill_bound),
     .fifo_drop                (fifo_drop),
+    .overflow_clear           (overflow_clear_pulse),
     .overflowed               (overflowed),
     .pkt_valid                (pkt_valid),
     .pkt_forced_sync          (pkt_forced_sync),
diff --git a/rtl/te_packetizer.sv b/rtl/te_packetizer.sv
index 87c914f..348f5a6 100644
--- a/rtl/te_packetizer.sv
+++ b/rtl/te_packetizer.sv
@@ -23,6 +23,7 @@ module te_packetizer
   input  logic                     soft_sync_c10,
   input  logic [7:0]               fill_bound,
   input  logic                     fifo_drop,
+  input  logic                     overflow_clear,
   output logic                     overflowed,
 
   // Packet record, C9
@@ -132,6 +133,18 @@ module te_packetizer
   assign restart_sent = bundle_sent && overflow_pending;
   assign marked_sent  = restart_sent || (forced_taken && first_restart);
 
+  // A bundle that the overflow wait holds back is lost trace too, so it sets
+  // the status again after a clear. A clear is refused for 7 cycles after
+  // any loss, which covers a loss while the clear crosses from hclk.
+  logic       held_back;
+  logic       trace_lost;
+  logic [2:0] loss_age;
+  logic       clear_refused;
+
+  assign held_back     = reset_c7_n && emitted && overflow_pending && !restart_go;
+  assign trace_lost    = overflow_trigger || held_back;
+  assign clear_refused = loss_age != 3'd7;
+
   // The drop copy is cleared in reset, so that a drop that an ATB reset
   // starts before this stage leaves reset still counts as a rise. fifo_drop
   // never shows the drop of the core reset itself.
@@ -144,16 +157,28 @@ module te_packetizer
       restart_age      <= 5'd0;
       quiet            <= 3'd4;
       discontinuous    <= 1'b1;
+      loss_age         <= 3'd7;
     end else begin
       fifo_drop_last <= fifo_drop_seen;
 
       if (overflow_trigger) begin
         overflow_pending <= 1'b1;
-        overflowed       <= 1'b1;
       end else if (restart_sent) begin
         overflow_pending <= 1'b0;
       end
 
+      if (trace_lost) begin
+        overflowed <= 1'b1;
+      end else if (overflow_clear && !clear_refused) begin
+        overflowed <= 1'b0;
+      end
+
+      if (trace_lost) begin
+        loss_age <= 3'd0;
+      end else if (loss_age != 3'd7) begin
+        loss_age <= loss_age + 3'd1;
+      end
+
       if (forced_taken) begin
         first_restart <= 1'b0;
       end
diff --git a/rtl/te_pkg.sv b/rtl/te_pkg.sv
index e08ef20..04c2122 100644
--- a/rtl/te_pkg.sv
+++ b/rtl/te_pkg.sv
@@ -17,6 +17,9 @@ package te_pkg;
   localparam int FIFO_ROWS        = 128;
   localparam int BYTE_POINTER     = 15;
 
+  // Read in ID bits 11:8
+  localparam logic [3:0] REVISION = 4'd1;
+
   // --------------------------------------------------------------------------
   // Packet headers
   // --------------------------------------------------------------------------
diff --git a/rtl/te_regs.sv b/rtl/te_regs.sv
index 388e53b..7d5f9e5 100644
--- a/rtl/te_regs.sv
+++ b/rtl/te_regs.sv
@@ -14,6 +14,7 @@ module te_regs
   input  logic [31:0] write_data,
   output logic [31:0] read_data,
   output logic        copy_busy,
+  output logic        overflow_clear,
 
   // Shadow copy handshake
   output logic        copy_request,
@@ -98,12 +99,17 @@ module te_regs
   logic acknowledge_sync;
   logic error_sync;
   logic overflow_sync;
+  logic overflow_clear_q;
 
+  // Every write starts a copy, so the clear flag is rewritten by each one
+  // and travels with the copy of its own write.
   always_ff @(posedge hclk) begin
     if (!ahb_rst_n) begin
-      request_q <= 1'b0;
+      request_q        <= 1'b0;
+      overflow_clear_q <= 1'b0;
     end else if (write_enable) begin
-      request_q <= ~request_q;
+      request_q        <= ~request_q;
+      overflow_clear_q <= global_select && (access_addr[2:0] == 3'd1) && write_data[1];
     end
   end
 
@@ -128,7 +134,8 @@ module te_regs
     .q     (overflow_sync)
   );
 
-  assign copy_request = request_q;
+  assign copy_request   = request_q;
+  assign overflow_clear = overflow_clear_q;
   assign copy_busy    = request_q ^ acknowledge_sync;
 
   // ==========================================================================
@@ -144,7 +151,10 @@ module te_regs
         3'd3: read_data[15:0] = registers_q.sync_period;
         3'd4: read_data[6:0]  = registers_q.atb_id;
         3'd5: read_data[15:0] = registers_q.idle_timeout;
-        3'd6: read_data[4:0]  = 5'(ADDR_COMPARATORS);
+        3'd6: begin
+          read_data[4:0]  = 5'(ADDR_COMPARATORS);
+          read_data[11:8] = REVISION;
+        end
         default: ;
       endcase
     end
diff --git a/rtl/te_shadow.sv b/rtl/te_shadow.sv
index ee6cd85..9205f02 100644
--- a/rtl/te_shadow.sv
+++ b/rtl/te_shadow.sv
@@ -11,8 +11,10 @@ module te_shadow
   input  logic       copy_request,
   output logic       copy_acknowledge,
   input  te_config_t registers,
+  input  logic       overflow_clear,
 
-  output te_config_t shadow_config
+  output te_config_t shadow_config,
+  output logic       overflow_clear_pulse
 );
 
   localparam te_config_t CONFIG_RESET = '{
@@ -67,4 +69,21 @@ module te_shadow
 
   assign shadow_config = config_q;
 
+  // ==========================================================================
+  // Overflow clear
+  // ==========================================================================
+  // The slave's clear flag is held like the registers, so it is taken in the
+  // copy cycle and applied by the packetizer at the next edge.
+  logic overflow_clear_q;
+
+  always_ff @(posedge core_clk) begin
+    if (!shadow_rst_n) begin
+      overflow_clear_q <= 1'b0;
+    end else begin
+      overflow_clear_q <= copy && overflow_clear;
+    end
+  end
+
+  assign overflow_clear_pulse = overflow_clear_q;
+
 endmodule

diff -ru a/rtl/joigny_te.sv b/rtl/joigny_te.sv
--- a/rtl/joigny_te.sv
+++ b/rtl/joigny_te.sv
@@ -104,6 +104,7 @@
   logic [31:0] write_data;
   logic [31:0] read_data;
   logic        copy_busy;
+  logic        bus_error_set;
   logic        copy_request;
   logic        copy_acknowledge;
   logic        protocol_error;
@@ -131,7 +132,8 @@
     .access_addr  (access_addr),
     .write_data   (write_data),
     .read_data    (read_data),
-    .copy_busy    (copy_busy)
+    .copy_busy    (copy_busy),
+    .error_first  (bus_error_set)
   );
 
   te_regs u_regs (
@@ -148,6 +150,7 @@
     .copy_acknowledge (copy_acknowledge),
     .protocol_error   (protocol_error),
     .overflowed       (overflowed),
+    .bus_error_set    (bus_error_set),
     .registers        (registers)
   );
 
diff -ru a/rtl/te_ahb.sv b/rtl/te_ahb.sv
--- a/rtl/te_ahb.sv
+++ b/rtl/te_ahb.sv
@@ -23,7 +23,8 @@
   output logic [9:0]  access_addr,
   output logic [31:0] write_data,
   input  logic [31:0] read_data,
-  input  logic        copy_busy
+  input  logic        copy_busy,
+  output logic        error_first
 );
 
   // ==========================================================================
@@ -83,4 +84,7 @@
   assign access_addr  = addr_q;
   assign write_data   = ahb_wdata;
 
+  // First cycle of an ERROR response
+  assign error_first  = error_first_q;
+
 endmodule
diff -ru a/rtl/te_pkg.sv b/rtl/te_pkg.sv
--- a/rtl/te_pkg.sv
+++ b/rtl/te_pkg.sv
@@ -18,7 +18,7 @@
   localparam int BYTE_POINTER     = 15;
 
   // Read in ID bits 11:8
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   // --------------------------------------------------------------------------
   // Packet headers
diff -ru a/rtl/te_regs.sv b/rtl/te_regs.sv
--- a/rtl/te_regs.sv
+++ b/rtl/te_regs.sv
@@ -25,6 +25,9 @@
   input  logic        protocol_error,
   input  logic        overflowed,
 
+  // Bus error from the AHB-Lite slave
+  input  logic        bus_error_set,
+
   output te_config_t  registers
 );
 
@@ -199,6 +202,21 @@
     .q     (overflow_sync)
   );
 
+  // Bus error status, held on hclk outside the shadow copy. A set comes in
+  // the first cycle of an ERROR response and a clear with an accepted write,
+  // so the two never meet in one cycle.
+  logic bus_error_q;
+
+  always_ff @(posedge hclk) begin
+    if (!ahb_rst_n) begin
+      bus_error_q <= 1'b0;
+    end else if (bus_error_set) begin
+      bus_error_q <= 1'b1;
+    end else if (write_enable && global_select && access_addr[2:0] == 3'd1 && write_data[3]) begin
+      bus_error_q <= 1'b0;
+    end
+  end
+
   assign copy_request   = request_q;
   assign overflow_clear = overflow_clear_q;
   assign copy_busy    = request_q ^ acknowledge_sync;
@@ -211,7 +229,7 @@
     if (global_select) begin
       case (access_addr[2:0])
         3'd0: read_data[0]    = registers_q.trace_en;
-        3'd1: read_data[2:0]  = {copy_busy, overflow_sync, error_sync};
+        3'd1: read_data[3:0]  = {bus_error_q, copy_busy, overflow_sync, error_sync};
         3'd2: read_data[3:0]  = registers_q.el_filter;
         3'd3: read_data[15:0] = registers_q.sync_period;
         3'd4: read_data[6:0]  = registers_q.atb_id;

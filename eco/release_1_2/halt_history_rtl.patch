diff --git a/rtl/tpe_capacity.sv b/rtl/tpe_capacity.sv
index 9b85dde..2b756b1 100644
--- a/rtl/tpe_capacity.sv
+++ b/rtl/tpe_capacity.sv
@@ -26,9 +26,13 @@ module tpe_capacity
   output logic             log_clear
 );
 
+  localparam logic [3:0] REVISION = 4'd2;
+
   logic        halt_q;
   logic        halt_log_q;
   logic        halt_drain_q;
+  logic        halted_log_q;
+  logic        halted_drain_q;
   logic [11:0] t2_q;
   logic [10:0] drain_t_q;
   logic        log_full_q;
@@ -58,6 +62,7 @@ module tpe_capacity
   logic        clear_refused;
   logic        log_over;
   logic        drain_over;
+  logic        clear_history;
   logic [5:0]  read_select;
   logic [31:0] status;
   logic [31:0] read_value;
@@ -100,6 +105,23 @@ module tpe_capacity
 
   assign halt = halt_q;
 
+  // ------------------------------------------------------------------------
+  // Halt history
+  // ------------------------------------------------------------------------
+  // Set from the cause registers, so a history bit follows its cause bit one
+  // edge later. A cause still at 1 in the cycle of the clear keeps its bit.
+  assign clear_history = write_clear && bus_wdata[5];
+
+  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
+    if (!pat_rst_n) begin
+      halted_log_q   <= 1'b0;
+      halted_drain_q <= 1'b0;
+    end else begin
+      halted_log_q   <= halt_log_q | (halted_log_q & !clear_history);
+      halted_drain_q <= halt_drain_q | (halted_drain_q & !clear_history);
+    end
+  end
+
   // ------------------------------------------------------------------------
   // Thresholds
   // ------------------------------------------------------------------------
@@ -172,7 +194,8 @@ module tpe_capacity
   // ------------------------------------------------------------------------
   // Read data, two cycles after the request
   // ------------------------------------------------------------------------
-  assign status = {16'd0, site_busy, site_running, halt_drain_q, halt_log_q, clear_refused_q, limit_refused_q,
+  assign status = {8'd0, REVISION, 2'd0, halted_drain_q, halted_log_q,
+                   site_busy, site_running, halt_drain_q, halt_log_q, clear_refused_q, limit_refused_q,
                    start_refused_q, overflow_q, log_full_q, halt_q};
 
   always_comb begin

diff --git a/rtl/tpe_capacity.sv b/rtl/tpe_capacity.sv
index 78ce5ca..9b85dde 100644
--- a/rtl/tpe_capacity.sv
+++ b/rtl/tpe_capacity.sv
@@ -27,6 +27,8 @@ module tpe_capacity
 );
 
   logic        halt_q;
+  logic        halt_log_q;
+  logic        halt_drain_q;
   logic [11:0] t2_q;
   logic [10:0] drain_t_q;
   logic        log_full_q;
@@ -54,6 +56,8 @@ module tpe_capacity
   logic        clear_allowed;
   logic        clear_log;
   logic        clear_refused;
+  logic        log_over;
+  logic        drain_over;
   logic [5:0]  read_select;
   logic [31:0] status;
   logic [31:0] read_value;
@@ -77,13 +81,20 @@ module tpe_capacity
   assign read_select[5] = read && bus_addr == ADDR_DRAIN_FILL;
 
   // ------------------------------------------------------------------------
-  // Halt
+  // Halt and its causes
   // ------------------------------------------------------------------------
+  assign log_over   = write_count > {1'b0, t2_q};
+  assign drain_over = (drain_fill[0] > drain_t_q) | (drain_fill[1] > drain_t_q);
+
   always_ff @(posedge pat_clk or negedge pat_rst_n) begin
     if (!pat_rst_n) begin
-      halt_q <= 1'b0;
+      halt_q       <= 1'b0;
+      halt_log_q   <= 1'b0;
+      halt_drain_q <= 1'b0;
     end else begin
-      halt_q <= (write_count > {1'b0, t2_q}) | (drain_fill[0] > drain_t_q) | (drain_fill[1] > drain_t_q);
+      halt_q       <= log_over | drain_over;
+      halt_log_q   <= log_over;
+      halt_drain_q <= drain_over;
     end
   end
 
@@ -161,7 +172,7 @@ module tpe_capacity
   // ------------------------------------------------------------------------
   // Read data, two cycles after the request
   // ------------------------------------------------------------------------
-  assign status = {16'd0, site_busy, site_running, 2'd0, clear_refused_q, limit_refused_q,
+  assign status = {16'd0, site_busy, site_running, halt_drain_q, halt_log_q, clear_refused_q, limit_refused_q,
                    start_refused_q, overflow_q, log_full_q, halt_q};
 
   always_comb begin

--- a/model/tpe_model.sv
+++ b/model/tpe_model.sv
@@ -11,6 +11,10 @@
   localparam int T2_MAX      = 3928;
   localparam int DRAIN_T_MAX = 1003;
 
+  // edges kept for the halt causes; a fill held this long counts as settled
+  localparam int CAUSE_HISTORY = 1024;
+  localparam int FILL_SETTLED  = 40;
+
   localparam bit [2:0] KIND_RUN   = 3'd0;
   localparam bit [2:0] KIND_FAIL  = 3'd1;
   localparam bit [2:0] KIND_PAGE  = 3'd2;
@@ -289,6 +293,26 @@
     int        drain_halt_edge;
     int        drain_halt_late;
 
+    // Halt causes of STATUS bits 6 and 7. A threshold write, a log clear or
+    // a pause change is seen here when the bench queues it, so each bit may
+    // take either value until the request has surely taken effect.
+    int        t2_chip;
+    int        t2_low;
+    int        t2_high;
+    int        t2_settle_edge;
+    int        drain_t_chip;
+    int        drain_t_low;
+    int        drain_t_high;
+    int        drain_t_settle_edge;
+    int        count_high;
+    int        clear_settle_edge;
+    bit        drain_pause;
+    int        fill_seen        [2];
+    int        fill_change_edge [2];
+    int        cause_edge       [CAUSE_HISTORY];
+    bit [1:0]  cause_log        [CAUSE_HISTORY];
+    bit [1:0]  cause_drain      [CAUSE_HISTORY];
+
     int        record_total   [SITES];
     bit [63:0] site_stream    [SITES][$];
     bit [31:0] drain_stream   [2][$];
@@ -304,7 +328,9 @@
         site_t1[s]    = 4095;
       end
       foreach (slot_group[n]) slot_group[n] = -1;
+      foreach (cause_edge[k]) cause_edge[k] = -1;
       buffer_boundary = 0;
+      drain_pause     = 0;
       reset_pattern_domain();
     endfunction
 
@@ -342,9 +368,29 @@
       drain_halt_late = -1;
       last_grant_edge = -1;
       rotate          = 0;
+
+      // thresholds to their reset values, both fills empty
+      t2_chip             = T2_MAX;
+      t2_low              = T2_MAX;
+      t2_high             = T2_MAX;
+      t2_settle_edge      = -1;
+      drain_t_chip        = DRAIN_T_MAX;
+      drain_t_low         = DRAIN_T_MAX;
+      drain_t_high        = DRAIN_T_MAX;
+      drain_t_settle_edge = -1;
+      count_high          = 0;
+      clear_settle_edge   = -1;
+      for (int f = 0; f < 2; f++) begin
+        fill_seen[f]        = 0;
+        fill_change_edge[f] = edge_now;
+      end
     endfunction
 
-    function void clear_log();
+    function void clear_log(int settle_edge = -1);
+      if (settle_edge >= 0) begin
+        if (edge_now >= clear_settle_edge || write_count > count_high) count_high = write_count;
+        clear_settle_edge = settle_edge;
+      end
       write_count = 0;
       halt_edge   = -1;
       for (int s = 0; s < SITES; s++) begin
@@ -597,6 +643,112 @@
         if (drain_halt_edge < 0 && drain_fill(f) > drain_t) drain_halt_edge = edge_index;
         if (drain_halt_late < 0 && drain_fill(f) - 1 > drain_t) drain_halt_late = edge_index;
       end
+      record_causes(edge_index);
+    endfunction
+
+    // ------------------------------------------------------- halt causes
+    // A legal T2 or DRAIN_T write, queued now and taken by settle_edge
+    function void limit_write(bit drain, int value, int settle_edge);
+      if (!drain && value <= T2_MAX) begin
+        if (edge_now >= t2_settle_edge) begin
+          t2_low  = t2_chip;
+          t2_high = t2_chip;
+        end
+        t2_chip        = value;
+        t2_low         = value < t2_low ? value : t2_low;
+        t2_high        = value > t2_high ? value : t2_high;
+        t2_settle_edge = settle_edge;
+      end
+      if (drain && value <= DRAIN_T_MAX) begin
+        if (edge_now >= drain_t_settle_edge) begin
+          drain_t_low  = drain_t_chip;
+          drain_t_high = drain_t_chip;
+        end
+        drain_t_chip        = value;
+        drain_t_low         = value < drain_t_low ? value : drain_t_low;
+        drain_t_high        = value > drain_t_high ? value : drain_t_high;
+        drain_t_settle_edge = settle_edge;
+      end
+    endfunction
+
+    // A pause change moves the host side's head register, so the fills count
+    // as changing until the write has arrived.
+    function void pause_write(bit pause, int settle_edge);
+      drain_pause = pause;
+      for (int f = 0; f < 2; f++) fill_change_edge[f] = settle_edge;
+    endfunction
+
+    // Bit 0 of each pair: 0 possible, bit 1: 1 possible. The write-side
+    // fill runs up to three entries below the model's count while a frame
+    // drains (head register, frame, pointer synchronizer), and exactly one
+    // below once a paused FIFO has settled with its head register loaded.
+    function void record_causes(int edge_index);
+      int       slot;
+      int       low_fill;
+      int       high_fill;
+      bit [1:0] log_value;
+      bit [1:0] drain_value;
+      int       w_high;
+      if (edge_index >= t2_settle_edge) begin
+        t2_low  = t2_chip;
+        t2_high = t2_chip;
+      end
+      if (edge_index >= drain_t_settle_edge) begin
+        drain_t_low  = drain_t_chip;
+        drain_t_high = drain_t_chip;
+      end
+      w_high = edge_index < clear_settle_edge && count_high > write_count ? count_high : write_count;
+      log_value[1] = w_high > t2_low;
+      log_value[0] = write_count <= t2_high;
+
+      drain_value = 2'b01;
+      for (int f = 0; f < 2; f++) begin
+        int fill;
+        fill = drain_fill(f);
+        if (fill != fill_seen[f]) begin
+          fill_seen[f]        = fill;
+          fill_change_edge[f] = edge_index;
+        end
+        if (edge_index - fill_change_edge[f] < FILL_SETTLED) begin
+          low_fill  = fill > 3 ? fill - 3 : 0;
+          high_fill = fill;
+        end else if (fill == 0) begin
+          low_fill  = 0;
+          high_fill = 0;
+        end else if (drain_pause) begin
+          low_fill  = fill - 1;
+          high_fill = fill - 1;
+        end else begin
+          low_fill  = 0;
+          high_fill = fill;
+        end
+        if (high_fill > drain_t_low) drain_value[1] = 1;
+        if (low_fill > drain_t_high) drain_value[0] = 0;
+      end
+
+      slot = edge_index % CAUSE_HISTORY;
+      cause_edge[slot]  = edge_index;
+      cause_log[slot]   = log_value;
+      cause_drain[slot] = drain_value;
+    endfunction
+
+    // Values that bits 6 and 7 can show to a read sampled between edges
+    // first and last, as {drain, log}; an edge that the model did not see
+    // allows both.
+    function bit [3:0] status_causes(int first, int last);
+      bit [1:0] log_seen;
+      bit [1:0] drain_seen;
+      log_seen   = 0;
+      drain_seen = 0;
+      if (first < 2 || last - first >= CAUSE_HISTORY - 4) return 4'b1111;
+      for (int k = first - 2; k <= last; k++) begin
+        int slot;
+        slot = k % CAUSE_HISTORY;
+        if (cause_edge[slot] != k) return 4'b1111;
+        log_seen   |= cause_log[slot];
+        drain_seen |= cause_drain[slot];
+      end
+      return {drain_seen, log_seen};
     endfunction
 
     // ------------------------------------------------------------ log view
--- a/tb/blida_tpe_tb.sv
+++ b/tb/blida_tpe_tb.sv
@@ -438,6 +438,7 @@
   tpe_packet_queue rx_queue;
   int        rx_last_edge;
   bit        read_outstanding;
+  bit        read_answered;
   bit [79:0] responses [$];
   bit [7:0]  frame [$];
   int        frame_length;
@@ -520,6 +521,9 @@
           if (!read_outstanding && chain_reads == 0)
             fail($sformatf("READ_DATA frame %020h with no read outstanding", r));
           if (!read_outstanding && chain_reads != 0) chain_reads--;
+          if (r[79:64] == A_STATUS && r[0] != (r[6] | r[7]))
+            fail($sformatf("STATUS %04h: halt %0d with HALT_LOG %0d and HALT_DRAIN %0d",
+                           r[15:0], r[0], r[6], r[7]));
           responses.push_back(r);
           if (debug) $display("%0t host edge %0d READ_DATA %020h", $time, host_edge, r);
           read_outstanding = 0;
@@ -551,6 +555,14 @@
   // ---------------------------------------------------------------- packets
   task automatic queue_write(bit [15:0] address, bit [31:0] data);
     rx_queue.write(address, data);
+    case (address)
+      A_T2:           model.limit_write(0, int'(data > 32'hFFFF ? 32'hFFFF : data),
+                                        pat_edge + rx_queue.size() + CAUSE_SETTLE);
+      A_DRAIN_T:      model.limit_write(1, int'(data > 32'hFFFF ? 32'hFFFF : data),
+                                        pat_edge + rx_queue.size() + CAUSE_SETTLE);
+      A_HOST_CONTROL: model.pause_write(data[2], pat_edge + rx_queue.size() + CAUSE_SETTLE);
+      default: ;
+    endcase
   endtask
 
   task automatic queue_read(bit [15:0] address);
@@ -570,8 +582,11 @@
   task automatic read_reg_body(input bit [15:0] address, output bit [63:0] data,
                           input bit must_answer = 1);
     int waited;
+    int first_edge;
     data = 0;
+    read_answered = 0;
     if (read_outstanding) fail("read issued while another is outstanding");
+    first_edge = pat_edge;
     queue_read(address);
     wait_sent();
     read_outstanding = 1;
@@ -591,7 +606,36 @@
       if (r[79:64] != address)
         fail($sformatf("READ_DATA address %04h for a read of %04h", r[79:64], address));
       data = r[63:0];
+      read_answered = 1;
     end
+    if (address == A_STATUS) check_causes(data, first_edge, pat_edge - 1);
+  endtask
+
+  // STATUS bits 6 and 7 against the model over the edges at which the read
+  // can have been taken; status_allowed keeps the values it allowed
+  bit [3:0] status_allowed;
+  int       status_reads;
+  int       status_exact;
+
+  function automatic string allowed_text(bit [1:0] allowed);
+    return allowed == 2'b11 ? "either" : allowed == 2'b10 ? "1" : allowed == 2'b01 ? "0" : "none";
+  endfunction
+
+  task automatic check_causes(bit [63:0] status, int first, int last);
+    status_allowed = model.status_causes(first, last);
+    status_reads++;
+    if (status_allowed[1:0] != 2'b11 && status_allowed[3:2] != 2'b11) status_exact++;
+    if (debug) $display("%0t STATUS %04h between edges %0d and %0d, model HALT_LOG %s HALT_DRAIN %s",
+                        $time, status[15:0], first, last, allowed_text(status_allowed[1:0]),
+                        allowed_text(status_allowed[3:2]));
+    if (!status_allowed[status[6]])
+      fail($sformatf("STATUS HALT_LOG %0d between edges %0d and %0d, model %s with W %0d and T2 %0d",
+                     status[6], first, last, allowed_text(status_allowed[1:0]), model.write_count,
+                     model.t2_chip));
+    if (!status_allowed[2 + status[7]])
+      fail($sformatf("STATUS HALT_DRAIN %0d between edges %0d and %0d, model %s with fills %0d %0d and DRAIN_T %0d",
+                     status[7], first, last, allowed_text(status_allowed[3:2]), model.drain_fill(0),
+                     model.drain_fill(1), model.drain_t_chip));
   endtask
 
   task automatic expect_reg_body(bit [15:0] address, bit [63:0] want, bit [63:0] mask = '1,
@@ -629,6 +673,9 @@
   int drain_t_max;
   int round_trip [SITES];
 
+  // pat_clk edges from a request's last byte until its effect shows in STATUS
+  localparam int CAUSE_SETTLE = 24;
+
   // --------------------------------------------------------------- commands
   task automatic arm(bit [3:0] mask);
     for (int s = 0; s < SITES; s++)
@@ -663,7 +710,7 @@
   task automatic clear_body(bit log, bit [3:0] flags);
     if (log) begin
       wait_quiet_body();
-      model.clear_log();
+      model.clear_log(pat_edge + rx_queue.size() + 2 + CAUSE_SETTLE);
     end
     rx_queue.command(8'h06, {3'b0, log, flags});
     for (int s = 0; s < SITES; s++) if (flags[s]) model.drain_dropped[s] = 0;
@@ -937,6 +984,7 @@
     rst_n = 1;
     reset_sites_state();
     model.reset_pattern_domain();
+    model.drain_pause = 0;
     model.t2      = t2_max;
     model.drain_t = drain_t_max;
     read_outstanding = 0;
@@ -1241,6 +1289,8 @@
     drain_seen[0]     = 0;
     drain_seen[1]     = 0;
     contention        = 0;
+    status_reads      = 0;
+    status_exact      = 0;
     rx_last_edge      = 0;
     rst_rise_edge     = 0;
     for (int s = 0; s < SITES; s++) begin
@@ -1286,11 +1336,13 @@
       "resets":    run_resets();
       "load":      run_load();
       "pages":     run_pages();
+      "halt_cause": run_halt_cause();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
 
     wait_host(20);
     if (frame.size() != 0) fail("outbound frame left incomplete");
+    note($sformatf("%0d STATUS reads, %0d with both causes predicted", status_reads, status_exact));
     $display("run %s: %0d errors, %0d cycles, vectors per site %0d %0d %0d %0d",
              test_name, errors, pat_edge, vectors_issued[0], vectors_issued[1],
              vectors_issued[2], vectors_issued[3]);
--- a/tb/blida_tpe_tb_runs.svh
+++ b/tb/blida_tpe_tb_runs.svh
@@ -916,6 +916,7 @@
     expect_reset = 1;
     rst_n = 0;
     forget_pattern_domain();
+    model.drain_pause = 0;
     read_outstanding = 0;
     responses.delete();
     rx_queue.flush();
@@ -1030,6 +1031,7 @@
     check_clean_after_reset("rst_n");
 
     // rst_n mid-traffic, then a pattern-domain write as soon as the host link takes it
+    calibrate(4'hF);
     traffic(4'hF);
     wait_pat(100 + $urandom % 100);
     #($urandom % 10);
@@ -1047,6 +1049,7 @@
     // FAIL is in C3 after one of two neighbouring edges; nothing of it may
     // be written after the release
     for (int offset = 0; offset < 2; offset++) begin
+      if (offset != 0) calibrate(4'hF);
       traffic(4'hF);
       for (int s = 0; s < SITES; s++) begin
         device_mode[s]  = DEVICE_PAGE_END;
@@ -1065,6 +1068,7 @@
     end
 
     // pattern domain alone mid-traffic, then a write 8 cycles after the release
+    calibrate(4'hF);
     traffic(4'hF);
     wait_pat(100 + $urandom % 100);
     soft_reset_traffic(2'b01);
@@ -1219,6 +1223,7 @@
     // read is answered at once; the pattern memory keeps the workload. Odd
     // offsets use a pulse of 3 ns between two host_clk edges, as a reset
     // of any length must clear the domain.
+    calibrate(4'hF);
     traffic(4'hF);
     stop_sites(4'hF);
     wait_quiet();
@@ -1544,3 +1549,196 @@
     for (int s = 0; s < SITES; s++) check_site_flags(s, 0, 0, 0);
     clear(1, 4'hF);
   endtask
+
+  // ==========================================================================
+  // 12. halt_cause: the cause of the halt in STATUS bits 6 and 7
+  // ==========================================================================
+  // Against an absent device every strobe fails at any round trip, and every
+  // page of five vectors pushes one drain entry.
+  function automatic void cause_program(ref bit [63:0] words [$], input int pages);
+    words = '{
+      instruction(.cle(1), .addr_op(4)),
+      instruction(.flow(FLOW_SET0), .cle(1), .operand(16'(pages - 1))),
+      instruction(.cle(1), .mark(1), .strobe(1), .addr_op(2)),
+      instruction(.flow(FLOW_LOOP0), .target(2), .cle(1), .strobe(1), .repeats(2)),
+      instruction(.cle(1), .strobe(1)),
+      instruction(.flow(FLOW_END), .cle(1))
+    };
+  endfunction
+
+  // sites 0 and 1 fill drain FIFO 0, sites 2 and 3 drain FIFO 1
+  task automatic cause_traffic(bit [3:0] mask, int pages_low, int pages_high);
+    bit [63:0] words [$];
+    for (int s = 0; s < SITES; s++)
+      if (mask[s]) begin
+        cause_program(words, s < 2 ? pages_low : pages_high);
+        load_all(4'(1 << s), words);
+        device_mode[s] = DEVICE_ABSENT;
+      end
+    start_sites(mask);
+    wait_idle(mask);
+    wait_quiet();
+    check_counts();
+  endtask
+
+  // A read once every request before it has settled, so that the model
+  // predicts both causes exactly
+  task automatic expect_causes(bit log, bit drain, string what);
+    bit [63:0] status;
+    wait_pat(FILL_SETTLED + 8);
+    read_reg(A_STATUS, status);
+    if (status[0] != (log | drain) || status[6] != log || status[7] != drain)
+      fail($sformatf("%s: STATUS halt %0d HALT_LOG %0d HALT_DRAIN %0d, expected %0d %0d %0d", what,
+                     status[0], status[6], status[7], log | drain, log, drain));
+    if (status_allowed != {drain, !drain, log, !log})
+      fail($sformatf("%s: model allows %04b, expected one value per cause", what, status_allowed));
+  endtask
+
+  // write-side fills, each one below the model's count behind the head register
+  task automatic expect_fills(string what);
+    bit [63:0] value;
+    int        held [2];
+    for (int f = 0; f < 2; f++) held[f] = model.drain_fill(f) > 0 ? model.drain_fill(f) - 1 : 0;
+    read_reg(A_DRAIN_FILL, value);
+    if (int'(value[15:0]) != held[0] || int'(value[31:16]) != held[1])
+      fail($sformatf("%s: DRAIN_FILL %08h, expected %0d and %0d", what, value[31:0], held[0], held[1]));
+  endtask
+
+  // reads right behind a T2 write, while the log cause rises and falls
+  task automatic cause_sweep(int w);
+    bit [63:0] status;
+    for (int gap = 0; gap < 4; gap++) begin
+      set_t2(w - 1);
+      queue_gap(gap);
+      read_reg(A_STATUS, status);
+      set_t2(t2_max);
+      queue_gap(gap);
+      read_reg(A_STATUS, status);
+    end
+  endtask
+
+  // A pattern-domain reset during a halt of both causes. A READ during the
+  // reset is dropped; the READ that follows the release write by the
+  // shortest legal time (last bytes 8 host cycles apart, gap 5) must be
+  // taken, one cycle earlier (gap 4) it may be dropped.
+  task automatic cause_reset(int gap);
+    bit [63:0] status;
+    string     what;
+    what = $sformatf("pattern reset during a halt, read gap %0d", gap);
+    queue_write(A_HOST_CONTROL, 32'h5);
+    queue_gap(2);
+    queue_read(A_STATUS);
+    read_outstanding = 1;
+    expect_reset     = 1;
+    forget_pattern_domain();
+    wait_sent();
+    wait_host(100);
+    if (responses.size() != 0) fail($sformatf("%s: READ during the reset answered", what));
+    responses.delete();
+    read_outstanding = 0;
+    check_host_status(3'b100, {what, ", READ during the reset"});
+
+    // the model runs again inside the reset, where W and the fills are zero
+    model_on = 1;
+    wait_pat(8);
+    queue_write(A_HOST_CONTROL, 32'h0);
+    drain_paused = 0;
+    queue_gap(gap);
+    read_reg(A_STATUS, status, gap >= 5);
+    expect_reset = 0;
+    if (!read_answered) begin
+      check_host_status(3'b100, {what, ", READ dropped"});
+      note($sformatf("%s: first READ dropped", what));
+      read_reg(A_STATUS, status);
+    end else
+      check_host_status(3'b000, what);
+    if (status[15:0] != 0) fail($sformatf("%s: STATUS %04h", what, status[15:0]));
+    expect_reg(A_DRAIN_T, drain_t_max, 64'h7FF, {what, ": DRAIN_T"});
+    check_clean_after_reset(what);
+  endtask
+
+  task automatic run_halt_cause();
+    int w;
+
+    // drain held back so that entries stay in both FIFOs
+    write_reg(A_HOST_CONTROL, 32'h4);
+    drain_paused = 1;
+    clear(1, 4'hF);
+    cause_traffic(4'hF, 8, 3);
+    w = model.write_count;
+    expect_fills("after the first traffic");
+    expect_causes(0, 0, "no cause");
+
+    // W at T2 is no cause, one above is
+    set_t2(w);
+    expect_causes(0, 0, "W equal to T2");
+    set_t2(w - 1);
+    expect_causes(1, 0, "log alone");
+    cause_sweep(w);
+    expect_causes(0, 0, "T2 raised, no drain cause");
+
+    // FIFO 0 alone passes DRAIN_T
+    set_drain_t(model.drain_fill(0) - 1);
+    expect_causes(0, 0, "FIFO 0 fill equal to DRAIN_T");
+    set_drain_t(model.drain_fill(0) - 2);
+    expect_causes(0, 1, "FIFO 0 alone");
+
+    // both, then each one falls while the other holds
+    set_t2(w - 1);
+    expect_causes(1, 1, "both causes");
+    set_t2(t2_max);
+    expect_causes(0, 1, "T2 raised above W during the drain halt");
+    cause_sweep(w);
+    arm(4'b0001);
+    queue_start(4'b0001);
+    wait_sent();
+    wait_pat(60);
+    if (site_state[0] != SITE_ARMED) fail("site 0 started during the drain halt");
+    site_state[0] = SITE_IDLE;
+    expect_reg(A_STATUS, 64'h89, 64'hC9, "START_REFUSED during the drain halt");
+    set_t2(w - 1);
+    expect_causes(1, 1, "both causes again");
+    set_drain_t(drain_t_max);
+    expect_causes(1, 0, "DRAIN_T raised during the log halt");
+    set_drain_t(model.drain_fill(0) - 2);
+    expect_causes(1, 1, "both causes, DRAIN_T lowered");
+
+    // the drain brings the fills back while W stays above T2
+    write_reg(A_HOST_CONTROL, 32'h0);
+    drain_paused = 0;
+    check_drain_done();
+    expect_causes(1, 0, "FIFOs drained during the log halt");
+    expect_fills("after the drain");
+
+    // FIFO 1 alone, then a log clear during the drain halt
+    set_t2(t2_max);
+    set_drain_t(drain_t_max);
+    write_reg(A_HOST_CONTROL, 32'h4);
+    drain_paused = 1;
+    expect_causes(0, 0, "both thresholds at their maximum");
+    cause_traffic(4'b1100, 0, 6);
+    w = model.write_count;
+    expect_fills("after the second traffic");
+    set_drain_t(model.drain_fill(1) - 2);
+    expect_causes(0, 1, "FIFO 1 alone");
+    set_t2(w - 1);
+    expect_causes(1, 1, "both causes before the log clear");
+    clear(1, 4'h0);
+    expect_causes(0, 1, "log cleared during the drain halt");
+    expect_reg(A_WRITE_COUNT, 0, 64'h1FFF, "WRITE_COUNT after the clear");
+
+    // pattern-domain resets in the middle of a halt of both causes
+    for (int gap = 5; gap >= 4; gap--) begin
+      set_t2(t2_max);
+      set_drain_t(drain_t_max);
+      write_reg(A_HOST_CONTROL, 32'h4);
+      drain_paused = 1;
+      clear(1, 4'hF);
+      cause_traffic(4'hF, 2, 2);
+      w = model.write_count;
+      set_t2(w - 1);
+      set_drain_t(model.drain_fill(1) - 2);
+      expect_causes(1, 1, "both causes before the reset");
+      cause_reset(gap);
+    end
+  endtask
Only in b/tb: blida_tpe_tb_runs.svh.orig

--- a/model/tpe_model.sv
+++ b/model/tpe_model.sv
@@ -313,6 +313,20 @@
     bit [1:0]  cause_log        [CAUSE_HISTORY];
     bit [1:0]  cause_drain      [CAUSE_HISTORY];
 
+    // History of the causes in STATUS bits 16 and 17, as value sets like
+    // the causes', log first. A clear of bit 5 is taken at some edge before
+    // its settle edge, so history_held follows the chip without it and
+    // history_cleared with it, until the settle edge ends the choice.
+    bit [1:0]  cause_previous   [2];
+    bit [1:0]  history_held     [2];
+    bit [1:0]  history_cleared  [2];
+    bit        history_pending;
+    int        history_settle_edge;
+    bit        history_with_log;
+    int        history_count;
+    bit [1:0]  history_log      [CAUSE_HISTORY];
+    bit [1:0]  history_drain    [CAUSE_HISTORY];
+
     int        record_total   [SITES];
     bit [63:0] site_stream    [SITES][$];
     bit [31:0] drain_stream   [2][$];
@@ -384,6 +398,32 @@
         fill_seen[f]        = 0;
         fill_change_edge[f] = edge_now;
       end
+
+      // both causes and both histories at 0
+      for (int i = 0; i < 2; i++) begin
+        cause_previous[i]  = 2'b01;
+        history_held[i]    = 2'b01;
+        history_cleared[i] = 2'b00;
+      end
+      history_pending     = 0;
+      history_settle_edge = -1;
+      history_with_log    = 0;
+      history_count       = 0;
+    endfunction
+
+    // A write of CMD_CLEAR with bit 5 set, queued now and taken by
+    // settle_edge. with_log marks bit 4 in the same write, whose log clear
+    // comes after it, so the log cause in the cycle of the write is the one
+    // of the W before the clear. Call it before clear_log.
+    function void clear_history(int settle_edge, bit with_log);
+      for (int i = 0; i < 2; i++) begin
+        history_held[i]    = history_held[i] | history_cleared[i];
+        history_cleared[i] = 2'b00;
+      end
+      history_pending     = 1;
+      history_settle_edge = settle_edge;
+      history_with_log    = with_log;
+      history_count       = write_count;
     endfunction
 
     function void clear_log(int settle_edge = -1);
@@ -726,10 +766,43 @@
         if (low_fill > drain_t_high) drain_value[0] = 0;
       end
 
+      record_history(edge_index, log_value, drain_value);
       slot = edge_index % CAUSE_HISTORY;
-      cause_edge[slot]  = edge_index;
-      cause_log[slot]   = log_value;
-      cause_drain[slot] = drain_value;
+      cause_edge[slot]    = edge_index;
+      cause_log[slot]     = log_value;
+      cause_drain[slot]   = drain_value;
+      history_log[slot]   = history_held[0] | history_cleared[0];
+      history_drain[slot] = history_held[1] | history_cleared[1];
+    endfunction
+
+    // a history set after a cycle of its cause at 1
+    function bit [1:0] history_step(bit [1:0] history, bit [1:0] cause);
+      if (history == 2'b00) return 2'b00;
+      return {history[1] | cause[1], history[0] & cause[0]};
+    endfunction
+
+    // Each history takes its cause of the previous edge. An edge that the
+    // model did not see (model off) keeps the last cause it saw.
+    function void record_history(int edge_index, bit [1:0] log_value, bit [1:0] drain_value);
+      bit [1:0] at_clear;
+      for (int i = 0; i < 2; i++) begin
+        at_clear = cause_previous[i];
+        if (i == 0 && history_with_log)
+          at_clear = {history_count > t2_low, history_count <= t2_high};
+        if (history_pending)
+          history_cleared[i] = history_step(history_cleared[i], cause_previous[i]) |
+                               (history_held[i] != 2'b00 ? at_clear : 2'b00);
+        history_held[i] = history_step(history_held[i], cause_previous[i]);
+      end
+      if (history_pending && edge_index >= history_settle_edge) begin
+        for (int i = 0; i < 2; i++) begin
+          history_held[i]    = history_cleared[i];
+          history_cleared[i] = 2'b00;
+        end
+        history_pending = 0;
+      end
+      cause_previous[0] = log_value;
+      cause_previous[1] = drain_value;
     endfunction
 
     // Values that bits 6 and 7 can show to a read sampled between edges
@@ -750,6 +823,23 @@
       end
       return {drain_seen, log_seen};
     endfunction
+
+    // values that bits 16 and 17 can show to the same read, as {drain, log}
+    function bit [3:0] status_history(int first, int last);
+      bit [1:0] log_seen;
+      bit [1:0] drain_seen;
+      log_seen   = 0;
+      drain_seen = 0;
+      if (first < 2 || last - first >= CAUSE_HISTORY - 4) return 4'b1111;
+      for (int k = first - 2; k <= last; k++) begin
+        int slot;
+        slot = k % CAUSE_HISTORY;
+        if (cause_edge[slot] != k) return 4'b1111;
+        log_seen   |= history_log[slot];
+        drain_seen |= history_drain[slot];
+      end
+      return {drain_seen, log_seen};
+    endfunction
 
     // ------------------------------------------------------------ log view
     function bit slot_known(int n);
--- a/tb/blida_tpe_tb.sv
+++ b/tb/blida_tpe_tb.sv
@@ -524,6 +524,9 @@
           if (r[79:64] == A_STATUS && r[0] != (r[6] | r[7]))
             fail($sformatf("STATUS %04h: halt %0d with HALT_LOG %0d and HALT_DRAIN %0d",
                            r[15:0], r[0], r[6], r[7]));
+          if (r[79:64] == A_STATUS && (r[23:20] != REVISION || r[63:24] != 0 || r[19:18] != 0))
+            fail($sformatf("STATUS %016h: REVISION %0d, expected %0d, with bits 19:18 and 63:24 at 0",
+                           r[63:0], r[23:20], REVISION));
           responses.push_back(r);
           if (debug) $display("%0t host edge %0d READ_DATA %020h", $time, host_edge, r);
           read_outstanding = 0;
@@ -561,6 +564,7 @@
       A_DRAIN_T:      model.limit_write(1, int'(data > 32'hFFFF ? 32'hFFFF : data),
                                         pat_edge + rx_queue.size() + CAUSE_SETTLE);
       A_HOST_CONTROL: model.pause_write(data[2], pat_edge + rx_queue.size() + CAUSE_SETTLE);
+      A_CMD_CLEAR:    if (data[5]) model.clear_history(pat_edge + rx_queue.size() + 2 + CAUSE_SETTLE, 0);
       default: ;
     endcase
   endtask
@@ -611,20 +615,25 @@
     if (address == A_STATUS) check_causes(data, first_edge, pat_edge - 1);
   endtask
 
-  // STATUS bits 6 and 7 against the model over the edges at which the read
-  // can have been taken; status_allowed keeps the values it allowed
+  // STATUS bits 6 and 7, and 16 and 17, against the model over the edges
+  // at which the read can have been taken; status_allowed and
+  // history_allowed keep the values it allowed
   bit [3:0] status_allowed;
+  bit [3:0] history_allowed;
   int       status_reads;
   int       status_exact;
+  int       history_exact;
 
   function automatic string allowed_text(bit [1:0] allowed);
     return allowed == 2'b11 ? "either" : allowed == 2'b10 ? "1" : allowed == 2'b01 ? "0" : "none";
   endfunction
 
   task automatic check_causes(bit [63:0] status, int first, int last);
-    status_allowed = model.status_causes(first, last);
+    status_allowed  = model.status_causes(first, last);
+    history_allowed = model.status_history(first, last);
     status_reads++;
     if (status_allowed[1:0] != 2'b11 && status_allowed[3:2] != 2'b11) status_exact++;
+    if (history_allowed[1:0] != 2'b11 && history_allowed[3:2] != 2'b11) history_exact++;
     if (debug) $display("%0t STATUS %04h between edges %0d and %0d, model HALT_LOG %s HALT_DRAIN %s",
                         $time, status[15:0], first, last, allowed_text(status_allowed[1:0]),
                         allowed_text(status_allowed[3:2]));
@@ -636,6 +645,14 @@
       fail($sformatf("STATUS HALT_DRAIN %0d between edges %0d and %0d, model %s with fills %0d %0d and DRAIN_T %0d",
                      status[7], first, last, allowed_text(status_allowed[3:2]), model.drain_fill(0),
                      model.drain_fill(1), model.drain_t_chip));
+    if (debug) $display("%0t STATUS %05h, model HALTED_LOG %s HALTED_DRAIN %s", $time, status[19:0],
+                        allowed_text(history_allowed[1:0]), allowed_text(history_allowed[3:2]));
+    if (!history_allowed[status[16]])
+      fail($sformatf("STATUS HALTED_LOG %0d between edges %0d and %0d, model %s", status[16], first, last,
+                     allowed_text(history_allowed[1:0])));
+    if (!history_allowed[2 + status[17]])
+      fail($sformatf("STATUS HALTED_DRAIN %0d between edges %0d and %0d, model %s", status[17], first, last,
+                     allowed_text(history_allowed[3:2])));
   endtask
 
   task automatic expect_reg_body(bit [15:0] address, bit [63:0] want, bit [63:0] mask = '1,
@@ -656,6 +673,7 @@
   localparam bit [15:0] A_T2           = 16'h0003;
   localparam bit [15:0] A_DRAIN_T      = 16'h0004;
   localparam bit [15:0] A_DRAIN_FILL   = 16'h0005;
+  localparam bit [15:0] A_CMD_CLEAR    = 16'h0012;
   localparam bit [15:0] A_HOST_CONTROL = 16'h4000;
   localparam bit [15:0] A_HOST_STATUS  = 16'h4001;
 
@@ -676,6 +694,9 @@
   // pat_clk edges from a request's last byte until its effect shows in STATUS
   localparam int CAUSE_SETTLE = 24;
 
+  // STATUS bits 23:20 of this release
+  localparam bit [3:0] REVISION = 4'd2;
+
   // --------------------------------------------------------------- commands
   task automatic arm(bit [3:0] mask);
     for (int s = 0; s < SITES; s++)
@@ -707,12 +728,11 @@
     wait_sent();
   endtask
 
-  task automatic clear_body(bit log, bit [3:0] flags);
-    if (log) begin
-      wait_quiet_body();
-      model.clear_log(pat_edge + rx_queue.size() + 2 + CAUSE_SETTLE);
-    end
-    rx_queue.command(8'h06, {3'b0, log, flags});
+  task automatic clear_body(bit log, bit [3:0] flags, bit history = 0);
+    if (log) wait_quiet_body();
+    if (history) model.clear_history(pat_edge + rx_queue.size() + 2 + CAUSE_SETTLE, log);
+    if (log) model.clear_log(pat_edge + rx_queue.size() + 2 + CAUSE_SETTLE);
+    rx_queue.command(8'h06, {2'b0, history, log, flags});
     for (int s = 0; s < SITES; s++) if (flags[s]) model.drain_dropped[s] = 0;
     wait_sent();
   endtask
@@ -1158,7 +1178,7 @@
         OP_IDLE:      wait_idle_body(4'(argument[0]), argument[1]);
         OP_QUIET:     wait_quiet_body();
         OP_CALIBRATE: calibrate_body(4'(argument[0]), argument[1] != 0);
-        OP_CLEAR:     clear_body(argument[0] != 0, 4'(argument[1]));
+        OP_CLEAR:     clear_body(argument[0] != 0, 4'(argument[1]), argument[2] != 0);
         OP_COUNTS:    check_counts_body();
         OP_STATUS:    check_status_body(argument[0] != 0, argument[1] != 0);
         OP_RANGE:     check_log_range_body(argument[0], argument[1]);
@@ -1206,8 +1226,8 @@
     serve(OP_CALIBRATE, mask, sweep);
   endtask
 
-  task automatic clear(bit log, bit [3:0] flags);
-    serve(OP_CLEAR, log, flags);
+  task automatic clear(bit log, bit [3:0] flags, bit history = 0);
+    serve(OP_CLEAR, log, flags, history);
   endtask
 
   task automatic check_counts();
@@ -1291,6 +1311,7 @@
     contention        = 0;
     status_reads      = 0;
     status_exact      = 0;
+    history_exact     = 0;
     rx_last_edge      = 0;
     rst_rise_edge     = 0;
     for (int s = 0; s < SITES; s++) begin
@@ -1324,25 +1345,42 @@
     wait_host(6);
     read_limits();
 
-    case (test_name)
-      "workload":  run_workload();
-      "patterns":  run_patterns();
-      "alignment": run_alignment();
-      "records":   run_records();
-      "allocator": run_allocator();
-      "capacity":  run_capacity();
-      "drain":     run_drain();
-      "host":      run_host();
-      "resets":    run_resets();
-      "load":      run_load();
-      "pages":     run_pages();
-      "halt_cause": run_halt_cause();
-      default:     fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A run may name several tests with commas between them, which then
+    // run in turn on the same chip.
+    begin
+      string names [$];
+      int    from;
+      from = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == ",") begin
+          names.push_back(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
+      foreach (names[n]) begin
+        if (names.size() > 1) note($sformatf("test %s", names[n]));
+        case (names[n])
+          "workload":     run_workload();
+          "patterns":     run_patterns();
+          "alignment":    run_alignment();
+          "records":      run_records();
+          "allocator":    run_allocator();
+          "capacity":     run_capacity();
+          "drain":        run_drain();
+          "host":         run_host();
+          "resets":       run_resets();
+          "load":         run_load();
+          "pages":        run_pages();
+          "halt_cause":   run_halt_cause();
+          "halt_history": run_halt_history();
+          default:        fail($sformatf("unknown test %s", names[n]));
+        endcase
+      end
+    end
 
     wait_host(20);
     if (frame.size() != 0) fail("outbound frame left incomplete");
-    note($sformatf("%0d STATUS reads, %0d with both causes predicted", status_reads, status_exact));
+    note($sformatf("%0d STATUS reads, %0d with both causes and %0d with both histories predicted",
+                   status_reads, status_exact, history_exact));
     $display("run %s: %0d errors, %0d cycles, vectors per site %0d %0d %0d %0d",
              test_name, errors, pat_edge, vectors_issued[0], vectors_issued[1],
              vectors_issued[2], vectors_issued[3]);
--- a/tb/blida_tpe_tb_runs.svh
+++ b/tb/blida_tpe_tb_runs.svh
@@ -977,7 +977,7 @@
     expect_reg(A_WRITE_COUNT, 0, 64'h1FFF, {what, ": WRITE_COUNT"});
     expect_reg(A_DRAIN_FILL, 0, 64'hFFFF_FFFF, {what, ": DRAIN_FILL"});
     read_reg(A_STATUS, value);
-    if (value[15:0] != 0) fail($sformatf("%s: STATUS %04h", what, value[15:0]));
+    if (value[17:0] != 0) fail($sformatf("%s: STATUS %05h", what, value[17:0]));
     expect_reg(A_T2, t2_max, 64'hFFF, {what, ": T2"});
     for (int s = 0; s < SITES; s++)
       expect_reg(site_reg(s, R_ROUND_TRIP), 1, 64'h3F, {what, ": SITE_ROUND_TRIP"});
@@ -1652,7 +1652,7 @@
       read_reg(A_STATUS, status);
     end else
       check_host_status(3'b000, what);
-    if (status[15:0] != 0) fail($sformatf("%s: STATUS %04h", what, status[15:0]));
+    if (status[17:0] != 0) fail($sformatf("%s: STATUS %05h", what, status[17:0]));
     expect_reg(A_DRAIN_T, drain_t_max, 64'h7FF, {what, ": DRAIN_T"});
     check_clean_after_reset(what);
   endtask
@@ -1742,3 +1742,269 @@
       cause_reset(gap);
     end
   endtask
+
+  // ==========================================================================
+  // 13. halt_history: the halt causes kept in STATUS bits 16 and 17
+  // ==========================================================================
+  // A read once every request before it has settled, with the model
+  // predicting each cause and each history exactly
+  task automatic expect_history(bit log, bit drain, bit halted_log, bit halted_drain, string what);
+    bit [63:0] status;
+    wait_pat(FILL_SETTLED + 8);
+    read_reg(A_STATUS, status);
+    if (status[0] != (log | drain) || status[6] != log || status[7] != drain ||
+        status[16] != halted_log || status[17] != halted_drain)
+      fail($sformatf("%s: STATUS halt %0d causes %0d %0d histories %0d %0d, expected %0d %0d %0d %0d %0d",
+                     what, status[0], status[6], status[7], status[16], status[17], log | drain, log,
+                     drain, halted_log, halted_drain));
+    if (status_allowed != {drain, !drain, log, !log} ||
+        history_allowed != {halted_drain, !halted_drain, halted_log, !halted_log})
+      fail($sformatf("%s: model allows causes %04b and histories %04b, expected one value each", what,
+                     status_allowed, history_allowed));
+  endtask
+
+  // the other registers of the controller read without the history bits
+  task automatic expect_plain_reads(string what);
+    expect_reg(A_ID, 64'h5450_4531, '1, {what, ": ID"});
+    expect_reg(A_WRITE_COUNT, model.write_count, '1, {what, ": WRITE_COUNT"});
+    expect_reg(A_T2, model.t2, '1, {what, ": T2"});
+    expect_reg(A_DRAIN_T, model.drain_t, '1, {what, ": DRAIN_T"});
+    expect_fills(what);
+  endtask
+
+  // one vector of site 0, so a START and a STOP marker
+  task automatic marker_run();
+    start_sites(4'b0001);
+    wait_idle(4'b0001);
+    wait_quiet();
+  endtask
+
+  // A log clear at cycle a leaves the log cause at 1 until W is zero. A
+  // START or a bit 5 clear that follows it by the same gap reaches the
+  // controller in the same cycle: the START is refused exactly when the halt
+  // is 1 there, and the history must be kept exactly then. The sweep must
+  // meet both outcomes.
+  task automatic clear_meets_fall();
+    bit [63:0] words [$];
+    bit [63:0] status;
+    bit        refused [4];
+    bit        kept    [4];
+    bit [1:0]  outcomes;
+    words = '{instruction(.flow(FLOW_END), .cle(1))};
+    load_all(4'b0001, words);
+    device_mode[0] = DEVICE_GOOD;
+    clear(1, 4'hF, 1);
+    set_t2(1);
+    marker_run();
+    outcomes = 0;
+    for (int gap = 0; gap < 4; gap++) begin
+      string what;
+      what = $sformatf("log clear and a START %0d cycles behind it", gap);
+      expect_history(1, 0, 1, 0, "two markers above T2 = 1");
+      model.clear_log(pat_edge + rx_queue.size() + 2 + CAUSE_SETTLE);
+      rx_queue.command(8'h06, 8'h10);
+      queue_gap(gap);
+      arm(4'b0001);
+      queue_start(4'b0001);
+      wait_sent();
+      wait_pat(60);
+      refused[gap] = site_state[0] == SITE_ARMED;
+      if (refused[gap]) site_state[0] = SITE_IDLE;
+      wait_idle(4'b0001);
+      wait_quiet();
+      read_reg(A_STATUS, status);
+      if (status[3] != refused[gap])
+        fail($sformatf("%s: START_REFUSED %0d, the site %s", what, status[3], refused[gap] ? "stayed" : "ran"));
+      if (refused[gap]) marker_run();
+
+      what = $sformatf("log clear and a bit 5 clear %0d cycles behind it", gap);
+      expect_history(1, 0, 1, 0, "two markers above T2 = 1");
+      model.clear_log(pat_edge + rx_queue.size() + 2 + CAUSE_SETTLE);
+      rx_queue.command(8'h06, 8'h10);
+      queue_gap(gap);
+      model.clear_history(pat_edge + rx_queue.size() + 4 + CAUSE_SETTLE, 0);
+      rx_queue.command(8'h06, 8'h20);
+      wait_sent();
+      wait_pat(FILL_SETTLED + 8);
+      read_reg(A_STATUS, status);
+      kept[gap] = status[16];
+      if (status[6] || status[0]) fail($sformatf("%s: HALT_LOG %0d, halt %0d", what, status[6], status[0]));
+      if (kept[gap] != refused[gap])
+        fail($sformatf("%s: HALTED_LOG %0d, but a START in the same place was %s", what, kept[gap],
+                       refused[gap] ? "refused" : "taken"));
+      if (debug) $display("%0t %s: START %s, history %s", $time, what, refused[gap] ? "refused" : "taken",
+                          kept[gap] ? "kept" : "cleared");
+      outcomes[refused[gap]] = 1;
+      marker_run();
+    end
+    if (outcomes != 2'b11) fail($sformatf("clear behind a log clear: outcomes %02b, the sweep missed the fall", outcomes));
+  endtask
+
+  // A READ that follows site 0's START by gap host cycles, with T2 = 0 so
+  // that the START marker raises the log cause; returns the STATUS read.
+  // The history is cleared once the log clear has taken the cause away.
+  task automatic start_and_read(int gap, output bit [63:0] status);
+    clear(1, 4'hF);
+    wait_pat(8);
+    clear(0, 4'h0, 1);
+    arm(4'b0001);
+    queue_start(4'b0001);
+    queue_gap(gap);
+    read_reg(A_STATUS, status);
+    wait_idle(4'b0001);
+    wait_quiet();
+    if (debug) $display("%0t READ %0d cycles behind the START: HALT_LOG %0d HALTED_LOG %0d", $time, gap,
+                        status[6], status[16]);
+  endtask
+
+  // The history is set at the edge after the cause's first cycle, so the
+  // first gap whose READ shows the cause shows no history, and the next
+  // gap both. The gap is found by bisection; the cause stays once set.
+  task automatic first_cause_cycle();
+    bit [63:0] words [$];
+    bit [63:0] status;
+    int        low;
+    int        high;
+    cause_program(words, 3);
+    load_all(4'b0001, words);
+    device_mode[0] = DEVICE_ABSENT;
+    set_t2(0);
+    low  = 0;
+    high = 48;
+    start_and_read(low, status);
+    if (status[6]) fail("READ right behind a START already shows HALT_LOG");
+    start_and_read(high, status);
+    if (!status[6] || !status[16]) fail($sformatf("READ %0d cycles behind a START: HALT_LOG %0d HALTED_LOG %0d",
+                                                  high, status[6], status[16]));
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      start_and_read(middle, status);
+      if (status[6]) high = middle;
+      else           low  = middle;
+    end
+    start_and_read(high, status);
+    if (!status[6] || status[16])
+      fail($sformatf("first READ with HALT_LOG, %0d cycles behind the START: HALT_LOG %0d HALTED_LOG %0d",
+                     high, status[6], status[16]));
+    start_and_read(high + 1, status);
+    if (!status[6] || !status[16])
+      fail($sformatf("READ one cycle after the first with HALT_LOG: HALT_LOG %0d HALTED_LOG %0d",
+                     status[6], status[16]));
+    note($sformatf("HALT_LOG first read %0d cycles behind the START", high));
+    set_t2(t2_max);
+    clear(1, 4'hF, 1);
+  endtask
+
+  task automatic run_halt_history();
+    bit [63:0] words [$];
+    int        w;
+
+    // every flag, cause and history at 0 to begin with
+    write_reg(A_HOST_CONTROL, 32'h0);
+    drain_paused = 0;
+    set_t2(t2_max);
+    set_drain_t(drain_t_max);
+    clear(1, 4'hF, 1);
+    expect_history(0, 0, 0, 0, "start");
+
+    // Log halt: every site halts at T2. Once the cause is gone, neither a
+    // log clear, a flag clear, threshold writes with bit 5 set nor a
+    // CMD_CLEAR without bit 5 clears the history.
+    set_t2(40);
+    cause_traffic(4'hF, 8, 8);
+    for (int s = 0; s < SITES; s++) if (!stop_was_halt[s]) fail($sformatf("site %0d did not halt at T2", s));
+    expect_history(1, 0, 1, 0, "log halt");
+    clear(1, 4'hF);
+    expect_history(0, 0, 1, 0, "log cleared, history kept");
+    clear(0, 4'hF);
+    set_t2(12'h7E0);
+    set_drain_t(11'h3E0);
+    expect_history(0, 0, 1, 0, "flag clear, T2 and DRAIN_T writes with bit 5 set");
+    write_reg(A_CMD_CLEAR, 32'hFFFF_FFC0);
+    expect_history(0, 0, 1, 0, "CMD_CLEAR with every bit but 5 to 0");
+    expect_plain_reads("log history set");
+
+    // bits 4 and 5 while site 0 runs: the log clear is refused, bit 5 acts
+    cause_program(words, 40);
+    load_all(4'b0001, words);
+    device_mode[0] = DEVICE_ABSENT;
+    start_sites(4'b0001);
+    wait_running(4'b0001);
+    wait_pat(20);
+    model.clear_history(pat_edge + rx_queue.size() + 2 + CAUSE_SETTLE, 0);
+    rx_queue.command(8'h06, 8'h30);
+    wait_sent();
+    wait_idle(4'b0001);
+    wait_quiet();
+    expect_reg(A_STATUS, 64'h20, 64'h20, "CLEAR_REFUSED of bits 4 and 5 while site 0 runs");
+    expect_history(0, 0, 0, 0, "bits 4 and 5 while site 0 runs");
+
+    // Drain halt that ends by itself: the link brings both FIFOs back
+    // under DRAIN_T once the sites stop, and the halt falls two cycles
+    // later; every site stopped with a HALT marker, and STATUS shows why.
+    set_t2(t2_max);
+    set_drain_t(3);
+    cause_traffic(4'hF, 30, 30);
+    check_drain_done();
+    for (int s = 0; s < SITES; s++) if (!stop_was_halt[s]) fail($sformatf("site %0d did not halt at DRAIN_T", s));
+    expect_history(0, 0, 0, 1, "drain halt ended by itself");
+    expect_plain_reads("drain history set");
+    clear(0, 4'h0, 1);
+    expect_history(0, 0, 0, 0, "bit 5 after the drain halt's fall");
+    set_drain_t(drain_t_max);
+    model.drain_halt_edge = -1;
+    model.drain_halt_late = -1;
+
+    // Both causes, drain held back. A bit 5 clear keeps each history whose
+    // cause is 1 and clears the other.
+    write_reg(A_HOST_CONTROL, 32'h4);
+    drain_paused = 1;
+    clear(1, 4'hF);
+    cause_traffic(4'hF, 8, 3);
+    w = model.write_count;
+    set_t2(w - 1);
+    set_drain_t(model.drain_fill(0) - 2);
+    expect_history(1, 1, 1, 1, "both causes");
+    clear(0, 4'h0, 1);
+    expect_history(1, 1, 1, 1, "bit 5 during a halt of both causes");
+    set_t2(t2_max);
+    expect_history(0, 1, 1, 1, "log cause gone");
+    write_reg(A_CMD_CLEAR, 32'h20);
+    expect_history(0, 1, 0, 1, "bit 5 by a WRITE with the drain cause alone");
+    set_t2(w - 1);
+    set_drain_t(drain_t_max);
+    expect_history(1, 0, 1, 1, "drain cause gone");
+    clear(0, 4'h0, 1);
+    expect_history(1, 0, 1, 0, "bit 5 with the log cause alone");
+
+    // Bits 4 and 5 in one write: the log cause is still 1 in its cycle, so
+    // the history stays until a bit 5 clear once bit 0 has fallen.
+    clear(1, 4'hF, 1);
+    expect_history(0, 0, 1, 0, "bits 4 and 5 in one write");
+    expect_reg(A_WRITE_COUNT, 0, '1, "WRITE_COUNT after bits 4 and 5");
+    clear(0, 4'h0, 1);
+    expect_history(0, 0, 0, 0, "bit 5 after the log clear");
+    write_reg(A_HOST_CONTROL, 32'h0);
+    drain_paused = 0;
+    check_drain_done();
+    model.drain_halt_edge = -1;
+    model.drain_halt_late = -1;
+
+    // the cause's last and first cycles
+    clear_meets_fall();
+    first_cause_cycle();
+
+    // pattern-domain reset during a halt of both causes with both histories
+    // set, and a READ in the first cycle that the reset allows
+    write_reg(A_HOST_CONTROL, 32'h4);
+    drain_paused = 1;
+    clear(1, 4'hF);
+    cause_traffic(4'hF, 2, 2);
+    w = model.write_count;
+    set_t2(w - 1);
+    set_drain_t(model.drain_fill(1) - 2);
+    expect_history(1, 1, 1, 1, "both causes before the reset");
+    cause_reset(5);
+    expect_history(0, 0, 0, 0, "after the reset");
+  endtask

// ============================================================================
// blida_tpe_tb_runs.svh    Runs of the Blida-TPE chip testbench
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  task automatic load_all(bit [3:0] mask, bit [63:0] words [$], int base = 0);
    for (int s = 0; s < SITES; s++)
      if (mask[s]) begin
        foreach (words[i]) load_word(s, base + i, words[i]);
        set_start_pc(s, base);
      end
    wait_sent();
  endtask

  task automatic wait_running(bit [3:0] mask, int limit = 400);
    int waited;
    waited = 0;
    forever begin
      bit all;
      all = 1;
      for (int s = 0; s < SITES; s++)
        if (mask[s] && site_state[s] == SITE_ARMED) all = 0;
      if (all || waited > limit) break;
      @(posedge pat_clk);
      waited++;
    end
  endtask

  // pattern domain reset seen from the bench: no markers, model restarts
  task automatic forget_pattern_domain();
    model_on = 0;
    for (int s = 0; s < SITES; s++) begin
      site_state[s]     = SITE_IDLE;
      stop_requested[s] = 0;
      halt_expected[s]  = 0;
      round_trip[s]     = 1;
      start_pc[s]       = 0;
    end
    model.reset_pattern_domain();
    model.t2      = t2_max;
    model.drain_t = drain_t_max;
    model.forget_drain();
    drain_seen[0] = 0;
    drain_seen[1] = 0;
  endtask

  task automatic check_host_status(bit [2:0] want, string what);
    bit [63:0] value;
    read_reg(A_HOST_STATUS, value);
    if (value[2:0] != want) fail($sformatf("HOST_STATUS %03b, expected %03b %s", value[2:0], want, what));
    if (value[2:0] != 0) write_reg(A_HOST_STATUS, 32'h7);
  endtask

  // ==========================================================================
  // 1. workload: the power virus
  // ==========================================================================
  task automatic run_workload();
    bit [63:0] words [$];
    bit [63:0] w_start;
    bit [63:0] w_end;
    int        h_start;
    int        h_end;
    real       vectors_per_cycle;
    real       writes_per_cycle;
    int        cycles;

    calibrate(4'hF);
    workload_program(words, 20);
    load_all(4'hF, words);
    for (int s = 0; s < SITES; s++) device_mode[s] = DEVICE_INVERT;
    clear(1, 4'hF);

    // window set ahead in pattern edges, measured by two reads of W
    start_sites(4'hF);
    wait_running(4'hF);
    window_first_edge = pat_edge + round_trip[0] + 40;
    window_last_edge  = window_first_edge + 600;
    while (pat_edge < window_first_edge - 3) @(posedge pat_clk);
    read_reg(A_WRITE_COUNT, w_start);
    h_start = rx_last_edge;
    while (pat_edge < window_last_edge - 3) @(posedge pat_clk);
    read_reg(A_WRITE_COUNT, w_end);
    h_end = rx_last_edge;

    cycles = h_end - h_start;
    writes_per_cycle = real'(int'(w_end[12:0]) - int'(w_start[12:0])) / real'(cycles);
    vectors_per_cycle = 4.0;
    for (int s = 0; s < SITES; s++) begin
      real v;
      v = real'(window_vectors[s]) / real'(window_last_edge - window_first_edge);
      if (v < vectors_per_cycle) vectors_per_cycle = v;
    end
    $display("FIGURE vectors_per_site_cycle %0.4f", vectors_per_cycle);
    $display("FIGURE bank_writes_per_cycle %0.4f", writes_per_cycle);
    $display("FIGURE window_start_ns %0.1f", period_ns / 2.0 + window_first_edge * period_ns);
    $display("FIGURE window_end_ns %0.1f", period_ns / 2.0 + window_last_edge * period_ns);
    note($sformatf("W %0d to %0d over %0d host cycles", w_start[12:0], w_end[12:0], cycles));
    if (vectors_per_cycle < 1.0) fail("fewer than one vector per site cycle");
    if (writes_per_cycle < 4.0) fail("fewer than four bank writes per cycle");
    if (int'(w_end[12:0]) > t2_max) fail("window reached T2");

    // run on into the halt at T2
    for (int s = 0; s < SITES; s++) halt_expected[s] = 1;
    wait_idle(4'hF);
    wait_quiet();
    check_drain_done();
    if (halt_edge_seen < 0) fail("no halt at T2");
    if (model.write_count > LOG_RECORDS) fail($sformatf("W %0d past the log", model.write_count));
    if (model.queue_overflow) fail("model: a merge queue above MERGE_DEPTH at T2_MAX");
    check_status();
    check_counts();
    check_log_sample(12, 24, 331);
    for (int s = 0; s < SITES; s++) check_site_flags(s, 0, 0, 0);
  endtask

  // ==========================================================================
  // 2. patterns: flow, sources, address and generator operations
  // ==========================================================================
  task automatic run_patterns();
    bit [63:0] operations [$];
    bit [63:0] flow [$];
    bit [63:0] loops [$];

    operations = '{
      instruction(.cle(1), .drive(1), .source(0), .operand(16'h003C), .addr_op(4), .gen_op(4)),
      instruction(.ale(1), .drive(1), .source(1), .gen_op(1), .addr_op(1), .repeats(3)),
      instruction(.drive(1), .source(2), .addr_op(5), .operand(16'h1234), .gen_op(2)),
      instruction(.drive(1), .source(3), .addr_op(6), .operand(16'hABCD), .gen_op(3)),
      instruction(.drive(1), .source(4), .addr_op(2), .gen_op(0)),
      instruction(.drive(1), .source(5), .addr_op(3), .gen_op(5)),
      instruction(.drive(1), .source(6), .addr_op(7), .gen_op(6)),
      instruction(.drive(1), .source(7), .addr_op(0), .gen_op(7)),
      instruction(.cle(1), .drive(1), .source(2), .addr_op(1), .repeats(2)),
      instruction(.drive(1), .source(4), .addr_op(6), .operand(16'hFFFF)),
      instruction(.ale(1), .drive(1), .source(6), .addr_op(2)),
      instruction(.drive(1), .source(6), .gen_op(1)),
      instruction(.drive(1), .source(1), .gen_op(1), .repeats(5)),
      instruction(.drive(1), .source(5), .addr_op(1)),
      instruction(.drive(1), .source(2)),
      instruction(.drive(1), .source(3), .addr_op(5), .operand(16'hFFFF)),
      instruction(.drive(1), .source(2), .addr_op(1)),
      instruction(.drive(1), .source(3)),
      instruction(.flow(FLOW_END), .cle(1), .ale(1), .drive(1), .source(7), .repeats(1)),
      instruction(.cle(1), .drive(1), .operand(16'h00EE))
    };

    flow = '{
      instruction(.flow(FLOW_SET1), .cle(1), .drive(1), .operand(16'd2)),
      instruction(.flow(FLOW_SET0), .drive(1), .operand(16'd1)),
      instruction(.ale(1), .drive(1), .source(1), .gen_op(3)),
      instruction(.flow(FLOW_LOOP0), .target(3), .drive(1), .source(1), .gen_op(3), .repeats(1)),
      instruction(.drive(1), .source(1), .gen_op(3)),
      instruction(.flow(FLOW_SET0), .drive(1), .operand(16'd1)),
      instruction(.flow(FLOW_LOOP1), .target(2), .cle(1), .drive(1), .source(1), .gen_op(3)),
      instruction(.drive(1), .operand(16'h0088)),
      instruction(.flow(FLOW_JUMP), .target(12), .drive(1), .operand(16'h0099)),
      instruction(.drive(1), .operand(16'h00A9)),
      instruction(.drive(1), .operand(16'h00EE)),
      instruction(.drive(1), .operand(16'h00EF)),
      instruction(.flow(FLOW_NEXT6), .drive(1), .operand(16'h0012)),
      instruction(.flow(FLOW_JUMP), .target(20), .drive(1), .operand(16'h0013)),
      instruction(.flow(FLOW_JUMP), .target(30), .ale(1), .drive(1), .operand(16'h0014)),
      instruction(.drive(1), .operand(16'h0015)),
      instruction(.drive(1), .operand(16'h0016)),
      instruction(.drive(1), .operand(16'h0017)),
      instruction(.drive(1), .operand(16'h0018)),
      instruction(.drive(1), .operand(16'h0019)),
      instruction(.cle(1), .drive(1), .operand(16'h0020)),
      instruction(.drive(1), .operand(16'h0021)),
      instruction(.drive(1), .operand(16'h0022)),
      instruction(.drive(1), .operand(16'h0023)),
      instruction(.drive(1), .operand(16'h0024)),
      instruction(.drive(1), .operand(16'h0025)),
      instruction(.drive(1), .operand(16'h0026)),
      instruction(.drive(1), .operand(16'h0027)),
      instruction(.drive(1), .operand(16'h0028)),
      instruction(.drive(1), .operand(16'h0029)),
      instruction(.flow(FLOW_END), .cle(1), .drive(1), .operand(16'h0030), .repeats(2)),
      instruction(.drive(1), .operand(16'h0031))
    };

    loops = '{
      instruction(.cle(1), .drive(1), .operand(16'h005A), .addr_op(4), .gen_op(4)),
      instruction(.flow(FLOW_LOOP0), .target(0), .drive(1), .source(7)),
      instruction(.drive(1), .source(1), .gen_op(1), .repeats(255)),
      instruction(.flow(FLOW_SET0), .drive(1), .operand(16'd0)),
      instruction(.flow(FLOW_LOOP0), .target(4), .drive(1), .source(1), .gen_op(3)),
      instruction(.flow(FLOW_SET1), .drive(1), .operand(16'd3)),
      instruction(.flow(FLOW_LOOP1), .target(6), .ale(1), .drive(1), .source(2), .addr_op(1)),
      instruction(.drive(1), .source(2), .addr_op(1), .gen_op(2)),
      instruction(.drive(1), .source(7), .repeats(4)),
      instruction(.flow(FLOW_END), .cle(1))
    };

    load_all(4'b0001, operations, 0);
    load_all(4'b0010, flow, 0);
    load_all(4'b0100, loops, 0);
    load_all(4'b1000, operations, 100);
    clear(1, 4'hF);
    start_sites(4'hF);
    wait_idle(4'hF);
    wait_quiet();
    if (contention != 0) fail($sformatf("%0d cycles of bus contention", contention));
    if (vectors_issued[0] != 30 || vectors_issued[3] != 30)
      fail($sformatf("operations program issued %0d and %0d vectors", vectors_issued[0], vectors_issued[3]));
    check_counts();
    check_log_all();
    check_status();

    // Loop counts of 2^b + 3 run far longer than the window, so a lost bit
    // of a decrement ends a loop early. The body 2, 2, 3, 4 decrements both
    // counters once per pass; a stop ends each phase.
    loops = '{
      instruction(.flow(FLOW_SET0), .cle(1), .drive(1)),
      instruction(.flow(FLOW_SET1), .cle(1), .drive(1)),
      instruction(.ale(1), .drive(1), .source(1), .gen_op(3)),
      instruction(.flow(FLOW_LOOP0), .target(302), .cle(1), .drive(1), .source(7)),
      instruction(.flow(FLOW_LOOP1), .target(302), .cle(1), .ale(1), .drive(1), .source(1)),
      instruction(.flow(FLOW_END), .cle(1), .ale(1))
    };
    load_all(4'hF, loops, 300);
    for (int b = 0; b < 16; b++) begin
      for (int s = 0; s < SITES; s++) begin
        load_word(s, 300, instruction(.flow(FLOW_SET0), .cle(1), .drive(1), .operand(16'((1 << b) + 3))));
        load_word(s, 301, instruction(.flow(FLOW_SET1), .cle(1), .drive(1),
                                      .operand(16'((1 << ((b + 8) % 16)) + 3))));
      end
      wait_sent();
      start_sites(4'hF);
      wait_running(4'hF);
      wait_pat(24);
      stop_sites(4'hF);
      wait_idle(4'hF);
    end
    wait_quiet();
    check_counts();

    // a second pass from another start address
    load_all(4'b0001, flow, 200);
    start_sites(4'b0001);
    wait_idle(4'b0001);
    wait_quiet();
    check_log_all();
  endtask

  // ==========================================================================
  // 3. alignment: round trip limits, drift, stop and restart
  // ==========================================================================
  // a start is ignored while a site is busy, so each restart waits for
  // the stop token to leave the compare unit
  task automatic stop_start_cycles(int count);
    for (int i = 0; i < count; i++) begin
      start_sites(4'hF);
      wait_running(4'hF);
      wait_pat(40 + $urandom % 150);
      stop_sites(4'hF);
      wait_quiet();
      wait_pat($urandom % 13);
    end
    wait_quiet();
  endtask

  // RET_SLIP is checked only under drift of less than one cycle: with the
  // reader started at two seen entries a drift of two cycles may flag it
  // while every read still meets a written entry.
  task automatic drift_within(real low, real high, real rate);
    ret_phase_low  = low;
    ret_phase_high = high;
    if (ret_drift == 0.0) ret_drift = rate;
    while (ret_phase > high + 0.5 || ret_phase < low - 0.5) @(posedge pat_clk);
    ret_drift = ret_drift > 0.0 ? rate : -rate;
  endtask

  task automatic run_alignment();
    bit [63:0] words [$];

    // shortest round trip
    device_delay = 1;
    calibrate(4'hF, 1);
    workload_program(words, 20);
    load_all(4'hF, words);
    clear(1, 4'hF);
    drift_within(20.0, 30.0, 0.05);
    stop_start_cycles(3);
    check_counts();
    check_log_sample(8, 8, 1);
    for (int s = 0; s < SITES; s++) check_site_flags(s, 0, 0, 0);
    drift_within(7.0, 43.0, 0.09);
    clear(1, 4'hF);
    stop_start_cycles(2);
    check_counts();
    check_log_sample(8, 8, 1);
    clear(0, 4'hF);

    // one run of over 1024 strobes, so RUN and STOP counts pass bit 10
    drift_within(22.0, 28.0, 0.05);
    ret_drift = ret_drift > 0.0 ? 0.02 : -0.02;
    clear(1, 4'hF);
    start_sites(4'hF);
    wait_running(4'hF);
    wait_pat(1110);
    stop_sites(4'hF);
    wait_quiet();
    check_counts();
    check_log_all();
    clear(0, 4'hF);

    // longest round trip
    drift_within(24.0, 26.0, 0.09);
    set_round_trip_target(32);
    calibrate(4'hF, 1);
    if (round_trip[0] != 32) fail($sformatf("longest round trip calibrates to %0d", round_trip[0]));
    load_all(4'hF, words);
    clear(1, 4'hF);
    drift_within(20.0, 30.0, 0.05);
    stop_start_cycles(2);
    check_counts();
    check_log_sample(8, 8, 1);
    for (int s = 0; s < SITES; s++) check_site_flags(s, 0, 0, 0);
    drift_within(7.0, 43.0, 0.09);
    clear(1, 4'hF);
    stop_start_cycles(2);
    check_counts();
    check_log_sample(8, 8, 1);
    check_status();

    // Three cycles of drift from the phase at which the return FIFOs left
    // reset must raise RET_SLIP. A return reset and a new calibration at
    // the new phase clear it for good.
    drift_within(53.0, 57.0, 0.2);
    wait_pat(40);
    for (int s = 0; s < SITES; s++) check_site_flags(s, 1, 0, 0);
    soft_reset(2'b10, 2);
    wait_sent();
    wait_pat(40);
    set_round_trip_target(20);
    calibrate(4'hF);
    load_all(4'hF, words);
    clear(1, 4'hF);
    stop_start_cycles(1);
    check_counts();
    check_log_sample(8, 8, 1);
    for (int s = 0; s < SITES; s++) check_site_flags(s, 0, 0, 0);
  endtask

  // ==========================================================================
  // 4. records: every kind, page-level mode, closing at stop and halt
  // ==========================================================================
  function automatic void paged_program(ref bit [63:0] words [$]);
    words = '{
      instruction(.flow(FLOW_SET0), .cle(1), .addr_op(4), .gen_op(4), .operand(16'hFF10)),
      instruction(.cle(1), .mark(1), .addr_op(2)),
      instruction(.cle(1), .strobe(1), .source(1), .gen_op(3), .repeats(3)),
      instruction(.cle(1), .strobe(1), .source(1), .gen_op(1), .repeats(3), .mask(8'hF0)),
      instruction(.flow(FLOW_LOOP0), .target(1), .cle(1), .ale(1), .repeats(1)),
      instruction(.cle(1), .ale(1)),
      instruction(.flow(FLOW_END), .cle(1))
    };
  endfunction

  // Random fails leave a run open at some page closes, including the one
  // that switches a site to page-level mode.
  task automatic run_records();
    bit [63:0] words [$];
    calibrate(4'hF);
    paged_program(words);
    load_all(4'hF, words);
    for (int s = 0; s < SITES; s++) begin
      device_mode[s]  = DEVICE_RANDOM;
      device_param[s] = 35;
    end
    set_t1(0, 24);
    set_t1(1, 0);
    clear(1, 4'hF);

    // stop in mid-page
    start_sites(4'hF);
    wait_running(4'hF);
    wait_pat(110 + $urandom % 7);
    stop_sites(4'hF);
    wait_quiet();
    check_drain_done();
    check_counts();
    check_log_all();
    if (!model.page_mode[0] || !model.page_mode[1] || model.page_mode[2])
      fail($sformatf("bench: page modes %0d %0d %0d", model.page_mode[0], model.page_mode[1], model.page_mode[2]));
    for (int s = 0; s < SITES; s++) check_site_flags(s, 0, 0, 0);

    // Site 2 starts above its SITE_T1. The first mark closes no page, so
    // the switch comes at the second.
    set_t1(2, 1);
    wait_sent();
    start_sites(4'b0100);
    wait_running(4'b0100);
    wait_pat(40);
    stop_sites(4'b0100);
    wait_quiet();
    check_drain_done();
    check_counts();
    check_log_all();
    if (!model.page_mode[2]) fail("bench: site 2 stayed in normal mode");
    check_site_flags(2, 0, 0, 0);

    // halt in mid-page at a low T2
    clear(1, 4'hF);
    set_t2(48);
    wait_sent();
    start_sites(4'hF);
    wait_idle(4'hF);
    wait_quiet();
    if (halt_edge_seen < 0) fail("no halt at T2 48");
    check_drain_done();
    check_counts();
    check_log_all();
    check_status();
    set_t2(t2_max);
    wait_sent();
    clear(1, 4'hF);
    check_status();
  endtask

  // ==========================================================================
  // 5. allocator: request combinations, rotation, reads under load
  // ==========================================================================
  task automatic run_allocator();
    bit [63:0] words [$];
    bit [79:0] response;
    int        stop_edge;
    int        waited;
    bit [63:0] value;

    calibrate(4'hF);

    // site s fails strobe n when bit s of n is set
    words = '{
      instruction(.cle(1), .gen_op(4), .operand(16'h0040)),
      instruction(.cle(1), .strobe(1), .source(1), .gen_op(3), .repeats(31)),
      instruction(.flow(FLOW_END), .cle(1))
    };
    load_all(4'hF, words);
    for (int s = 0; s < SITES; s++) device_mode[s] = DEVICE_BITS;
    clear(1, 4'hF);
    start_sites(4'hF);
    wait_idle(4'hF);
    wait_quiet();
    for (int s = 1; s < SITES; s++)
      if (first_vector_edge[s] != first_vector_edge[0])
        note($sformatf("site %0d started at edge %0d, site 0 at %0d", s, first_vector_edge[s], first_vector_edge[0]));
    check_counts();
    check_log_all();

    // staggered starts give other combinations
    clear(1, 4'hF);
    arm(4'b0001);
    queue_start(4'b0001);
    queue_gap(3);
    arm(4'b0110);
    queue_start(4'b0110);
    queue_gap(5);
    arm(4'b1000);
    queue_start(4'b1000);
    wait_sent();
    wait_idle(4'hF);
    wait_quiet();
    check_counts();
    check_log_all();

    // a log read under full traffic waits for the stop; writes pass it
    workload_program(words, 20);
    load_all(4'hF, words);
    for (int s = 0; s < SITES; s++) device_mode[s] = DEVICE_INVERT;
    clear(1, 4'hF);
    start_sites(4'hF);
    wait_running(4'hF);
    wait_pat(120);
    expect_reg(A_STATUS, 64'hFF00, 64'hFF00, "running and busy bits of four running sites");
    read_outstanding = 1;
    queue_read(16'h8000 + 16'd9);
    queue_write(site_reg(0, R_T1), 32'd4000);
    queue_write(site_reg(1, R_START_PC), 32'd7);
    queue_write(A_DRAIN_T, 32'd900);
    for (int s = 0; s < SITES; s++) stop_requested[s] = 1;
    queue_stop(4'hF);
    wait_sent();
    waited = 0;
    while (responses.size() == 0 && waited < 3000) begin
      @(posedge host_clk);
      waited++;
    end
    stop_edge = last_vector_edge[0];
    if (responses.size() == 0) begin
      fail("log read under traffic never answered");
      read_outstanding = 0;
    end else begin
      response = responses.pop_front();
      if (site_state[0] == SITE_RUNNING)
        fail("log read under full traffic answered before the stop");
      if (response[79:64] != 16'h8009) fail($sformatf("READ_DATA address %04h", response[79:64]));
      if (!model.check_slot(9, response[63:0]))
        fail($sformatf("log 9 under traffic reads %016h, expected %016h", response[63:0], model.slot_expected(9)));
    end
    model.site_t1[0] = 4000;
    model.drain_t    = 900;
    start_pc[1]      = 7;
    wait_quiet();
    check_drain_done();
    expect_reg(site_reg(0, R_T1), 4000, 64'hFFF, "SITE_T1 0");
    expect_reg(site_reg(1, R_START_PC), 7, 64'h1FF, "SITE_START_PC 1");
    expect_reg(A_DRAIN_T, 900, 64'h7FF, "DRAIN_T");
    check_counts();
    check_log_sample(16, 16, 97);
    check_host_status(0, "after the posted read");
  endtask

  // ==========================================================================
  // 6. capacity: halt at T2 with the longest round trip
  // ==========================================================================
  task automatic run_capacity();
    bit [63:0] words [$];
    bit [63:0] value;
    int        w_halted;

    calibrate(4'hF);
    set_round_trip_target(32);
    calibrate(4'hF);
    workload_program(words, 20);
    load_all(4'hF, words);
    for (int s = 0; s < SITES; s++) device_mode[s] = DEVICE_INVERT;
    clear(1, 4'hF);
    start_sites(4'hF);
    wait_idle(4'hF);
    wait_quiet();
    check_drain_done();
    if (halt_edge_seen < 0) fail("no halt at T2");
    if (model.write_count > LOG_RECORDS) fail($sformatf("model: W %0d past the log", model.write_count));
    if (model.queue_overflow) fail("model: a merge queue above MERGE_DEPTH at the longest round trip");
    check_status();
    check_counts();
    check_log_sample(8, 40, 409);
    w_halted = model.write_count;

    // start refused while halted, no marker
    arm(4'hF);
    queue_start(4'hF);
    wait_sent();
    wait_pat(150);
    for (int s = 0; s < SITES; s++) begin
      if (site_state[s] != SITE_ARMED) fail($sformatf("site %0d started while halted", s));
      site_state[s] = SITE_IDLE;
    end
    expect_reg(A_STATUS, 64'h9, 64'h9, "halt and START_REFUSED");
    expect_reg(A_WRITE_COUNT, w_halted, 64'h1FFF, "WRITE_COUNT after a refused start");

    // limits above their largest value are refused
    queue_write(A_T2, t2_max + 1);
    wait_sent();
    expect_reg(A_T2, t2_max, 64'hFFF, "T2 after a write above its maximum");
    expect_reg(A_STATUS, 64'h10, 64'h10, "LIMIT_REFUSED after T2");
    queue_write(A_DRAIN_T, drain_t_max + 1);
    wait_sent();
    expect_reg(A_DRAIN_T, drain_t_max, 64'h7FF, "DRAIN_T after a write above its maximum");
    set_t2(t2_max);
    set_drain_t(drain_t_max);
    wait_sent();
    expect_reg(A_T2, t2_max, 64'hFFF, "T2 at its maximum");
    expect_reg(A_DRAIN_T, drain_t_max, 64'h7FF, "DRAIN_T at its maximum");

    // after a clear a start is accepted again
    clear(1, 4'hF);
    calibrate(4'hF);
    check_status();

    // A log clear right behind a stop lands while the STOP marker moves
    // through the compare unit and the merge queue. It is refused, or carried
    // out with nothing left to write; no record may follow it.
    workload_program(words, 20);
    load_all(4'b0001, words);
    device_mode[0] = DEVICE_GOOD;
    for (int gap = round_trip[0] + 2; gap <= round_trip[0] + 8; gap++) begin
      bit [63:0] status;
      bit [63:0] count;
      clear(1, 4'hF);
      start_sites(4'b0001);
      wait_running(4'b0001);
      wait_pat(20);
      stop_requested[0] = 1;
      queue_stop(4'b0001);
      queue_gap(gap);
      rx_queue.command(8'h06, 8'h10);
      wait_sent();
      wait_quiet();
      read_reg(A_STATUS, status);
      read_reg(A_WRITE_COUNT, count);
      if (debug) $display("%0t clear %0d cycles behind a stop: %s", $time, gap, status[5] ? "refused" : "carried out");
      if (status[5]) begin
        if (count[12:0] != model.write_count)
          fail($sformatf("gap %0d: clear refused, W %0d, expected %0d", gap, count[12:0], model.write_count));
      end else begin
        if (count[12:0] != 0)
          fail($sformatf("gap %0d: clear carried out with W %0d after it", gap, count[12:0]));
        model.clear_log();
      end
    end
    clear(1, 4'hF);
    check_status();

    // A start that meets a rising halt is refused, lets no vector issue and
    // leaves START and HALT 0, or runs until the halt. Site 1's start is
    // swept over the cycles in which site 0 takes W past T2 = 40.
    load_all(4'b0011, words);
    device_mode[0] = DEVICE_INVERT;
    device_mode[1] = DEVICE_INVERT;
    for (int delay = round_trip[0] + 32; delay < round_trip[0] + 38; delay++) begin
      bit [63:0] status;
      bit [63:0] record;
      int        outcome;
      clear(1, 4'hF);
      set_t2(40);
      wait_sent();
      start_sites(4'b0001);
      wait_running(4'b0001);
      while (pat_edge < first_vector_edge[0] + delay) @(posedge pat_clk);
      arm(4'b0010);
      halt_expected[1] = 1;
      queue_start(4'b0010);
      wait_sent();
      wait_pat(60);
      wait_idle(4'b0001);
      outcome = 2;
      if (site_state[1] == SITE_ARMED) begin
        site_state[1] = SITE_IDLE;
        read_reg(A_STATUS, status);
        outcome = status[3] ? 0 : 1;
        if (outcome == 1) model.empty_run(1, pat_edge, 1);
      end
      wait_quiet();
      if (debug) $display("%0t start %0d cycles into site 0: %s", $time, delay,
                          outcome == 0 ? "refused" : outcome == 1 ? "no vector" : "ran");
      check_counts();
      if (outcome == 1) begin
        int seen;
        seen = 0;
        for (int n = model.write_count - 8; n < model.write_count; n++) begin
          read_reg(16'h8000 + 16'(n), record);
          if (record[60:59] == 1) begin
            if (seen == 0 && record != {KIND_START, 2'd1, 59'd0}) fail($sformatf("log %0d: %016h, expected START of site 1", n, record));
            if (seen == 1 && record != {KIND_HALT, 2'd1, 59'd0}) fail($sformatf("log %0d: %016h, expected HALT 0 of site 1", n, record));
            seen++;
          end
        end
        if (seen != 2) fail($sformatf("%0d records of site 1 after a start into a halt", seen));
      end else if (outcome == 2)
        check_log_range(model.write_count - 12, model.write_count - 1);
    end
    set_t2(t2_max);
    wait_sent();
    clear(1, 4'hF);
    check_status();
  endtask

  // ==========================================================================
  // 7. drain: pairs in one cycle, pause, threshold halt
  // ==========================================================================
  task automatic run_drain();
    bit [63:0] words [$];
    bit [63:0] value;
    int        seen_before [2];

    calibrate(4'hF);
    words = '{
      instruction(.flow(FLOW_SET0), .cle(1), .addr_op(6), .operand(16'h5AFC)),
      instruction(.cle(1), .mark(1), .addr_op(2)),
      instruction(.flow(FLOW_LOOP0), .target(1), .cle(1), .strobe(1), .source(4), .repeats(5)),
      instruction(.cle(1), .strobe(1), .source(5)),
      instruction(.flow(FLOW_END), .cle(1))
    };
    load_all(4'hF, words);
    for (int s = 0; s < SITES; s++) device_mode[s] = DEVICE_INVERT;
    for (int s = 0; s < SITES; s++) set_t1(s, 0);
    clear(1, 4'hF);

    // pairs close their pages in the same cycle
    start_sites(4'hF);
    wait_running(4'hF);
    wait_pat(200);
    stop_sites(4'hF);
    wait_quiet();
    check_drain_done();
    check_counts();
    check_log_sample(16, 16, 23);
    for (int s = 0; s < SITES; s++) check_site_flags(s, 0, 0, 0);

    // paused drain fills to DRAIN_T and halts, pages crossing 0x10000
    words[0] = instruction(.flow(FLOW_SET0), .cle(1), .addr_op(6), .operand(16'hFFFC));
    load_all(4'hF, words);
    write_reg(A_HOST_CONTROL, 32'h4);
    drain_paused = 1;
    clear(1, 4'hF);
    set_drain_t(10);
    wait_sent();
    seen_before[0] = drain_seen[0];
    seen_before[1] = drain_seen[1];
    start_sites(4'hF);
    wait_idle(4'hF);
    wait_quiet();
    if (model.drain_halt_edge < 0) fail("bench: drain threshold not reached");
    for (int s = 0; s < SITES; s++) if (!stop_was_halt[s]) fail($sformatf("site %0d did not halt", s));
    if (drain_seen[0] != seen_before[0] || drain_seen[1] != seen_before[1])
      fail("drain frames sent while paused");
    if (debug)
      for (int i = 0; i < 4; i++) begin
        read_reg(A_DRAIN_FILL, value);
        $display("%0t edge %0d DRAIN_FILL %08h", $time, pat_edge, value[31:0]);
        wait_pat(100);
      end
    // the host side holds the next entry in its head register, outside the fill
    read_reg(A_DRAIN_FILL, value);
    begin
      int held [2];
      for (int f = 0; f < 2; f++) held[f] = model.drain_fill(f) > 0 ? model.drain_fill(f) - 1 : 0;
      if (int'(value[15:0]) != held[0] || int'(value[31:16]) != held[1])
        fail($sformatf("DRAIN_FILL %08h, expected %0d and %0d", value[31:0], held[0], held[1]));
    end
    expect_reg(A_STATUS, 64'h1, 64'h1, "halt from the drain threshold");
    check_counts();
    check_log_sample(8, 16, 1);

    // resume, empty, and the halt goes away
    write_reg(A_HOST_CONTROL, 32'h0);
    drain_paused = 0;
    check_drain_done();
    wait_host(40);
    expect_reg(A_DRAIN_FILL, 0, 64'hFFFF_FFFF, "DRAIN_FILL after the drain");
    expect_reg(A_STATUS, 64'h0, 64'h1, "no halt after the drain");
    set_drain_t(drain_t_max);
    wait_sent();
    for (int s = 0; s < SITES; s++) check_site_flags(s, 0, 0, 0);

    // Pages of one vector, legal at R = 1, close a failing page at every
    // stage of sites 0 and 1. Site 0 is written in every cycle, so site 1
    // keeps the two entries of its buffer and drops the rest. No device is
    // attached, and the released bus reads FF.
    words = '{
      instruction(.flow(FLOW_SET0), .cle(1), .addr_op(6), .operand(16'd40)),
      instruction(.flow(FLOW_LOOP0), .target(1), .cle(1), .mark(1), .strobe(1), .addr_op(2)),
      instruction(.cle(1), .mark(1), .strobe(1), .addr_op(2)),
      instruction(.flow(FLOW_END), .cle(1), .mark(1), .strobe(1), .addr_op(2))
    };
    load_all(4'b0011, words);
    for (int s = 0; s < 2; s++) begin
      device_mode[s] = DEVICE_ABSENT;
      set_round_trip(s, 1);
    end
    clear(1, 4'hF);
    model.buffer_boundary = 0;
    start_sites(4'b0011);
    wait_idle(4'b0011);
    wait_quiet();
    check_drain_done();
    check_counts();
    check_log_sample(8, 8, 5);
    if (!model.drain_dropped[1] || model.drain_dropped[0]) fail("bench: no drop of site 1 alone in the model");
    if (model.buffer_boundary != 0) fail("bench: a push met a buffer emptied at the same edge");
    check_site_flags(0, 0, 0, 0);
    check_site_flags(1, 0, 0, 0);
    clear(0, 4'b0011);
    check_site_flags(1, 0, 0, 0);
  endtask

  // ==========================================================================
  // 8. host: shortest packets back to back, reads, dropped read, bad code
  // ==========================================================================
  task automatic run_host();
    bit [63:0] words [$];
    bit [63:0] value;
    int        frames_before;

    expect_reg(A_ID, 64'h5450_4531, '1, "ID");
    expect_reg(16'h0006, 0, '1, "unused 0006");
    expect_reg(16'h00FF, 0, '1, "unused 00FF");
    expect_reg(16'h40FF, 0, '1, "unused 40FF");
    expect_reg(site_reg(3, 15), 0, '1, "unused 013F");
    expect_reg(A_HOST_CONTROL, 0, '1, "HOST_CONTROL");
    write_reg(A_HOST_CONTROL, 32'h4);
    expect_reg(A_HOST_CONTROL, 4, '1, "HOST_CONTROL after a write");
    write_reg(A_HOST_CONTROL, 32'h0);

    calibrate(4'hF);
    workload_program(words, 20);
    load_all(4'hF, words);
    for (int s = 0; s < SITES; s++) begin
      device_mode[s]  = DEVICE_RANDOM;
      device_param[s] = 10;
    end
    clear(1, 4'hF);

    // two-byte packets back to back through the request FIFO
    for (int i = 0; i < 12; i++) rx_queue.command(8'h06, 8'h0F);
    arm(4'hF);
    queue_start(4'b0001);
    queue_start(4'b0010);
    queue_start(4'b0100);
    queue_start(4'b1000);
    for (int i = 0; i < 24; i++) rx_queue.command(8'h06, 8'h00);
    wait_sent();
    wait_running(4'hF);
    wait_pat(60);
    for (int s = 0; s < SITES; s++) stop_requested[s] = 1;
    queue_stop(4'b1000);
    queue_stop(4'b0100);
    queue_stop(4'b0010);
    queue_stop(4'b0001);
    wait_sent();
    wait_quiet();
    check_drain_done();
    check_counts();
    check_log_sample(16, 16, 13);
    check_host_status(0, "after back-to-back short packets");

    // a stop right behind a start; with no vector the log holds START, STOP 0
    arm(4'b0001);
    stop_requested[0] = 1;
    queue_start(4'b0001);
    queue_stop(4'b0001);
    wait_sent();
    wait_pat(60);
    if (site_state[0] == SITE_ARMED) begin
      site_state[0] = SITE_IDLE;
      model.empty_run(0, pat_edge);
      note("a stop right behind a start let no vector issue");
    end
    wait_quiet();

    // a stop of a stopped site is ignored
    queue_stop(4'b0110);
    wait_sent();
    wait_pat(60);
    check_counts();
    check_log_range(model.write_count - 4, model.write_count - 1);

    // a second read while one is outstanding is dropped
    frames_before = frames_seen;
    read_outstanding = 1;
    queue_read(A_ID);
    queue_read(A_T2);
    wait_sent();
    wait_host(300);
    if (responses.size() != 1) fail($sformatf("%0d answers to two overlapping reads", responses.size()));
    else begin
      bit [79:0] r;
      r = responses.pop_front();
      if (r[79:64] != A_ID || r[31:0] != 32'h5450_4531) fail($sformatf("overlapping reads answered %020h", r));
    end
    read_outstanding = 0;
    check_host_status(3'b001, "after an overlapping read");
    check_host_status(3'b000, "after clearing READ_DROPPED");

    // A READ_DATA frame's first byte is launched at edge h and its last at
    // h+10. The next READ's last byte is sampled at h + gap + 4. At h+12
    // the frame is over and the READ is taken; at h+10 and h+11 the first
    // read is still outstanding and the READ is dropped.
    for (int gap = 8; gap >= 6; gap--) begin
      chain_gap   = gap;
      chain_armed = 1;
      read_outstanding = 1;
      queue_read(A_ID);
      wait_sent();
      wait_host(120);
      if (chain_armed) fail("no READ_DATA frame for the chained read");
      if (gap == 8) begin
        if (responses.size() != 2) fail($sformatf("READ 2 cycles after a frame: %0d answers", responses.size()));
        else begin
          void'(responses.pop_front());
          if (responses.pop_front() != {A_T2, 52'd0, 12'(t2_max)})
            fail("READ 2 cycles after a frame answered wrongly");
        end
        responses.delete();
        read_outstanding = 0;
        chain_reads      = 0;
        check_host_status(3'b000, "after a READ 2 cycles after a frame");
      end else begin
        if (responses.size() != 1)
          fail($sformatf("READ %0d cycles after a frame's last byte: %0d answers", gap - 6, responses.size()));
        responses.delete();
        read_outstanding = 0;
        chain_reads      = 0;
        check_host_status(3'b001, $sformatf("after a READ %0d cycles after a frame's last byte", gap - 6));
      end
    end

    // a read right after the previous frame ends
    for (int i = 0; i < 6; i++) expect_reg(A_T2, t2_max, 64'hFFF, "T2 back to back");

    // bad codes are dropped alone
    rx_queue.put(8'h7F);
    queue_read(A_ID);
    read_outstanding = 1;
    wait_sent();
    wait_host(200);
    if (responses.size() != 1) fail("read after a bad code not answered");
    else void'(responses.pop_front());
    read_outstanding = 0;
    check_host_status(3'b010, "after a bad code");
    rx_queue.put(8'h00);
    rx_queue.put(8'hFF);
    wait_sent();
    check_host_status(3'b010, "after two more bad codes");
    check_status();
  endtask

  // ==========================================================================
  // 9. resets: each alone and together, mid-traffic and mid-crossing
  // ==========================================================================
  task automatic pulse_rst_n(real low_ns, bit leave_test_mode = 0);
    expect_reset = 1;
    rst_n = 0;
    forget_pattern_domain();
    model.drain_pause = 0;
    read_outstanding = 0;
    responses.delete();
    rx_queue.flush();
    #(low_ns / 2.0);
    if (leave_test_mode) test_mode = 0;
    #(low_ns / 2.0);
    rst_n = 1;
    rst_rise_edge = host_edge;
    expect_reset  = 0;
    model_on      = 1;
  endtask

  // WRITE 1, a gap, WRITE 0: the bit is held for 7 + gap host cycles
  task automatic soft_reset(bit [1:0] domains, int gap = 1);
    queue_write(A_HOST_CONTROL, {30'd0, domains});
    queue_gap(gap);
    queue_write(A_HOST_CONTROL, 32'h0);
  endtask

  // a pattern reset mid-traffic: pins go idle with no marker
  task automatic soft_reset_traffic(bit [1:0] domains, int gap = 1);
    expect_reset = domains[0];
    model_on     = 0;
    drain_check  = 0;
    soft_reset(domains, gap);
  endtask

  // frames already in the link finish before a fresh drain stream starts
  task automatic settle_after_reset();
    drain_check = 0;
    wait_host(100);
    model.forget_drain();
    drain_seen[0] = 0;
    drain_seen[1] = 0;
    drain_check   = 1;
  endtask

  // SITE_T1 of a site holds value when the write was taken
  task automatic check_write_taken(int s, int value, bit may_drop, string what);
    bit [63:0] status;
    bit [63:0] t1;
    read_reg(A_HOST_STATUS, status);
    read_reg(site_reg(s, R_T1), t1);
    if (status[2] && may_drop) begin
      if (t1[11:0] != 4095) fail($sformatf("%s: write dropped but SITE_T1 %0d", what, t1[11:0]));
      note($sformatf("%s: write dropped and flagged", what));
    end else if (status[2])
      fail($sformatf("%s: REQUEST_DROPPED", what));
    else if (t1[11:0] != value)
      fail($sformatf("%s: write neither taken nor flagged, SITE_T1 %0d", what, t1[11:0]));
    if (status[2:0] != 0) write_reg(A_HOST_STATUS, 32'h7);
    queue_write(site_reg(s, R_T1), 4095);
    wait_sent();
  endtask

  task automatic check_clean_after_reset(string what);
    bit [63:0] value;
    expect_reg(A_WRITE_COUNT, 0, 64'h1FFF, {what, ": WRITE_COUNT"});
    expect_reg(A_DRAIN_FILL, 0, 64'hFFFF_FFFF, {what, ": DRAIN_FILL"});
    read_reg(A_STATUS, value);
    if (value[17:0] != 0) fail($sformatf("%s: STATUS %05h", what, value[17:0]));
    expect_reg(A_T2, t2_max, 64'hFFF, {what, ": T2"});
    for (int s = 0; s < SITES; s++)
      expect_reg(site_reg(s, R_ROUND_TRIP), 1, 64'h3F, {what, ": SITE_ROUND_TRIP"});
  endtask

  task automatic traffic(bit [3:0] mask);
    bit [63:0] words [$];
    workload_program(words, 20);
    load_all(mask, words);
    for (int s = 0; s < SITES; s++) begin
      device_mode[s]  = DEVICE_RANDOM;
      device_param[s] = 20;
    end
    clear(1, 4'hF);
    start_sites(mask);
    wait_running(mask);
  endtask

  task automatic after_reset_traffic();
    model_on = 1;
    calibrate(4'hF);
    traffic(4'hF);
    wait_pat(60 + $urandom % 60);
    stop_sites(4'hF);
    wait_quiet();
    check_drain_done();
    check_counts();
    check_log_sample(6, 6, 17);
  endtask

  task automatic run_resets();
    bit [63:0] value;

    // rst_n from a random state, then a host-domain read at 4 cycles
    calibrate(4'hF);
    traffic(4'($urandom | 1));
    wait_pat(50 + $urandom % 200);
    @(posedge host_clk);
    #($urandom % 10);
    drain_check = 0;
    pulse_rst_n(8 * period_ns);
    wait_host_edge_before(rst_rise_edge + 4);
    read_outstanding = 1;
    queue_read(A_HOST_STATUS);
    wait_sent();
    wait_host(60);
    if (responses.size() != 1) fail("read 4 cycles after rst_n not answered");
    responses.delete();
    read_outstanding = 0;
    settle_after_reset();
    check_clean_after_reset("rst_n");

    // rst_n mid-traffic, then a pattern-domain write as soon as the host link takes it
    calibrate(4'hF);
    traffic(4'hF);
    wait_pat(100 + $urandom % 100);
    #($urandom % 10);
    drain_check = 0;
    pulse_rst_n(8 * period_ns);
    wait_host_edge_before(rst_rise_edge + 4);
    queue_write(site_reg(0, R_T1), 55);
    wait_sent();
    settle_after_reset();
    check_write_taken(0, 55, 0, "write 4 cycles after rst_n");
    check_clean_after_reset("rst_n mid-traffic");
    after_reset_traffic();

    // rst_n while every other strobe fails, so that a stage with RUN and
    // FAIL is in C3 after one of two neighbouring edges; nothing of it may
    // be written after the release
    for (int offset = 0; offset < 2; offset++) begin
      if (offset != 0) calibrate(4'hF);
      traffic(4'hF);
      for (int s = 0; s < SITES; s++) begin
        device_mode[s]  = DEVICE_PAGE_END;
        device_param[s] = 2;
      end
      wait_pat(80);
      drain_check = 0;
      @(negedge pat_clk);
      if ((pat_edge - first_vector_edge[0]) % 2 != offset) @(negedge pat_clk);
      @(posedge pat_clk);
      #(2.0);
      pulse_rst_n(8 * period_ns);
      wait_host(24);
      settle_after_reset();
      check_clean_after_reset($sformatf("rst_n with two records in C3, offset %0d", offset));
    end

    // pattern domain alone mid-traffic, then a write 8 cycles after the release
    calibrate(4'hF);
    traffic(4'hF);
    wait_pat(100 + $urandom % 100);
    soft_reset_traffic(2'b01);
    queue_gap(1);
    queue_write(site_reg(1, R_T1), 66);
    wait_sent();
    wait_pat(20);
    forget_pattern_domain();
    expect_reset = 0;
    model_on     = 1;
    settle_after_reset();
    check_write_taken(1, 66, 0, "write 8 cycles after a pattern reset");
    check_clean_after_reset("pattern soft reset");

    // the same with the write right behind, which may be dropped
    soft_reset(2'b01);
    queue_write(site_reg(1, R_T1), 67);
    wait_sent();
    check_write_taken(1, 67, 1, "write 7 cycles after a pattern reset");
    after_reset_traffic();

    // return domain alone mid-traffic: records are not predicted until the
    // sites stop and the round trip is calibrated again
    traffic(4'hF);
    wait_pat(100 + $urandom % 100);
    soft_reset_traffic(2'b10);
    queue_write(site_reg(2, R_T1), 77);
    wait_sent();
    wait_pat(40);
    stop_sites(4'hF);
    wait_idle(4'hF);
    wait_pat(100);
    drain_check = 0;
    wait_host(300);
    drain_check = 1;
    model.forget_drain();
    drain_seen[0] = 0;
    drain_seen[1] = 0;
    model.reset_pattern_domain();
    model.t2      = t2_max;
    model.drain_t = drain_t_max;
    check_write_taken(2, 77, 0, "write after a return reset");
    for (int s = 0; s < SITES; s++) model.round_trip[s] = round_trip[s];
    model_on = 1;
    clear(1, 4'hF);
    after_reset_traffic();
    clear(0, 4'hF);
    for (int s = 0; s < SITES; s++) check_site_flags(s, 0, 0, 0);

    // Site 0 runs against a good device while the return domain is held in
    // reset for 30 host cycles. What its compares receive until the FIFO
    // reads again is not specified, so its records are checked against its
    // own strobes alone, and the failing strobes are counted.
    begin
      bit [63:0] words [$];
      bit [63:0] count;
      int        reset_strobe;
      workload_program(words, 20);
      load_all(4'b0001, words);
      device_mode[0] = DEVICE_GOOD;
      clear(1, 4'hF);
      model_on    = 0;
      drain_check = 0;
      start_sites(4'b0001);
      wait_running(4'b0001);
      wait_pat(60);
      reset_strobe = strobe_expected[0].size();
      soft_reset(2'b10, 23);
      wait_sent();
      wait_pat(60);
      stop_sites(4'b0001);
      wait_idle(4'b0001);
      wait_pat(100);
      read_reg(A_WRITE_COUNT, count);
      check_stream(0, 0, int'(count[12:0]) - 1);
      note($sformatf("return reset under a running site: %0d of %0d strobes failed, the first %0d strobes before the reset",
                     stream_fails, strobe_expected[0].size(), reset_strobe));
      wait_host(300);
      model.forget_drain();
      drain_seen[0] = 0;
      drain_seen[1] = 0;
      drain_check   = 1;
      model.reset_pattern_domain();
      model.t2      = t2_max;
      model.drain_t = drain_t_max;
      for (int s = 0; s < SITES; s++) model.round_trip[s] = round_trip[s];
      model_on = 1;
      clear(1, 4'hF);
      calibrate(4'hF);
    end

    // both soft resets together, then rst_n while they are held
    traffic(4'hF);
    wait_pat(80);
    soft_reset_traffic(2'b11);
    wait_sent();
    wait_pat(30);
    forget_pattern_domain();
    expect_reset = 0;
    model_on     = 1;
    settle_after_reset();
    check_clean_after_reset("both soft resets");
    write_reg(A_HOST_CONTROL, 32'h3);
    pulse_rst_n(8 * period_ns);
    settle_after_reset();
    wait_host(4);
    expect_reg(A_HOST_CONTROL, 0, '1, "HOST_CONTROL after rst_n");
    check_clean_after_reset("rst_n over soft resets");
    after_reset_traffic();

    // a pattern reset in each cycle of a read crossing
    for (int gap = 0; gap < 14; gap++) begin
      read_outstanding = 1;
      queue_read(A_ID);
      queue_gap(gap);
      soft_reset(2'b01);
      wait_sent();
      wait_host(60);
      if (responses.size() > 1) fail($sformatf("gap %0d: %0d answers to one read", gap, responses.size()));
      if (responses.size() == 1) begin
        bit [79:0] r;
        r = responses.pop_front();
        if (r[31:0] != 32'h5450_4531) fail($sformatf("gap %0d: read answered %020h", gap, r));
      end
      read_outstanding = 0;
      forget_pattern_domain();
      model_on = 1;
      read_reg(A_ID, value, 0);
      if (value[31:0] != 32'h5450_4531)
        fail($sformatf("gap %0d: no read possible after a pattern reset during a read", gap));
      read_reg(A_HOST_STATUS, value);
      if (value[0]) fail($sformatf("gap %0d: READ_DROPPED after a pattern reset", gap));
      if (value[2:0] != 0) write_reg(A_HOST_STATUS, 32'h7);
    end

    // rst_n in each cycle of a read crossing and its answer frame; a stale
    // answer after the reset shows as a frame with no read outstanding
    for (int offset = 0; offset < 24; offset++) begin
      read_outstanding = 1;
      queue_read(A_ID);
      wait_sent();
      wait_host(offset);
      pulse_rst_n(8 * period_ns);
      wait_host(24);
      read_reg(A_T2, value, 0);
      if (value[11:0] != t2_max) fail($sformatf("offset %0d: no read after rst_n", offset));
      check_host_status(0, $sformatf("offset %0d after rst_n", offset));
    end

    // rst_n while a READ_DATA answer waits behind a drain frame: a backlog
    // built under drain_pause keeps frames back to back, and a host-domain
    // read is answered at once; the pattern memory keeps the workload. Odd
    // offsets use a pulse of 3 ns between two host_clk edges, as a reset
    // of any length must clear the domain.
    calibrate(4'hF);
    traffic(4'hF);
    stop_sites(4'hF);
    wait_quiet();
    for (int s = 0; s < SITES; s++) device_mode[s] = DEVICE_INVERT;
    for (int offset = 0; offset < 12; offset++) begin
      model_on    = 0;
      drain_check = 0;
      for (int s = 0; s < SITES; s++) site_state[s] = SITE_BROKEN;
      queue_write(A_HOST_CONTROL, 32'h4);
      queue_start(4'hF);
      wait_sent();
      wait_pat(110);
      queue_write(A_HOST_CONTROL, 32'h0);
      queue_gap(6 + offset % 5);
      read_outstanding = 1;
      queue_read(A_HOST_CONTROL);
      wait_sent();
      wait_host(offset / 2);
      #(1.0);
      pulse_rst_n(offset % 2 == 1 ? 3.0 : 8 * period_ns);
      wait_host(40);
      if (frame.size() != 0 || responses.size() != 0)
        fail($sformatf("drain offset %0d: frame after rst_n", offset));
      responses.delete();
      read_reg(A_T2, value, 0);
      if (value[11:0] != t2_max) fail($sformatf("drain offset %0d: no read after rst_n", offset));
      check_host_status(0, $sformatf("drain offset %0d after rst_n", offset));
    end
    drain_check = 1;
    model.forget_drain();
    drain_seen[0] = 0;
    drain_seen[1] = 0;
    after_reset_traffic();

    // In test_mode every domain takes its reset straight from rst_n, so a
    // reset with every clock held gets no clock edge to hide a flip-flop
    // that it misses. It lands while a READ is answered, or while the
    // sites run, and the outputs must then stay idle from the first edge.
    for (int offset = 0; offset < 12; offset++) begin
      if (offset >= 8) begin
        model_on    = 0;
        drain_check = 0;
        traffic(4'hF);
        for (int s = 0; s < SITES; s++) begin
          device_mode[s]  = DEVICE_PAGE_END;
          device_param[s] = 2;
        end
        wait_pat(80 + offset);
      end else begin
        read_outstanding = 1;
        queue_read(offset % 2 == 1 ? A_HOST_CONTROL : A_ID);
        wait_sent();
        wait_host(offset / 2);
      end
      #(1.0);
      clocks_held = 1;
      #(period_ns);
      test_mode = 1;
      pulse_rst_n(8 * period_ns);
      #(period_ns);
      clocks_held = 0;
      wait_pat(40);
      if (frame.size() != 0 || responses.size() != 0)
        fail($sformatf("test_mode offset %0d: frame after rst_n with the clocks held", offset));
      responses.delete();
      read_reg(A_T2, value, 0);
      if (value[11:0] != t2_max) fail($sformatf("test_mode offset %0d: T2 reads %0d", offset, value[11:0]));
      check_host_status(0, $sformatf("test_mode offset %0d after rst_n", offset));
      check_clean_after_reset($sformatf("test_mode offset %0d", offset));
      pulse_rst_n(8 * period_ns, 1);
      settle_after_reset();
    end

    // rst_n falls in test_mode with every clock held, in each of the four
    // host cycles after a packet's last byte, so that one fall meets the
    // packet on its way into the request FIFO. Two or three pat_clk edges
    // then take every two-stage reset synchronizer out of reset, and
    // test_mode is left with the clocks held. pat_clk, and ret_clk with it,
    // stay held while eight WRITEs fill the request FIFO's eight entries,
    // and each must take effect once pat_clk runs again.
    for (int edges = 2; edges <= 3; edges++)
      for (int offset = 0; offset < 4; offset++) begin
        int ret_lead;
        int tag;
        ret_lead = ret_edge - pat_edge;
        tag      = 100 * edges + 10 * offset;
        rx_queue.command(8'h06, 8'h00);
        wait_sent();
        wait_host(offset);
        #(1.0);
        clocks_held = 1;
        #(period_ns);
        test_mode = 1;
        pulse_rst_n(8 * period_ns);
        #(period_ns);
        clocks_held = 0;
        wait_pat(edges);
        clocks_held = 1;
        #(period_ns);
        test_mode = 0;
        #(period_ns);
        pat_held    = 1;
        clocks_held = 0;
        wait_host(20);
        for (int s = 0; s < SITES; s++) begin
          queue_write(site_reg(s, R_T1), tag + s);
          queue_write(site_reg(s, R_START_PC), tag + s);
        end
        wait_sent();
        wait_host(20);
        pat_held = 0;
        wait_pat(10);

        // ret_clk comes from drv_clk, so the device keeps its edge count
        // to pat_clk across the held clocks
        #(period_ns / 4.0);
        ret_edge = pat_edge + ret_lead;

        for (int s = 0; s < SITES; s++) begin
          read_reg(site_reg(s, R_T1), value, 0);
          if (value[11:0] != tag + s)
            fail($sformatf("held pat_clk, %0d edges, offset %0d: SITE_T1 %0d reads %0d",
                           edges, offset, s, value[11:0]));
          read_reg(site_reg(s, R_START_PC), value, 0);
          if (value[8:0] != tag + s)
            fail($sformatf("held pat_clk, %0d edges, offset %0d: SITE_START_PC %0d reads %0d",
                           edges, offset, s, value[8:0]));
        end
        check_host_status(0, $sformatf("held pat_clk, %0d edges, offset %0d", edges, offset));
      end
    pulse_rst_n(8 * period_ns);
    settle_after_reset();
    after_reset_traffic();
  endtask

  // ==========================================================================
  // 10. load: straight after reset, and refused while running
  // ==========================================================================
  task automatic run_load();
    bit [63:0] program_words [$];
    bit [63:0] words [$];
    bit [63:0] value;

    program_words = '{
      instruction(.cle(1), .drive(1), .source(0), .operand(16'h00C3), .addr_op(4), .gen_op(4)),
      instruction(.ale(1), .drive(1), .source(1), .gen_op(1), .repeats(6)),
      instruction(.flow(FLOW_SET0), .drive(1), .operand(16'd2)),
      instruction(.flow(FLOW_LOOP0), .target(6), .cle(1), .drive(1), .source(7), .gen_op(3), .repeats(2)),
      instruction(.ale(1), .drive(1), .source(2), .addr_op(1)),
      instruction(.flow(FLOW_END), .cle(1), .drive(1), .operand(16'h0077))
    };

    // fresh reset, then load and configure at once
    pulse_rst_n(8 * period_ns);
    model_on = 1;
    wait_host(8);
    load_all(4'b0100, program_words, 3);
    queue_write(site_reg(2, R_ROUND_TRIP), 9);
    round_trip[2] = 9;
    model.round_trip[2] = 9;
    wait_sent();
    check_host_status(0, "after loads straight after reset");
    expect_reg(site_reg(2, R_START_PC), 3, 64'h1FF, "SITE_START_PC 2");
    expect_reg(site_reg(2, R_ROUND_TRIP), 9, 64'h3F, "SITE_ROUND_TRIP 2");
    foreach (program_words[i])
      expect_reg(16'h2000 + 16'd1024 + 16'(3 + i), program_words[i], '1, $sformatf("pattern word %0d", 3 + i));
    start_sites(4'b0100);
    wait_idle(4'b0100);
    wait_quiet();
    if (vectors_issued[2] != 1 + 7 + 1 + 12 + 1) fail($sformatf("site 2 issued %0d vectors", vectors_issued[2]));
    check_log_all();

    // every data bit of every site's pattern memory, read back
    for (int s = 0; s < SITES; s++) begin
      load_word(s, 510, 64'hA5A5_5A5A_F0F0_0F00 ^ (64'h1 << (s + 6)));
      load_word(s, 511, 64'h5A5A_A5A5_0F0F_F0C0);
    end
    wait_sent();
    for (int s = 0; s < SITES; s++) begin
      expect_reg(16'h2000 + 16'(512 * s + 510), image[s][510], '1, $sformatf("site %0d word 510", s));
      expect_reg(16'h2000 + 16'(512 * s + 511), image[s][511], '1, $sformatf("site %0d word 511", s));
    end

    // reset values of the other sites
    for (int s = 0; s < SITES; s++) begin
      if (s == 2) continue;
      expect_reg(site_reg(s, R_ROUND_TRIP), 1, 64'h3F, "SITE_ROUND_TRIP reset value");
      expect_reg(site_reg(s, R_T1), 4095, 64'hFFF, "SITE_T1 reset value");
      expect_reg(site_reg(s, R_START_PC), 0, 64'h1FF, "SITE_START_PC reset value");
      expect_reg(site_reg(s, R_STATUS), 0, 64'h3F, "SITE_STATUS reset value");
    end
    expect_reg(A_HOST_STATUS, 0, 64'h7, "HOST_STATUS reset value");

    // a load to a running site is refused and leaves the word
    workload_program(words, 20);
    load_all(4'b0001, words);
    device_mode[0] = DEVICE_GOOD;
    calibrate(4'b0001);
    load_all(4'b0001, words);
    clear(1, 4'hF);
    start_sites(4'b0001);
    wait_running(4'b0001);
    wait_pat(30);
    expect_reg(16'h2000 + 16'd2, 0, '1, "pattern word read while running");
    read_reg(site_reg(0, R_STATUS), value);
    if (!value[5]) fail("pattern read of a running site not flagged");
    clear(0, 4'b0001);
    queue_load(0, 2, 64'hFFFF_FFFF_FFFF_FFC0);
    rx_queue.command(8'h04, 8'h01);
    rx_queue.command(8'h06, 8'h10);
    wait_sent();
    wait_pat(60);
    read_reg(site_reg(0, R_STATUS), value);
    if (!value[5]) fail("load to a running site not flagged");
    if (!value[6]) fail("start of a running site not flagged START_IGNORED");
    if (!value[0]) fail("site 0 not running");
    expect_reg(A_STATUS, 64'h20, 64'h20, "CLEAR_REFUSED while running");
    stop_sites(4'b0001);
    wait_quiet();
    expect_reg(16'h2000 + 16'd2, words[2], '1, "pattern word after a refused load");
    check_counts();
    check_log_all();
    clear(0, 4'b0001);
    expect_reg(site_reg(0, R_STATUS), 0, 64'hF8, "site flags after CMD_CLEAR");
    clear(1, 4'b0000);
    expect_reg(A_STATUS, 0, 64'h3E, "STATUS flags after a log clear");

    // round trips outside 1 to 32 are ignored
    queue_write(site_reg(1, R_ROUND_TRIP), 0);
    queue_write(site_reg(2, R_ROUND_TRIP), 33);
    wait_sent();
    expect_reg(site_reg(1, R_ROUND_TRIP), 1, 64'h3F, "SITE_ROUND_TRIP after a write of 0");
    expect_reg(site_reg(2, R_ROUND_TRIP), 9, 64'h3F, "SITE_ROUND_TRIP after a write of 33");
  endtask

  // ==========================================================================
  // 11. idle pins and pages at the longest round trip
  // ==========================================================================
  task automatic run_pages();
    bit [63:0] pages [$];
    bit [63:0] fast [$];
    bit [63:0] driving [$];
    bit [63:0] value;

    calibrate(4'hF);
    set_round_trip_target(32);
    calibrate(4'hF);

    // 8-vector pages whose last strobe fails just before the next mark
    pages = '{
      instruction(.cle(1), .addr_op(6), .operand(16'h0080)),
      instruction(.flow(FLOW_SET0), .cle(1), .operand(16'h0FFF)),
      instruction(.cle(1), .ale(1), .mark(1), .addr_op(2)),
      instruction(.cle(1), .strobe(1), .source(4), .gen_op(3), .repeats(4)),
      instruction(.flow(FLOW_LOOP0), .target(2), .cle(1), .strobe(1), .source(1), .gen_op(3)),
      instruction(.cle(1), .strobe(1), .source(1), .gen_op(3)),
      instruction(.flow(FLOW_END), .cle(1))
    };
    driving = '{
      instruction(.flow(FLOW_SET0), .cle(1), .ale(1), .drive(1), .operand(16'hFF00)),
      instruction(.flow(FLOW_LOOP0), .target(0), .cle(1), .ale(1), .drive(1), .operand(16'h0000)),
      instruction(.cle(1), .drive(1), .operand(16'h0000))
    };
    load_all(4'b0111, pages);
    load_all(4'b1000, driving);
    for (int s = 0; s < 3; s++) begin
      device_mode[s]  = DEVICE_PAGE_END;
      device_param[s] = 7;
    end
    device_mode[3] = DEVICE_GOOD;
    set_t1(2, 0);
    clear(1, 4'hF);
    start_sites(4'hF);
    wait_running(4'hF);
    wait_pat(130);
    stop_sites(4'hF);
    wait_quiet();
    check_drain_done();
    check_counts();
    check_log_all();
    for (int s = 0; s < SITES; s++) check_site_flags(s, 0, 0, 0);

    // halted while driving: pins idle from the next cycle
    set_t2(12);
    wait_sent();
    clear(1, 4'hF);
    start_sites(4'hF);
    wait_idle(4'hF);
    wait_quiet();
    check_drain_done();
    check_counts();
    check_log_all();
    set_t2(t2_max);
    wait_sent();
    clear(1, 4'hF);

    // pages of 6 vectors overrun the page-address queue
    fast = '{
      instruction(.flow(FLOW_SET0), .cle(1), .operand(16'h0FFF)),
      instruction(.cle(1), .ale(1), .mark(1), .addr_op(2)),
      instruction(.flow(FLOW_LOOP0), .target(1), .cle(1), .strobe(1), .source(4), .repeats(2)),
      instruction(.cle(1), .strobe(1), .source(1)),
      instruction(.flow(FLOW_END), .cle(1))
    };
    // after an overrun a mark that finds the queue empty opens no page
    load_all(4'hF, fast);
    for (int s = 0; s < SITES; s++) begin
      device_mode[s]  = DEVICE_PAGE_END;
      device_param[s] = 4;
    end
    clear(1, 4'hF);
    start_sites(4'hF);
    wait_running(4'hF);
    wait_pat(70);
    stop_sites(4'hF);
    wait_quiet();
    if (!model.page_overrun[0]) fail("bench: no overrun in the model");
    check_drain_done();
    check_counts();
    check_log_all();
    for (int s = 0; s < SITES; s++) check_site_flags(s, 0, 1, 0);
    clear(0, 4'hF);
    for (int s = 0; s < SITES; s++) check_site_flags(s, 0, 0, 0);
    clear(1, 4'hF);
  endtask

  // ==========================================================================
  // 12. halt_cause: the cause of the halt in STATUS bits 6 and 7
  // ==========================================================================
  // Against an absent device every strobe fails at any round trip, and every
  // page of five vectors pushes one drain entry.
  function automatic void cause_program(ref bit [63:0] words [$], input int pages);
    words = '{
      instruction(.cle(1), .addr_op(4)),
      instruction(.flow(FLOW_SET0), .cle(1), .operand(16'(pages - 1))),
      instruction(.cle(1), .mark(1), .strobe(1), .addr_op(2)),
      instruction(.flow(FLOW_LOOP0), .target(2), .cle(1), .strobe(1), .repeats(2)),
      instruction(.cle(1), .strobe(1)),
      instruction(.flow(FLOW_END), .cle(1))
    };
  endfunction

  // sites 0 and 1 fill drain FIFO 0, sites 2 and 3 drain FIFO 1
  task automatic cause_traffic(bit [3:0] mask, int pages_low, int pages_high);
    bit [63:0] words [$];
    for (int s = 0; s < SITES; s++)
      if (mask[s]) begin
        cause_program(words, s < 2 ? pages_low : pages_high);
        load_all(4'(1 << s), words);
        device_mode[s] = DEVICE_ABSENT;
      end
    start_sites(mask);
    wait_idle(mask);
    wait_quiet();
    check_counts();
  endtask

  // A read once every request before it has settled, so that the model
  // predicts both causes exactly
  task automatic expect_causes(bit log, bit drain, string what);
    bit [63:0] status;
    wait_pat(FILL_SETTLED + 8);
    read_reg(A_STATUS, status);
    if (status[0] != (log | drain) || status[6] != log || status[7] != drain)
      fail($sformatf("%s: STATUS halt %0d HALT_LOG %0d HALT_DRAIN %0d, expected %0d %0d %0d", what,
                     status[0], status[6], status[7], log | drain, log, drain));
    if (status_allowed != {drain, !drain, log, !log})
      fail($sformatf("%s: model allows %04b, expected one value per cause", what, status_allowed));
  endtask

  // write-side fills, each one below the model's count behind the head register
  task automatic expect_fills(string what);
    bit [63:0] value;
    int        held [2];
    for (int f = 0; f < 2; f++) held[f] = model.drain_fill(f) > 0 ? model.drain_fill(f) - 1 : 0;
    read_reg(A_DRAIN_FILL, value);
    if (int'(value[15:0]) != held[0] || int'(value[31:16]) != held[1])
      fail($sformatf("%s: DRAIN_FILL %08h, expected %0d and %0d", what, value[31:0], held[0], held[1]));
  endtask

  // reads right behind a T2 write, while the log cause rises and falls
  task automatic cause_sweep(int w);
    bit [63:0] status;
    for (int gap = 0; gap < 4; gap++) begin
      set_t2(w - 1);
      queue_gap(gap);
      read_reg(A_STATUS, status);
      set_t2(t2_max);
      queue_gap(gap);
      read_reg(A_STATUS, status);
    end
  endtask

  // A pattern-domain reset during a halt of both causes. A READ during the
  // reset is dropped; the READ that follows the release write by the
  // shortest legal time (last bytes 8 host cycles apart, gap 5) must be
  // taken, one cycle earlier (gap 4) it may be dropped.
  task automatic cause_reset(int gap);
    bit [63:0] status;
    string     what;
    what = $sformatf("pattern reset during a halt, read gap %0d", gap);
    queue_write(A_HOST_CONTROL, 32'h5);
    queue_gap(2);
    queue_read(A_STATUS);
    read_outstanding = 1;
    expect_reset     = 1;
    forget_pattern_domain();
    wait_sent();
    wait_host(100);
    if (responses.size() != 0) fail($sformatf("%s: READ during the reset answered", what));
    responses.delete();
    read_outstanding = 0;
    check_host_status(3'b100, {what, ", READ during the reset"});

    // the model runs again inside the reset, where W and the fills are zero
    model_on = 1;
    wait_pat(8);
    queue_write(A_HOST_CONTROL, 32'h0);
    drain_paused = 0;
    queue_gap(gap);
    read_reg(A_STATUS, status, gap >= 5);
    expect_reset = 0;
    if (!read_answered) begin
      check_host_status(3'b100, {what, ", READ dropped"});
      note($sformatf("%s: first READ dropped", what));
      read_reg(A_STATUS, status);
    end else
      check_host_status(3'b000, what);
    if (status[17:0] != 0) fail($sformatf("%s: STATUS %05h", what, status[17:0]));
    expect_reg(A_DRAIN_T, drain_t_max, 64'h7FF, {what, ": DRAIN_T"});
    check_clean_after_reset(what);
  endtask

  task automatic run_halt_cause();
    int w;

    // drain held back so that entries stay in both FIFOs
    write_reg(A_HOST_CONTROL, 32'h4);
    drain_paused = 1;
    clear(1, 4'hF);
    cause_traffic(4'hF, 8, 3);
    w = model.write_count;
    expect_fills("after the first traffic");
    expect_causes(0, 0, "no cause");

    // W at T2 is no cause, one above is
    set_t2(w);
    expect_causes(0, 0, "W equal to T2");
    set_t2(w - 1);
    expect_causes(1, 0, "log alone");
    cause_sweep(w);
    expect_causes(0, 0, "T2 raised, no drain cause");

    // FIFO 0 alone passes DRAIN_T
    set_drain_t(model.drain_fill(0) - 1);
    expect_causes(0, 0, "FIFO 0 fill equal to DRAIN_T");
    set_drain_t(model.drain_fill(0) - 2);
    expect_causes(0, 1, "FIFO 0 alone");

    // both, then each one falls while the other holds
    set_t2(w - 1);
    expect_causes(1, 1, "both causes");
    set_t2(t2_max);
    expect_causes(0, 1, "T2 raised above W during the drain halt");
    cause_sweep(w);
    arm(4'b0001);
    queue_start(4'b0001);
    wait_sent();
    wait_pat(60);
    if (site_state[0] != SITE_ARMED) fail("site 0 started during the drain halt");
    site_state[0] = SITE_IDLE;
    expect_reg(A_STATUS, 64'h89, 64'hC9, "START_REFUSED during the drain halt");
    set_t2(w - 1);
    expect_causes(1, 1, "both causes again");
    set_drain_t(drain_t_max);
    expect_causes(1, 0, "DRAIN_T raised during the log halt");
    set_drain_t(model.drain_fill(0) - 2);
    expect_causes(1, 1, "both causes, DRAIN_T lowered");

    // the drain brings the fills back while W stays above T2
    write_reg(A_HOST_CONTROL, 32'h0);
    drain_paused = 0;
    check_drain_done();
    expect_causes(1, 0, "FIFOs drained during the log halt");
    expect_fills("after the drain");

    // FIFO 1 alone, then a log clear during the drain halt
    set_t2(t2_max);
    set_drain_t(drain_t_max);
    write_reg(A_HOST_CONTROL, 32'h4);
    drain_paused = 1;
    expect_causes(0, 0, "both thresholds at their maximum");
    cause_traffic(4'b1100, 0, 6);
    w = model.write_count;
    expect_fills("after the second traffic");
    set_drain_t(model.drain_fill(1) - 2);
    expect_causes(0, 1, "FIFO 1 alone");
    set_t2(w - 1);
    expect_causes(1, 1, "both causes before the log clear");
    clear(1, 4'h0);
    expect_causes(0, 1, "log cleared during the drain halt");
    expect_reg(A_WRITE_COUNT, 0, 64'h1FFF, "WRITE_COUNT after the clear");

    // pattern-domain resets in the middle of a halt of both causes
    for (int gap = 5; gap >= 4; gap--) begin
      set_t2(t2_max);
      set_drain_t(drain_t_max);
      write_reg(A_HOST_CONTROL, 32'h4);
      drain_paused = 1;
      clear(1, 4'hF);
      cause_traffic(4'hF, 2, 2);
      w = model.write_count;
      set_t2(w - 1);
      set_drain_t(model.drain_fill(1) - 2);
      expect_causes(1, 1, "both causes before the reset");
      cause_reset(gap);
    end
  endtask

  // ==========================================================================
  // 13. halt_history: the halt causes kept in STATUS bits 16 and 17
  // ==========================================================================
  // A read once every request before it has settled, with the model
  // predicting each cause and each history exactly
  task automatic expect_history(bit log, bit drain, bit halted_log, bit halted_drain, string what);
    bit [63:0] status;
    wait_pat(FILL_SETTLED + 8);
    read_reg(A_STATUS, status);
    if (status[0] != (log | drain) || status[6] != log || status[7] != drain ||
        status[16] != halted_log || status[17] != halted_drain)
      fail($sformatf("%s: STATUS halt %0d causes %0d %0d histories %0d %0d, expected %0d %0d %0d %0d %0d",
                     what, status[0], status[6], status[7], status[16], status[17], log | drain, log,
                     drain, halted_log, halted_drain));
    if (status_allowed != {drain, !drain, log, !log} ||
        history_allowed != {halted_drain, !halted_drain, halted_log, !halted_log})
      fail($sformatf("%s: model allows causes %04b and histories %04b, expected one value each", what,
                     status_allowed, history_allowed));
  endtask

  // the other registers of the controller read without the history bits
  task automatic expect_plain_reads(string what);
    expect_reg(A_ID, 64'h5450_4531, '1, {what, ": ID"});
    expect_reg(A_WRITE_COUNT, model.write_count, '1, {what, ": WRITE_COUNT"});
    expect_reg(A_T2, model.t2, '1, {what, ": T2"});
    expect_reg(A_DRAIN_T, model.drain_t, '1, {what, ": DRAIN_T"});
    expect_fills(what);
  endtask

  // one vector of site 0, so a START and a STOP marker
  task automatic marker_run();
    start_sites(4'b0001);
    wait_idle(4'b0001);
    wait_quiet();
  endtask

  // A log clear at cycle a leaves the log cause at 1 until W is zero. A
  // START or a bit 5 clear that follows it by the same gap reaches the
  // controller in the same cycle: the START is refused exactly when the halt
  // is 1 there, and the history must be kept exactly then. The sweep must
  // meet both outcomes.
  task automatic clear_meets_fall();
    bit [63:0] words [$];
    bit [63:0] status;
    bit        refused [4];
    bit        kept    [4];
    bit [1:0]  outcomes;
    words = '{instruction(.flow(FLOW_END), .cle(1))};
    load_all(4'b0001, words);
    device_mode[0] = DEVICE_GOOD;
    clear(1, 4'hF, 1);
    set_t2(1);
    marker_run();
    outcomes = 0;
    for (int gap = 0; gap < 4; gap++) begin
      string what;
      what = $sformatf("log clear and a START %0d cycles behind it", gap);
      expect_history(1, 0, 1, 0, "two markers above T2 = 1");
      model.clear_log(pat_edge + rx_queue.size() + 2 + CAUSE_SETTLE);
      rx_queue.command(8'h06, 8'h10);
      queue_gap(gap);
      arm(4'b0001);
      queue_start(4'b0001);
      wait_sent();
      wait_pat(60);
      refused[gap] = site_state[0] == SITE_ARMED;
      if (refused[gap]) site_state[0] = SITE_IDLE;
      wait_idle(4'b0001);
      wait_quiet();
      read_reg(A_STATUS, status);
      if (status[3] != refused[gap])
        fail($sformatf("%s: START_REFUSED %0d, the site %s", what, status[3], refused[gap] ? "stayed" : "ran"));
      if (refused[gap]) marker_run();

      what = $sformatf("log clear and a bit 5 clear %0d cycles behind it", gap);
      expect_history(1, 0, 1, 0, "two markers above T2 = 1");
      model.clear_log(pat_edge + rx_queue.size() + 2 + CAUSE_SETTLE);
      rx_queue.command(8'h06, 8'h10);
      queue_gap(gap);
      model.clear_history(pat_edge + rx_queue.size() + 4 + CAUSE_SETTLE, 0);
      rx_queue.command(8'h06, 8'h20);
      wait_sent();
      wait_pat(FILL_SETTLED + 8);
      read_reg(A_STATUS, status);
      kept[gap] = status[16];
      if (status[6] || status[0]) fail($sformatf("%s: HALT_LOG %0d, halt %0d", what, status[6], status[0]));
      if (kept[gap] != refused[gap])
        fail($sformatf("%s: HALTED_LOG %0d, but a START in the same place was %s", what, kept[gap],
                       refused[gap] ? "refused" : "taken"));
      if (debug) $display("%0t %s: START %s, history %s", $time, what, refused[gap] ? "refused" : "taken",
                          kept[gap] ? "kept" : "cleared");
      outcomes[refused[gap]] = 1;
      marker_run();
    end
    if (outcomes != 2'b11) fail($sformatf("clear behind a log clear: outcomes %02b, the sweep missed the fall", outcomes));
  endtask

  // A READ that follows site 0's START by gap host cycles, with T2 = 0 so
  // that the START marker raises the log cause; returns the STATUS read.
  // The history is cleared once the log clear has taken the cause away.
  task automatic start_and_read(int gap, output bit [63:0] status);
    clear(1, 4'hF);
    wait_pat(8);
    clear(0, 4'h0, 1);
    arm(4'b0001);
    queue_start(4'b0001);
    queue_gap(gap);
    read_reg(A_STATUS, status);
    wait_idle(4'b0001);
    wait_quiet();
    if (debug) $display("%0t READ %0d cycles behind the START: HALT_LOG %0d HALTED_LOG %0d", $time, gap,
                        status[6], status[16]);
  endtask

  // The history is set at the edge after the cause's first cycle, so the
  // first gap whose READ shows the cause shows no history, and the next
  // gap both. The gap is found by bisection; the cause stays once set.
  task automatic first_cause_cycle();
    bit [63:0] words [$];
    bit [63:0] status;
    int        low;
    int        high;
    cause_program(words, 3);
    load_all(4'b0001, words);
    device_mode[0] = DEVICE_ABSENT;
    set_t2(0);
    low  = 0;
    high = 48;
    start_and_read(low, status);
    if (status[6]) fail("READ right behind a START already shows HALT_LOG");
    start_and_read(high, status);
    if (!status[6] || !status[16]) fail($sformatf("READ %0d cycles behind a START: HALT_LOG %0d HALTED_LOG %0d",
                                                  high, status[6], status[16]));
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      start_and_read(middle, status);
      if (status[6]) high = middle;
      else           low  = middle;
    end
    start_and_read(high, status);
    if (!status[6] || status[16])
      fail($sformatf("first READ with HALT_LOG, %0d cycles behind the START: HALT_LOG %0d HALTED_LOG %0d",
                     high, status[6], status[16]));
    start_and_read(high + 1, status);
    if (!status[6] || !status[16])
      fail($sformatf("READ one cycle after the first with HALT_LOG: HALT_LOG %0d HALTED_LOG %0d",
                     status[6], status[16]));
    note($sformatf("HALT_LOG first read %0d cycles behind the START", high));
    set_t2(t2_max);
    clear(1, 4'hF, 1);
  endtask

  task automatic run_halt_history();
    bit [63:0] words [$];
    int        w;

    // every flag, cause and history at 0 to begin with
    write_reg(A_HOST_CONTROL, 32'h0);
    drain_paused = 0;
    set_t2(t2_max);
    set_drain_t(drain_t_max);
    clear(1, 4'hF, 1);
    expect_history(0, 0, 0, 0, "start");

    // Log halt: every site halts at T2. Once the cause is gone, neither a
    // log clear, a flag clear, threshold writes with bit 5 set nor a
    // CMD_CLEAR without bit 5 clears the history.
    set_t2(40);
    cause_traffic(4'hF, 8, 8);
    for (int s = 0; s < SITES; s++) if (!stop_was_halt[s]) fail($sformatf("site %0d did not halt at T2", s));
    expect_history(1, 0, 1, 0, "log halt");
    clear(1, 4'hF);
    expect_history(0, 0, 1, 0, "log cleared, history kept");
    clear(0, 4'hF);
    set_t2(12'h7E0);
    set_drain_t(11'h3E0);
    expect_history(0, 0, 1, 0, "flag clear, T2 and DRAIN_T writes with bit 5 set");
    write_reg(A_CMD_CLEAR, 32'hFFFF_FFC0);
    expect_history(0, 0, 1, 0, "CMD_CLEAR with every bit but 5 to 0");
    expect_plain_reads("log history set");

    // bits 4 and 5 while site 0 runs: the log clear is refused, bit 5 acts
    cause_program(words, 40);
    load_all(4'b0001, words);
    device_mode[0] = DEVICE_ABSENT;
    start_sites(4'b0001);
    wait_running(4'b0001);
    wait_pat(20);
    model.clear_history(pat_edge + rx_queue.size() + 2 + CAUSE_SETTLE, 0);
    rx_queue.command(8'h06, 8'h30);
    wait_sent();
    wait_idle(4'b0001);
    wait_quiet();
    expect_reg(A_STATUS, 64'h20, 64'h20, "CLEAR_REFUSED of bits 4 and 5 while site 0 runs");
    expect_history(0, 0, 0, 0, "bits 4 and 5 while site 0 runs");

    // Drain halt that ends by itself: the link brings both FIFOs back
    // under DRAIN_T once the sites stop, and the halt falls two cycles
    // later; every site stopped with a HALT marker, and STATUS shows why.
    set_t2(t2_max);
    set_drain_t(3);
    cause_traffic(4'hF, 30, 30);
    check_drain_done();
    for (int s = 0; s < SITES; s++) if (!stop_was_halt[s]) fail($sformatf("site %0d did not halt at DRAIN_T", s));
    expect_history(0, 0, 0, 1, "drain halt ended by itself");
    expect_plain_reads("drain history set");
    clear(0, 4'h0, 1);
    expect_history(0, 0, 0, 0, "bit 5 after the drain halt's fall");
    set_drain_t(drain_t_max);
    model.drain_halt_edge = -1;
    model.drain_halt_late = -1;

    // Both causes, drain held back. A bit 5 clear keeps each history whose
    // cause is 1 and clears the other.
    write_reg(A_HOST_CONTROL, 32'h4);
    drain_paused = 1;
    clear(1, 4'hF);
    cause_traffic(4'hF, 8, 3);
    w = model.write_count;
    set_t2(w - 1);
    set_drain_t(model.drain_fill(0) - 2);
    expect_history(1, 1, 1, 1, "both causes");
    clear(0, 4'h0, 1);
    expect_history(1, 1, 1, 1, "bit 5 during a halt of both causes");
    set_t2(t2_max);
    expect_history(0, 1, 1, 1, "log cause gone");
    write_reg(A_CMD_CLEAR, 32'h20);
    expect_history(0, 1, 0, 1, "bit 5 by a WRITE with the drain cause alone");
    set_t2(w - 1);
    set_drain_t(drain_t_max);
    expect_history(1, 0, 1, 1, "drain cause gone");
    clear(0, 4'h0, 1);
    expect_history(1, 0, 1, 0, "bit 5 with the log cause alone");

    // Bits 4 and 5 in one write: the log cause is still 1 in its cycle, so
    // the history stays until a bit 5 clear once bit 0 has fallen.
    clear(1, 4'hF, 1);
    expect_history(0, 0, 1, 0, "bits 4 and 5 in one write");
    expect_reg(A_WRITE_COUNT, 0, '1, "WRITE_COUNT after bits 4 and 5");
    clear(0, 4'h0, 1);
    expect_history(0, 0, 0, 0, "bit 5 after the log clear");
    write_reg(A_HOST_CONTROL, 32'h0);
    drain_paused = 0;
    check_drain_done();
    model.drain_halt_edge = -1;
    model.drain_halt_late = -1;

    // the cause's last and first cycles
    clear_meets_fall();
    first_cause_cycle();

    // pattern-domain reset during a halt of both causes with both histories
    // set, and a READ in the first cycle that the reset allows
    write_reg(A_HOST_CONTROL, 32'h4);
    drain_paused = 1;
    clear(1, 4'hF);
    cause_traffic(4'hF, 2, 2);
    w = model.write_count;
    set_t2(w - 1);
    set_drain_t(model.drain_fill(1) - 2);
    expect_history(1, 1, 1, 1, "both causes before the reset");
    cause_reset(5);
    expect_history(0, 0, 0, 0, "after the reset");
  endtask

  // ==========================================================================
  // 14. test_mode: HOST_CONTROL bit 0 in scan capture, scan_en windows
  // ==========================================================================
  task automatic run_test_mode();
    bit [63:0] words [$];
    int        ret_lead;
    int        driven_cycle [SITES];

    // into scan capture, every clock on pat_clk
    @(posedge pat_clk);
    #(period_ns / 4.0);
    ret_lead    = ret_edge - pat_edge;
    clocks_held = 1;
    #(period_ns);
    test_mode    = 1;
    scan_en      = 0;
    pat_clk_only = 1;
    #(period_ns);
    clocks_held = 0;
    pulse_rst_n(120.0);
    settle_after_reset();
    expect_reg(A_ID, 64'h5450_4531, '1, "ID in test_mode");
    check_host_status(0, "after rst_n in test_mode");

    calibrate(4'hF);
    set_t1(1, 77);
    set_t2(1234);
    wait_sent();
    expect_reg(site_reg(1, R_T1), 77, 64'hFFF, "SITE_T1 in test_mode");
    expect_reg(A_T2, 1234, 64'hFFF, "T2 in test_mode");

    // HOST_CONTROL bit 0, which test_mode masks
    queue_write(A_HOST_CONTROL, 32'h1);
    queue_gap(29);
    queue_read(A_ID);
    read_outstanding = 1;
    wait_sent();
    wait_host(199);
    if (responses.size() != 1)
      fail($sformatf("test_mode, HOST_CONTROL 1: %0d READ_DATA frames for a READ of ID", responses.size()));
    else begin
      bit [79:0] r;
      r = responses.pop_front();
      if (r[79:64] != A_ID || r[31:0] != 32'h5450_4531)
        fail($sformatf("test_mode, HOST_CONTROL 1: READ of ID answered %020h", r));
    end
    responses.delete();
    read_outstanding = 0;
    check_host_status(0, "in test_mode with HOST_CONTROL 1");

    write_reg(A_HOST_CONTROL, 32'h0);
    expect_reg(site_reg(1, R_T1), 77, 64'hFFF, "SITE_T1 after HOST_CONTROL 1 in test_mode");
    expect_reg(A_T2, 1234, 64'hFFF, "T2 after HOST_CONTROL 1 in test_mode");

    // Pattern memories keep their words through LOADs while scan_en is 1.
    // On a scan netlist the flip-flops shift chain data in that window, so
    // rst_n follows it and every check waits until after the reset.
    for (int s = 0; s < SITES; s++) load_word(s, 400, 64'h0123_4567_89AB_CDEF ^ 64'(s));
    wait_sent();
    for (int s = 0; s < SITES; s++)
      expect_reg(16'h2000 + 16'(512 * s) + 16'd400, image[s][400], '1, "pattern word before scan_en 1");
    for (int s = 0; s < SITES; s++) site_state[s] = SITE_BROKEN;
    scan_en = 1;
    for (int s = 0; s < SITES; s++) queue_load(s, 400, ~image[s][400]);
    wait_sent();
    wait_host(60);
    scan_en = 0;
    pulse_rst_n(120.0);
    settle_after_reset();
    for (int s = 0; s < SITES; s++)
      expect_reg(16'h2000 + 16'(512 * s) + 16'd400, image[s][400], '1, "pattern word after LOADs with scan_en 1");
    check_host_status(0, "after LOADs with scan_en 1");

    // DQ released while scan_en is 1, also under a site that drives
    words = '{
      instruction(.drive(1), .source(0), .operand(16'h0000), .repeats(255)),
      instruction(.drive(1), .source(0), .operand(16'h0000), .repeats(255)),
      instruction(.flow(FLOW_END), .cle(1))
    };
    load_all(4'hF, words);
    start_sites(4'hF);
    wait_running(4'hF);
    wait_pat(20);
    model_on    = 0;
    drain_check = 0;
    for (int s = 0; s < SITES; s++) site_state[s] = SITE_BROKEN;
    @(posedge pat_clk);
    #(1.0);
    scan_en = 1;
    for (int s = 0; s < SITES; s++) driven_cycle[s] = -1;
    for (int k = 0; k < 100; k++) begin
      @(negedge pat_clk);
      for (int s = 0; s < SITES; s++)
        if (dq_of(s) !== 8'hFF && driven_cycle[s] < 0) begin
          driven_cycle[s] = k;
          fail($sformatf("site %0d DQ %02h with scan_en 1, %0d cycles in", s, dq_of(s), k));
        end
    end
    scan_en = 0;
    pulse_rst_n(120.0);
    settle_after_reset();
    check_clean_after_reset("rst_n after scan_en in test_mode");

    // back to normal operation on the three clocks
    clocks_held = 1;
    #(period_ns);
    pat_clk_only = 0;
    pulse_rst_n(8 * period_ns, 1);
    #(period_ns);
    clocks_held = 0;
    wait_pat(10);
    #(period_ns / 4.0);
    ret_edge = pat_edge + ret_lead;
    settle_after_reset();
    expect_reg(A_ID, 64'h5450_4531, '1, "ID after test_mode");
  endtask

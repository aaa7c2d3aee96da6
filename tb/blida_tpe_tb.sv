// ============================================================================
// blida_tpe_tb.sv    Blida-TPE self-checking chip-level testbench
// ============================================================================

`timescale 1ns/1ps

module blida_tpe_tb;
  import tpe_model_pkg::*;
  import tpe_tb_pkg::*;

  // ==========================================================================
  // Pads
  // ==========================================================================
  logic       pat_clk;
  wire        ret_clk_pin;
  wire        host_clk_pin;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [7:0] host_rxd;
  logic       host_rx_valid;
  wire        drv_clk;
  wire        host_tx_clk;
  wire  [7:0] host_txd;
  wire        host_tx_valid;
  wire        site0_cle;
  wire        site0_ale;
  wire        site1_cle;
  wire        site1_ale;
  wire        site2_cle;
  wire        site2_ale;
  wire        site3_cle;
  wire        site3_ale;
  wire  [7:0] site0_dq;
  wire  [7:0] site1_dq;
  wire  [7:0] site2_dq;
  wire  [7:0] site3_dq;

  blida_tpe dut (
    .pat_clk       (pat_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .ret_clk       (ret_clk_pin),
    .drv_clk       (drv_clk),
    .site0_cle     (site0_cle),
    .site0_ale     (site0_ale),
    .site0_dq      (site0_dq),
    .site1_cle     (site1_cle),
    .site1_ale     (site1_ale),
    .site1_dq      (site1_dq),
    .site2_cle     (site2_cle),
    .site2_ale     (site2_ale),
    .site2_dq      (site2_dq),
    .site3_cle     (site3_cle),
    .site3_ale     (site3_ale),
    .site3_dq      (site3_dq),
    .host_clk      (host_clk_pin),
    .host_rxd      (host_rxd),
    .host_rx_valid (host_rx_valid),
    .host_tx_clk   (host_tx_clk),
    .host_txd      (host_txd),
    .host_tx_valid (host_tx_valid)
  );

  // --------------------------------------------------------- device drivers
  // A released bus reads 0xFF through the pull-ups, so a pad that drives
  // while it should be released shows up as a data mismatch.
  logic       device_enable [SITES];
  logic [7:0] device_byte   [SITES];
  logic       device_settling;

  assign site0_dq = device_enable[0] ? device_byte[0] ^ {8{device_settling}} : 8'bz;
  assign site1_dq = device_enable[1] ? device_byte[1] ^ {8{device_settling}} : 8'bz;
  assign site2_dq = device_enable[2] ? device_byte[2] ^ {8{device_settling}} : 8'bz;
  assign site3_dq = device_enable[3] ? device_byte[3] ^ {8{device_settling}} : 8'bz;

  for (genvar b = 0; b < 8; b++) begin : g_pullup
    pullup up0 (site0_dq[b]);
    pullup up1 (site1_dq[b]);
    pullup up2 (site2_dq[b]);
    pullup up3 (site3_dq[b]);
  end

  function automatic logic cle_of(int s);
    case (s)
      0: return site0_cle;
      1: return site1_cle;
      2: return site2_cle;
      default: return site3_cle;
    endcase
  endfunction

  function automatic logic ale_of(int s);
    case (s)
      0: return site0_ale;
      1: return site1_ale;
      2: return site2_ale;
      default: return site3_ale;
    endcase
  endfunction

  function automatic logic [7:0] dq_of(int s);
    case (s)
      0: return site0_dq;
      1: return site1_dq;
      2: return site2_dq;
      default: return site3_dq;
    endcase
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================
  string  test_name;
  bit     debug;
  real    period_ns;
  int     errors;
  int     warnings;
  tpe_chip_model model;
  tpe_engine     engine [SITES];

  task automatic fail(string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors > 30) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endtask

  task automatic note(string message);
    $display("%0t NOTE %s", $time, message);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // ret_clk keeps the edge count of pat_clk and moves its phase slowly
  // between ret_phase_low and ret_phase_high, as a return path whose delay
  // drifts with temperature.
  real ret_phase      = 25.0;
  real ret_drift      = 0.0;
  real ret_phase_low  = 25.0;
  real ret_phase_high = 25.0;
  real host_phase     = 3.3;

  // clocks_held stops all three clocks at their low level, pat_held stops
  // pat_clk and the ret_clk derived from it
  bit  clocks_held    = 0;
  bit  pat_held       = 0;

  // In test_mode the chip runs its ret_clk and host_clk branches on
  // pat_clk. With pat_clk_only set, the device and the host link follow
  // pat_clk and the two unused pins are held low, so a branch left on its
  // own pin gets no clock. Change it only while the clocks are held.
  bit   pat_clk_only  = 0;
  logic ret_oscillator;
  logic host_oscillator;
  wire  ret_clk       = pat_clk_only ? pat_clk : ret_oscillator;
  wire  host_clk      = pat_clk_only ? pat_clk : host_oscillator;

  assign ret_clk_pin  = pat_clk_only ? 1'b0 : ret_oscillator;
  assign host_clk_pin = pat_clk_only ? 1'b0 : host_oscillator;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    pat_clk = 0;
    forever begin
      #(period_ns / 2.0);
      if (!(clocks_held || pat_held) || pat_clk) pat_clk = ~pat_clk;
    end
  end

  initial begin
    host_oscillator = 0;
    #(0.001);
    #(host_phase);
    forever begin
      #(period_ns / 2.0);
      if (!clocks_held || host_oscillator) host_oscillator = ~host_oscillator;
    end
  end

  initial begin
    real start_time;
    longint j;
    ret_oscillator = 0;
    #(0.002);
    start_time = period_ns / 2.0;
    j = 0;
    forever begin
      real edge_time;
      edge_time = start_time + j * period_ns + ret_phase;
      if (edge_time > $realtime) #(edge_time - $realtime);
      if (!(clocks_held || pat_held)) ret_oscillator = 1;
      #(period_ns / 2.0);
      ret_oscillator = 0;
      j++;
      // turn at a bound, never jump: a new range is reached by drifting
      ret_phase = ret_phase + ret_drift;
      if (ret_phase > ret_phase_high && ret_drift > 0.0) ret_drift = -ret_drift;
      if (ret_phase < ret_phase_low && ret_drift < 0.0) ret_drift = -ret_drift;
    end
  end

  int pat_edge;
  int ret_edge;
  int host_edge;
  int rst_rise_edge;
  initial begin
    pat_edge  = -1;
    ret_edge  = -1;
    host_edge = -1;
  end
  always @(posedge pat_clk) pat_edge++;
  always @(posedge host_clk) host_edge++;

  // ==========================================================================
  // Device pin electronics
  // ==========================================================================
  // The device answers the vector issued at pat_clk edge k on ret_clk edge
  // k + device_delay, as the pin electronics derive ret_clk from drv_clk.
  // Its bytes may change from 0 to 5 ns after each rising ret_clk edge, so
  // it drives the inverted byte until exactly 5 ns, where a capture on the
  // falling edge would take it.
  typedef enum int {DEVICE_GOOD, DEVICE_INVERT, DEVICE_BITS, DEVICE_RANDOM,
                    DEVICE_PAGE_END, DEVICE_ABSENT} device_mode_t;
  device_mode_t device_mode   [SITES];
  int           device_param  [SITES];
  int           device_delay;
  int           device_page_fail [SITES];
  bit [8:0]     return_table  [SITES][1024];
  int           device_strobe [SITES];
  bit [15:0]    strobe_expected [SITES][$];

  always @(posedge ret_clk) begin
    int index;
    ret_edge++;
    #(1.0);
    index = ret_edge - device_delay;
    device_settling <= 1'b1;
    for (int s = 0; s < SITES; s++) begin
      device_enable[s] = 0;
      device_byte[s]   = 0;
      if (index >= 0 && return_table[s][index % 1024][8]) begin
        device_enable[s] = 1;
        device_byte[s]   = return_table[s][index % 1024][7:0];
      end
    end
    #(4.0);
    device_settling <= 1'b0;
  end

  function automatic bit [7:0] device_error(int s, vector_t v, int n);
    if (device_page_fail[s] > 0 && n % device_page_fail[s] == device_page_fail[s] - 1) return 8'hF0;
    case (device_mode[s])
      DEVICE_INVERT: return 8'hFF;
      DEVICE_BITS:   return ((n >> s) & 1) != 0 ? 8'h81 : 8'h00;
      DEVICE_RANDOM: begin
        if (($urandom % 100) < device_param[s]) begin
          bit [7:0] e;
          e = 8'($urandom);
          if (e == 0) e = 8'h10;
          return e;
        end
        return 0;
      end
      DEVICE_PAGE_END: return (n % device_param[s]) == device_param[s] - 1 ? 8'h3C : 8'h00;
      default: return 0;
    endcase
  endfunction

  // ==========================================================================
  // Drive pin monitor and scoreboard clock
  // ==========================================================================
  typedef enum int {SITE_IDLE, SITE_ARMED, SITE_RUNNING, SITE_ENDED, SITE_BROKEN} site_state_t;
  site_state_t site_state     [SITES];
  bit [8:0]    start_pc       [SITES];
  bit [63:0]   image          [SITES][512];
  int          armed_edge     [SITES];
  bit          stop_requested [SITES];
  bit          halt_expected  [SITES];
  bit          first_vector   [SITES];
  int          last_vector_edge [SITES];
  int          first_vector_edge [SITES];
  int          vectors_issued [SITES];
  int          window_vectors [SITES];
  int          window_first_edge;
  int          window_last_edge;
  bit          model_on;
  bit          check_halt_edge;
  bit          drain_paused;
  bit          expect_reset;
  int          halt_edge_seen;
  int          contention;
  int          stop_count     [SITES];
  bit          stop_was_halt  [SITES];

  function automatic bit visible(vector_t v);
    return v.cle || v.ale || (v.drive && v.data != 8'hFF);
  endfunction

  function automatic logic [7:0] released_view(int s);
    return device_enable[s] ? device_byte[s] ^ {8{device_settling}} : 8'hFF;
  endfunction

  function automatic bit pins_idle(int s);
    return cle_of(s) == 0 && ale_of(s) == 0 && dq_of(s) == released_view(s);
  endfunction

  function automatic bit pins_match(int s, vector_t v);
    if (cle_of(s) != v.cle || ale_of(s) != v.ale) return 0;
    if (v.drive) begin
      if (device_enable[s]) begin
        contention++;
        return 1;
      end
      return dq_of(s) == v.data;
    end
    return dq_of(s) == released_view(s);
  endfunction

  function automatic string pins_text(int s);
    return $sformatf("cle %0d ale %0d dq %02h", cle_of(s), ale_of(s), dq_of(s));
  endfunction

  function automatic string vector_text(vector_t v);
    return $sformatf("cle %0d ale %0d drive %0d data %02h strobe %0d mark %0d",
                     v.cle, v.ale, v.drive, v.data, v.strobe, v.mark);
  endfunction

  task automatic consume(int s, int k, vector_t v);
    bit [7:0] received;
    bit [1:0] token;
    received = v.data;
    if (v.strobe) strobe_expected[s].push_back({v.mask, v.data});
    if (v.strobe && device_mode[s] == DEVICE_ABSENT) begin
      received = 8'hFF;
      device_strobe[s]++;
    end else if (v.strobe) begin
      received = v.data ^ device_error(s, v, device_strobe[s]);
      device_strobe[s]++;
      return_table[s][k % 1024] = {1'b1, received};
    end
    token = first_vector[s] ? TOKEN_START : TOKEN_NONE;
    first_vector[s] = 0;
    if (model_on) model.issue(s, k, v, received, token);
    last_vector_edge[s] = k;
    vectors_issued[s]++;
    if (k >= window_first_edge && k < window_last_edge) window_vectors[s]++;
  endtask

  task automatic site_stopped(int s, int k);
    bit [1:0] token;
    if (expect_reset) begin
      site_state[s] = SITE_IDLE;
      return;
    end
    token = TOKEN_STOP;
    if (halt_expected[s] || (model_on && (model.halt_edge >= 0 || model.drain_halt_edge >= 0)))
      token = TOKEN_HALT;
    else if (!stop_requested[s])
      fail($sformatf("site %0d stopped at edge %0d with no stop or halt", s, k));
    if (token == TOKEN_HALT && model_on && model.halt_edge >= 0 && check_halt_edge) begin
      if (last_vector_edge[s] != model.halt_edge + 3)
        fail($sformatf("site %0d last vector at edge %0d, expected halt edge %0d + 3",
                       s, last_vector_edge[s], model.halt_edge));
      halt_edge_seen = model.halt_edge;
    end
    if (token == TOKEN_HALT && model_on && model.halt_edge < 0 && model.drain_halt_edge >= 0 && drain_paused)
      if (last_vector_edge[s] < model.drain_halt_edge + 3 ||
          (model.drain_halt_late >= 0 && last_vector_edge[s] > model.drain_halt_late + 3))
        fail($sformatf("site %0d last vector at edge %0d, drain fill passes DRAIN_T at edge %0d (%0d with a held head)",
                       s, last_vector_edge[s], model.drain_halt_edge, model.drain_halt_late));
    if (model_on) model.end_token(s, k, token, 0);
    stop_was_halt[s] = token == TOKEN_HALT;
    stop_count[s]++;
    site_state[s] = SITE_IDLE;
  endtask

  always @(negedge pat_clk) begin
    int k;
    k = pat_edge;
    if (k >= 0) begin
      for (int s = 0; s < SITES; s++) begin
        vector_t v;
        return_table[s][k % 1024] = 0;
        case (site_state[s])
          SITE_IDLE, SITE_BROKEN: begin
            if (site_state[s] == SITE_IDLE && rst_n && !pins_idle(s))
              fail($sformatf("site %0d drive pins not idle while stopped: %s", s, pins_text(s)));
          end
          SITE_ENDED: begin
            if (model_on) model.end_token(s, k, TOKEN_STOP, 1);
            stop_was_halt[s] = 0;
            stop_count[s]++;
            site_state[s] = SITE_IDLE;
            if (!pins_idle(s))
              fail($sformatf("site %0d drive pins not idle after END: %s", s, pins_text(s)));
          end
          SITE_ARMED: begin
            if (!pins_idle(s)) begin
              engine[s].start(start_pc[s]);
              engine[s].memory = image[s];
              first_vector[s]  = 1;
              device_strobe[s] = 0;
              strobe_expected[s].delete();
              first_vector_edge[s] = k;
              v = engine[s].peek();
              if (!pins_match(s, v)) begin
                fail($sformatf("site %0d first vector at edge %0d: seen %s, expected %s",
                               s, k, pins_text(s), vector_text(v)));
                site_state[s] = SITE_BROKEN;
              end else begin
                v = engine[s].step();
                consume(s, k, v);
                site_state[s] = v.last ? SITE_ENDED : SITE_RUNNING;
              end
            end else if (k - armed_edge[s] > 400) begin
              fail($sformatf("site %0d did not start", s));
              site_state[s] = SITE_IDLE;
            end
          end
          SITE_RUNNING: begin
            v = engine[s].peek();
            if (pins_match(s, v) && !(pins_idle(s) && visible(v))) begin
              v = engine[s].step();
              consume(s, k, v);
              if (v.last) site_state[s] = SITE_ENDED;
              if (model_on && model.halt_edge >= 0 && k > model.halt_edge + 5 && check_halt_edge)
                if (k == model.halt_edge + 6)
                  fail($sformatf("site %0d still issuing at edge %0d, halt edge %0d", s, k, model.halt_edge));
            end else if (pins_idle(s)) begin
              site_stopped(s, k);
            end else begin
              fail($sformatf("site %0d edge %0d: seen %s, expected %s", s, k, pins_text(s), vector_text(v)));
              site_state[s] = SITE_BROKEN;
            end
          end
          default: ;
        endcase
      end
      if (model_on) model.tick(k);
    end
  end

  // ==========================================================================
  // Host link
  // ==========================================================================
  tpe_packet_queue rx_queue;
  int        rx_last_edge;
  bit        read_outstanding;
  bit        read_answered;
  bit [79:0] responses [$];
  bit [7:0]  frame [$];
  int        frame_length;
  int        drain_seen [2];
  bit        drain_check;
  int        frames_seen;
  bit        frame_expected_open;
  int        chain_gap;
  bit        chain_armed;
  int        chain_reads;

  initial begin
    host_rxd      = 0;
    host_rx_valid = 0;
  end

  always @(posedge host_clk) begin
    #(2.0);
    if (rx_queue.size() != 0) begin
      bit [8:0] b;
      b = rx_queue.pop();
      host_rxd      = b[7:0];
      host_rx_valid = b[8];
      if (debug && b[8]) $display("%0t host edge %0d rx byte %02h", $time, host_edge, b[7:0]);
      if (rx_queue.size() == 0) rx_last_edge = host_edge + 1;
    end else begin
      host_rx_valid = 0;
      host_rxd      = 0;
    end
  end

  task automatic queue_gap(int cycles);
    rx_queue.gap(cycles);
  endtask

  // queue from here so that the next byte is sampled at host edge h
  task automatic wait_host_edge_before(int h);
    while (host_edge < h - 1) @(posedge host_clk);
    #(1.0);
  endtask

  task automatic wait_sent();
    while (rx_queue.size() != 0) @(posedge host_clk);
    @(posedge host_clk);
    #(3.0);
  endtask

  // a reset of any length cuts the frame in flight
  always @(negedge rst_n) frame.delete();

  // outbound frames, read mid-cycle on the forwarded clock; in scan shift
  // host_txd and host_tx_valid carry chain data
  always @(negedge host_tx_clk) begin
    if (!rst_n || scan_en) begin
      frame.delete();
    end else if (host_tx_valid) begin
      frame.push_back(host_txd);
      // first byte at edge h: the next READ's bytes land at h + chain_gap + 2 on
      if (frame.size() == 1 && host_txd == 8'h82 && chain_armed) begin
        if (debug) $display("%0t host edge %0d chained read after a frame start", $time, host_edge);
        chain_armed = 0;
        rx_queue.gap(chain_gap);
        rx_queue.read(A_T2);
        chain_reads++;
      end
      if (frame.size() == 1) begin
        case (host_txd)
          8'h82: frame_length = 11;
          8'hD0, 8'hD1: frame_length = 5;
          default: begin
            fail($sformatf("unknown outbound frame code %02h", host_txd));
            frame.delete();
          end
        endcase
      end
      if (frame.size() != 0 && frame.size() == frame_length) begin
        frames_seen++;
        if (frame[0] == 8'h82) begin
          bit [79:0] r;
          for (int i = 1; i < 11; i++) r = {r[71:0], frame[i]};
          if (!read_outstanding && chain_reads == 0)
            fail($sformatf("READ_DATA frame %020h with no read outstanding", r));
          if (!read_outstanding && chain_reads != 0) chain_reads--;
          if (r[79:64] == A_STATUS && r[0] != (r[6] | r[7]))
            fail($sformatf("STATUS %04h: halt %0d with HALT_LOG %0d and HALT_DRAIN %0d",
                           r[15:0], r[0], r[6], r[7]));
          if (r[79:64] == A_STATUS && (r[23:20] != REVISION || r[63:24] != 0 || r[19:18] != 0))
            fail($sformatf("STATUS %016h: REVISION %0d, expected %0d, with bits 19:18 and 63:24 at 0",
                           r[63:0], r[23:20], REVISION));
          responses.push_back(r);
          if (debug) $display("%0t host edge %0d READ_DATA %020h", $time, host_edge, r);
          read_outstanding = 0;
        end else begin
          int        f;
          bit [31:0] entry;
          f     = frame[0] == 8'hD0 ? 0 : 1;
          entry = {frame[1], frame[2], frame[3], frame[4]};
          if (drain_check) begin
            if (drain_seen[f] >= model.drain_stream[f].size())
              fail($sformatf("drain %0d entry %08h beyond the %0d expected", f, entry,
                             model.drain_stream[f].size()));
            else if (model.drain_stream[f][drain_seen[f]] != entry)
              fail($sformatf("drain %0d entry %0d is %08h, expected %08h", f, drain_seen[f], entry,
                             model.drain_stream[f][drain_seen[f]]));
            if (debug) $display("%0t host drain %0d entry %0d %08h", $time, f, drain_seen[f], entry);
            model.drain_pop(f);
          end
          drain_seen[f]++;
        end
        frame.delete();
      end
    end else if (frame.size() != 0) begin
      fail($sformatf("gap inside an outbound frame after %0d bytes", frame.size()));
      frame.delete();
    end
  end

  // ---------------------------------------------------------------- packets
  task automatic queue_write(bit [15:0] address, bit [31:0] data);
    rx_queue.write(address, data);
    case (address)
      A_T2:           model.limit_write(0, int'(data > 32'hFFFF ? 32'hFFFF : data),
                                        pat_edge + rx_queue.size() + CAUSE_SETTLE);
      A_DRAIN_T:      model.limit_write(1, int'(data > 32'hFFFF ? 32'hFFFF : data),
                                        pat_edge + rx_queue.size() + CAUSE_SETTLE);
      A_HOST_CONTROL: model.pause_write(data[2], pat_edge + rx_queue.size() + CAUSE_SETTLE);
      A_CMD_CLEAR:    if (data[5]) model.clear_history(pat_edge + rx_queue.size() + 2 + CAUSE_SETTLE, 0);
      default: ;
    endcase
  endtask

  task automatic queue_read(bit [15:0] address);
    rx_queue.read(address);
  endtask

  task automatic queue_load(int s, int word, bit [63:0] data);
    rx_queue.load(s, word, data);
  endtask

  task automatic write_reg(bit [15:0] address, bit [31:0] data);
    queue_write(address, data);
    wait_sent();
  endtask

  // A read returns its data, or fails after a timeout when must_answer is set
  task automatic read_reg_body(input bit [15:0] address, output bit [63:0] data,
                          input bit must_answer = 1);
    int waited;
    int first_edge;
    data = 0;
    read_answered = 0;
    if (read_outstanding) fail("read issued while another is outstanding");
    first_edge = pat_edge;
    queue_read(address);
    wait_sent();
    read_outstanding = 1;
    waited = 0;
    while (responses.size() == 0 && waited < 3000) begin
      @(posedge host_clk);
      waited++;
    end
    if (responses.size() == 0) begin
      if (must_answer) fail($sformatf("no answer to the read of %04h", address));
      read_outstanding = 0;
      return;
    end
    begin
      bit [79:0] r;
      r = responses.pop_front();
      if (r[79:64] != address)
        fail($sformatf("READ_DATA address %04h for a read of %04h", r[79:64], address));
      data = r[63:0];
      read_answered = 1;
    end
    if (address == A_STATUS) check_causes(data, first_edge, pat_edge - 1);
  endtask

  // STATUS bits 6 and 7, and 16 and 17, against the model over the edges
  // at which the read can have been taken; status_allowed and
  // history_allowed keep the values it allowed
  bit [3:0] status_allowed;
  bit [3:0] history_allowed;
  int       status_reads;
  int       status_exact;
  int       history_exact;

  function automatic string allowed_text(bit [1:0] allowed);
    return allowed == 2'b11 ? "either" : allowed == 2'b10 ? "1" : allowed == 2'b01 ? "0" : "none";
  endfunction

  task automatic check_causes(bit [63:0] status, int first, int last);
    status_allowed  = model.status_causes(first, last);
    history_allowed = model.status_history(first, last);
    status_reads++;
    if (status_allowed[1:0] != 2'b11 && status_allowed[3:2] != 2'b11) status_exact++;
    if (history_allowed[1:0] != 2'b11 && history_allowed[3:2] != 2'b11) history_exact++;
    if (debug) $display("%0t STATUS %04h between edges %0d and %0d, model HALT_LOG %s HALT_DRAIN %s",
                        $time, status[15:0], first, last, allowed_text(status_allowed[1:0]),
                        allowed_text(status_allowed[3:2]));
    if (!status_allowed[status[6]])
      fail($sformatf("STATUS HALT_LOG %0d between edges %0d and %0d, model %s with W %0d and T2 %0d",
                     status[6], first, last, allowed_text(status_allowed[1:0]), model.write_count,
                     model.t2_chip));
    if (!status_allowed[2 + status[7]])
      fail($sformatf("STATUS HALT_DRAIN %0d between edges %0d and %0d, model %s with fills %0d %0d and DRAIN_T %0d",
                     status[7], first, last, allowed_text(status_allowed[3:2]), model.drain_fill(0),
                     model.drain_fill(1), model.drain_t_chip));
    if (debug) $display("%0t STATUS %05h, model HALTED_LOG %s HALTED_DRAIN %s", $time, status[19:0],
                        allowed_text(history_allowed[1:0]), allowed_text(history_allowed[3:2]));
    if (!history_allowed[status[16]])
      fail($sformatf("STATUS HALTED_LOG %0d between edges %0d and %0d, model %s", status[16], first, last,
                     allowed_text(history_allowed[1:0])));
    if (!history_allowed[2 + status[17]])
      fail($sformatf("STATUS HALTED_DRAIN %0d between edges %0d and %0d, model %s", status[17], first, last,
                     allowed_text(history_allowed[3:2])));
  endtask

  task automatic expect_reg_body(bit [15:0] address, bit [63:0] want, bit [63:0] mask = '1,
                            string what = "");
    bit [63:0] got;
    read_reg_body(address, got);
    if ((got & mask) != (want & mask))
      fail($sformatf("register %04h %s reads %0h, expected %0h", address, what,
                     got & mask, want & mask));
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam bit [15:0] A_ID           = 16'h0000;
  localparam bit [15:0] A_STATUS       = 16'h0001;
  localparam bit [15:0] A_WRITE_COUNT  = 16'h0002;
  localparam bit [15:0] A_T2           = 16'h0003;
  localparam bit [15:0] A_DRAIN_T      = 16'h0004;
  localparam bit [15:0] A_DRAIN_FILL   = 16'h0005;
  localparam bit [15:0] A_CMD_CLEAR    = 16'h0012;
  localparam bit [15:0] A_HOST_CONTROL = 16'h4000;
  localparam bit [15:0] A_HOST_STATUS  = 16'h4001;

  function automatic bit [15:0] site_reg(int s, int offset);
    return 16'h0100 + 16'(16 * s) + 16'(offset);
  endfunction

  localparam int R_START_PC   = 0;
  localparam int R_ROUND_TRIP = 1;
  localparam int R_T1         = 2;
  localparam int R_RECORDS    = 3;
  localparam int R_STATUS     = 4;

  int t2_max;
  int drain_t_max;
  int round_trip [SITES];

  // pat_clk edges from a request's last byte until its effect shows in STATUS
  localparam int CAUSE_SETTLE = 24;

  // STATUS bits 23:20 of this release
  localparam bit [3:0] REVISION = 4'd2;

  // --------------------------------------------------------------- commands
  task automatic arm(bit [3:0] mask);
    for (int s = 0; s < SITES; s++)
      if (mask[s]) begin
        site_state[s]     = SITE_ARMED;
        armed_edge[s]     = pat_edge;
        stop_requested[s] = 0;
        halt_expected[s]  = 0;
      end
  endtask

  task automatic queue_start(bit [3:0] mask);
    rx_queue.command(8'h04, {4'b0, mask});
  endtask

  task automatic queue_stop(bit [3:0] mask);
    rx_queue.command(8'h05, {4'b0, mask});
  endtask

  task automatic start_sites(bit [3:0] mask);
    arm(mask);
    queue_start(mask);
    wait_sent();
  endtask

  task automatic stop_sites(bit [3:0] mask);
    for (int s = 0; s < SITES; s++) if (mask[s]) stop_requested[s] = 1;
    queue_stop(mask);
    wait_sent();
  endtask

  task automatic clear_body(bit log, bit [3:0] flags, bit history = 0);
    if (log) wait_quiet_body();
    if (history) model.clear_history(pat_edge + rx_queue.size() + 2 + CAUSE_SETTLE, log);
    if (log) model.clear_log(pat_edge + rx_queue.size() + 2 + CAUSE_SETTLE);
    rx_queue.command(8'h06, {2'b0, history, log, flags});
    for (int s = 0; s < SITES; s++) if (flags[s]) model.drain_dropped[s] = 0;
    wait_sent();
  endtask

  task automatic load_word(int s, int word, bit [63:0] data);
    image[s][word] = data;
    queue_load(s, word, data);
  endtask

  task automatic load_program(int s, int base, bit [63:0] words [$]);
    foreach (words[i]) load_word(s, base + i, words[i]);
    wait_sent();
  endtask

  task automatic set_start_pc(int s, int pc);
    start_pc[s] = pc;
    queue_write(site_reg(s, R_START_PC), pc);
  endtask

  task automatic set_round_trip(int s, int r);
    round_trip[s]       = r;
    model.round_trip[s] = r;
    queue_write(site_reg(s, R_ROUND_TRIP), r);
  endtask

  task automatic set_t1(int s, int value);
    model.site_t1[s] = value;
    queue_write(site_reg(s, R_T1), value);
  endtask

  task automatic set_t2(int value);
    model.t2 = value;
    queue_write(A_T2, value);
  endtask

  task automatic set_drain_t(int value);
    model.drain_t = value;
    queue_write(A_DRAIN_T, value);
  endtask

  // -------------------------------------------------------------- waiting
  task automatic wait_pat(int cycles);
    repeat (cycles) @(posedge pat_clk);
  endtask

  task automatic wait_host(int cycles);
    repeat (cycles) @(posedge host_clk);
  endtask

  task automatic wait_idle_body(bit [3:0] mask, int limit = 20000);
    int waited;
    waited = 0;
    forever begin
      bit any;
      any = 0;
      for (int s = 0; s < SITES; s++)
        if (mask[s] && (site_state[s] == SITE_ARMED || site_state[s] == SITE_RUNNING ||
                        site_state[s] == SITE_ENDED)) any = 1;
      if (!any) break;
      if (waited > limit) begin
        fail($sformatf("sites %b did not stop", mask));
        for (int s = 0; s < SITES; s++) if (mask[s]) site_state[s] = SITE_IDLE;
        break;
      end
      @(posedge pat_clk);
      waited++;
    end
  endtask

  task automatic wait_quiet_body();
    int waited;
    wait_idle_body(4'hF);
    waited = 0;
    while (!model.quiet() && waited < 2000) begin
      @(posedge pat_clk);
      waited++;
    end
    wait_pat(8);
  endtask

  // ==========================================================================
  // Log and status checks
  // ==========================================================================
  task automatic check_slot_body(int n);
    bit [63:0] got;
    read_reg_body(16'h8000 + 16'(n), got);
    if (debug) $display("%0t log %0d reads %016h, model %016h", $time, n, got,
                        model.slot_known(n) ? model.slot_expected(n) : 64'h0);
    if (!model.slot_known(n)) return;
    if (!model.check_slot(n, got))
      fail($sformatf("log %0d reads %016h, expected %016h", n, got, model.slot_expected(n)));
  endtask

  task automatic check_log_range_body(int first, int last);
    for (int n = first; n <= last && n < model.write_count; n++) check_slot_body(n);
  endtask

  task automatic check_log_all_body();
    check_log_range_body(0, model.write_count - 1);
  endtask

  // head, tail and a spread between
  task automatic check_log_sample_body(int head, int tail, int spread);
    int w;
    w = model.write_count;
    check_log_range_body(0, head - 1);
    for (int n = head; n < w - tail; n += spread) check_slot_body(n);
    check_log_range_body(w - tail < head ? head : w - tail, w - 1);
  endtask

  task automatic check_counts_body();
    expect_reg_body(A_WRITE_COUNT, model.write_count, 64'h1FFF, "WRITE_COUNT");
    for (int s = 0; s < SITES; s++)
      expect_reg_body(site_reg(s, R_RECORDS), model.site_records[s], 64'h1FFF,
                 $sformatf("SITE_RECORDS %0d", s));
  endtask

  task automatic check_status_body(bit log_full = 0, bit queue_overflow = 0);
    bit [63:0] status;
    read_reg_body(A_STATUS, status);
    if (status[1] != log_full)       fail($sformatf("STATUS LOG_FULL %0d", status[1]));
    if (status[2] != queue_overflow) fail($sformatf("STATUS QUEUE_OVERFLOW %0d", status[2]));
    if (status[15:8] != 0)           fail($sformatf("STATUS running/busy %02h while stopped", status[15:8]));
    if (status[0] != (model.write_count > model.t2))
      fail($sformatf("STATUS halt %0d with W %0d and T2 %0d", status[0], model.write_count, model.t2));
  endtask

  task automatic check_drain_done_body(int limit = 4000);
    int waited;
    int quiet;
    int seen;
    // wait for the expected streams, then until the link stays quiet
    waited = 0;
    quiet  = 0;
    seen   = 0;
    while (waited < limit && quiet < 80) begin
      @(posedge host_clk);
      waited++;
      if (drain_seen[0] + drain_seen[1] != seen) begin
        seen  = drain_seen[0] + drain_seen[1];
        quiet = 0;
      end else if (drain_seen[0] >= model.drain_stream[0].size() &&
                   drain_seen[1] >= model.drain_stream[1].size())
        quiet++;
    end
    if (drain_seen[0] != model.drain_stream[0].size() || drain_seen[1] != model.drain_stream[1].size())
      fail($sformatf("drain sent %0d and %0d entries, expected %0d and %0d",
                     drain_seen[0], drain_seen[1], model.drain_stream[0].size(), model.drain_stream[1].size()));
  endtask

  // One normal-mode run of a site, read from log slots first to last and
  // checked against its own strobes alone, whatever the site received:
  // markers, run lengths, fail indices, expected bytes and fail bits.
  int stream_fails;

  task automatic check_stream_body(int s, int first, int last);
    bit [63:0] record;
    longint    count;
    longint    previous;
    bit        started;
    bit        ended;
    count        = 0;
    previous     = -1;
    started      = 0;
    ended        = 0;
    stream_fails = 0;
    for (int n = first; n <= last; n++) begin
      read_reg_body(16'h8000 + 16'(n), record);
      if (debug) $display("%0t log %0d reads %016h", $time, n, record);
      if (record[60:59] != 2'(s)) continue;
      if (ended || (!started && record[63:61] != KIND_START)) begin
        fail($sformatf("log %0d: site %0d record %016h outside its run", n, s, record));
        continue;
      end
      case (record[63:61])
        KIND_START: begin
          if (started || record[58:0] != 0) fail($sformatf("log %0d: START %016h", n, record));
          started = 1;
        end
        KIND_RUN: begin
          if (record[31:0] == 0 || record[58:32] != 0) fail($sformatf("log %0d: RUN %016h", n, record));
          count += record[31:0];
        end
        KIND_FAIL: begin
          longint    index;
          bit [15:0] strobe;
          index = previous + longint'(record[31:0]);
          if (index != count || index >= strobe_expected[s].size()) begin
            fail($sformatf("log %0d: FAIL %016h at strobe %0d after %0d strobes", n, record, index, count));
            index = count;
          end
          strobe = index < strobe_expected[s].size() ? strobe_expected[s][index] : 16'h0;
          if (record[39:32] != strobe[7:0] || record[58:56] != 0 || record[55:48] == 0 ||
              record[55:48] != ((record[47:40] ^ record[39:32]) & strobe[15:8]))
            fail($sformatf("log %0d: FAIL %016h for strobe %0d of %02h mask %02h", n, record, index,
                           strobe[7:0], strobe[15:8]));
          previous = index;
          count    = index + 1;
          stream_fails++;
        end
        KIND_STOP, KIND_HALT: begin
          if (record[31:0] != count || count != strobe_expected[s].size() || record[58:33] != 0)
            fail($sformatf("log %0d: %016h after %0d strobes, %0d issued", n, record, count,
                           strobe_expected[s].size()));
          ended = 1;
        end
        default: fail($sformatf("log %0d: record %016h in normal mode", n, record));
      endcase
    end
    if (!ended) fail($sformatf("site %0d run has no STOP or HALT in log %0d to %0d", s, first, last));
  endtask

  task automatic check_site_flags_body(int s, bit slip, bit overrun, bit load_refused);
    bit [63:0] status;
    read_reg_body(site_reg(s, R_STATUS), status);
    if (status[3] != slip)         fail($sformatf("site %0d RET_SLIP %0d", s, status[3]));
    if (status[4] != overrun)      fail($sformatf("site %0d PAGE_OVERRUN %0d", s, status[4]));
    if (status[5] != load_refused) fail($sformatf("site %0d LOAD_REFUSED %0d", s, status[5]));
    if (status[2] != model.page_mode[s]) fail($sformatf("site %0d page mode %0d", s, status[2]));
    if (status[7] != model.drain_dropped[s]) fail($sformatf("site %0d DRAIN_DROPPED %0d", s, status[7]));
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================
  localparam int CALIBRATION_PC = 500;

  // 64 strobes of the bytes 0 to 63 between two visible vectors
  function automatic void calibration_program(ref bit [63:0] words [$]);
    words = '{
      instruction(.cle(1), .addr_op(4)),
      instruction(.cle(1), .strobe(1), .source(1), .gen_op(3), .repeats(63)),
      instruction(.flow(FLOW_END), .cle(1))
    };
  endfunction

  // every vector a strobe of alternating data, CLE high, a page every 20
  function automatic void workload_program(ref bit [63:0] words [$], input int page = 20,
                                           input bit [15:0] count = 16'hFFAA);
    words = '{
      instruction(.flow(FLOW_SET0), .cle(1), .strobe(1), .source(0), .gen_op(4), .addr_op(4),
                  .operand(count)),
      instruction(.cle(1), .strobe(1), .mark(1), .source(7), .gen_op(2), .addr_op(2)),
      instruction(.flow(FLOW_LOOP0), .target(1), .repeats(8'(page - 3)), .cle(1), .strobe(1),
                  .source(7), .gen_op(2)),
      instruction(.cle(1), .strobe(1), .source(7), .gen_op(2)),
      instruction(.flow(FLOW_END), .cle(1))
    };
  endfunction

  // ==========================================================================
  // Reset and calibration
  // ==========================================================================
  task automatic reset_sites_state();
    for (int s = 0; s < SITES; s++) begin
      site_state[s]     = SITE_IDLE;
      stop_requested[s] = 0;
      halt_expected[s]  = 0;
      start_pc[s]       = 0;
      round_trip[s]     = 1;
      for (int k = 0; k < 1024; k++) return_table[s][k] = 0;
    end
  endtask

  task automatic chip_reset(real low_ns = 80.0);
    rst_n = 0;
    #(low_ns);
    @(negedge pat_clk);
    rst_n = 1;
    reset_sites_state();
    model.reset_pattern_domain();
    model.drain_pause = 0;
    model.t2      = t2_max;
    model.drain_t = drain_t_max;
    read_outstanding = 0;
    responses.delete();
    rx_queue.flush();
    wait_host(6);
  endtask

  task automatic read_limits();
    bit [63:0] value;
    expect_reg_body(A_ID, 64'h5450_4531, '1, "ID");
    read_reg_body(A_T2, value);
    t2_max = int'(value[11:0]);
    read_reg_body(A_DRAIN_T, value);
    drain_t_max = int'(value[10:0]);
    model.t2      = t2_max;
    model.drain_t = drain_t_max;
    if (t2_max != T2_MAX) fail($sformatf("T2 reset value %0d, expected %0d", t2_max, T2_MAX));
    if (drain_t_max != DRAIN_T_MAX)
      fail($sformatf("DRAIN_T reset value %0d, expected %0d", drain_t_max, DRAIN_T_MAX));
  endtask

  task automatic load_calibration(bit [3:0] mask);
    bit [63:0] words [$];
    calibration_program(words);
    for (int s = 0; s < SITES; s++)
      if (mask[s]) begin
        foreach (words[i]) load_word(s, CALIBRATION_PC + i, words[i]);
        set_start_pc(s, CALIBRATION_PC);
      end
    wait_sent();
  endtask

  // The last result at the same device delay is tried first; otherwise one
  // trial at a round trip of 32 gives the offset from the first FAIL records
  // (received minus expected), and the estimate is then confirmed.
  int calibrated       [SITES];
  int calibrated_delay = -1;

  task automatic calibrate_body(bit [3:0] mask, bit sweep = 0);
    int        estimate [SITES];
    bit [3:0]  known;
    bit [63:0] record;
    bit [63:0] count;
    bit        confirmed;
    load_calibration(mask);
    for (int s = 0; s < SITES; s++) device_mode[s] = DEVICE_GOOD;
    confirmed = 0;

    // previous result
    if (calibrated_delay == device_delay && !sweep) begin
      clear_body(1, mask);
      for (int s = 0; s < SITES; s++) begin
        estimate[s] = calibrated[s];
        if (mask[s]) set_round_trip(s, estimate[s]);
      end
      wait_sent();
      start_sites(mask);
      wait_idle_body(mask);
      wait_quiet_body();
      read_reg_body(A_WRITE_COUNT, count);
      confirmed = count[12:0] == 3 * $countones(mask);
    end

    // estimate from one trial
    if (!confirmed) begin
      clear_body(1, mask);
      for (int s = 0; s < SITES; s++)
        if (mask[s]) set_round_trip(s, 32);
      model_on = 0;
      start_sites(mask);
      wait_idle_body(mask);
      wait_pat(80);
      known = ~mask;
      for (int s = 0; s < SITES; s++) estimate[s] = 32;
      for (int n = 0; n < 64 && known != 4'hF; n++) begin
        int s;
        read_reg_body(16'h8000 + 16'(n), record);
        s = record[60:59];
        if (record[63:61] == KIND_FAIL && !known[s] && record[47:40] != 8'hFF) begin
          estimate[s] = 32 - int'($signed(record[47:40] - record[39:32]));
          known[s] = 1;
        end
        if (record[63:61] == KIND_STOP && !known[s]) known[s] = 1;
      end
      model_on = 1;
      clear_body(1, mask);
      for (int s = 0; s < SITES; s++)
        if (mask[s]) begin
          if (estimate[s] < 1 || estimate[s] > 32) begin
            fail($sformatf("site %0d round trip estimate %0d out of range", s, estimate[s]));
            estimate[s] = 16;
          end
          set_round_trip(s, estimate[s]);
        end
      wait_sent();
      start_sites(mask);
      wait_idle_body(mask);
      wait_quiet_body();
      read_reg_body(A_WRITE_COUNT, count);
      if (count[12:0] != 3 * $countones(mask)) begin
        fail($sformatf("calibration at round trips %0d %0d %0d %0d leaves %0d records",
                       estimate[0], estimate[1], estimate[2], estimate[3], count[12:0]));
        check_log_range_body(0, model.write_count - 1);
      end
    end
    for (int s = 0; s < SITES; s++) if (mask[s]) calibrated[s] = estimate[s];
    calibrated_delay = device_delay;
    note($sformatf("round trips %0d %0d %0d %0d at device delay %0d", estimate[0], estimate[1],
                   estimate[2], estimate[3], device_delay));
    if (sweep) begin
      // neighbours must fail
      for (int d = -1; d <= 1; d += 2) begin
        bit [3:0] neighbours;
        neighbours = 0;
        clear_body(1, mask);
        for (int s = 0; s < SITES; s++)
          if (mask[s] && estimate[s] + d >= 1 && estimate[s] + d <= 32) begin
            neighbours[s] = 1;
            set_round_trip(s, estimate[s] + d);
          end
        wait_sent();
        start_sites(neighbours);
        wait_idle_body(neighbours);
        wait_quiet_body();
        for (int s = 0; s < SITES; s++)
          if (neighbours[s]) begin
            read_reg_body(site_reg(s, R_RECORDS), count);
            if (count[12:0] <= 3)
              fail($sformatf("site %0d passes at round trip %0d next to %0d", s, estimate[s] + d, estimate[s]));
          end
        for (int s = 0; s < SITES; s++) if (neighbours[s]) set_round_trip(s, estimate[s]);
        wait_sent();
      end
      clear_body(1, mask);
    end
  endtask

  // device delay that gives a wanted round trip, once one is known
  task automatic set_round_trip_target(int wanted);
    int offset;
    offset = round_trip[0] - device_delay;
    device_delay = wanted - offset;
    if (device_delay < 1) begin
      note($sformatf("round trip %0d needs device delay %0d; using 1", wanted, device_delay));
      device_delay = 1;
    end
  endtask

  // ==========================================================================
  // Operation server
  // ==========================================================================
  // The simulator inlines a task at every call, so the long ones run once here
  // and the runs reach them through small wrappers.
  typedef enum int {OP_READ, OP_EXPECT, OP_IDLE, OP_QUIET, OP_CALIBRATE, OP_CLEAR, OP_COUNTS,
                    OP_STATUS, OP_RANGE, OP_SAMPLE, OP_DRAIN, OP_FLAGS, OP_STREAM} operation_t;
  operation_t operation;
  int         argument [4];
  bit [63:0]  wide [2];
  string      operation_text;
  bit [63:0]  operation_result;
  bit         operation_request;

  initial begin
    operation_request = 0;
    forever begin
      wait (operation_request);
      case (operation)
        OP_READ:      read_reg_body(16'(argument[0]), operation_result, argument[1] != 0);
        OP_EXPECT:    expect_reg_body(16'(argument[0]), wide[0], wide[1], operation_text);
        OP_IDLE:      wait_idle_body(4'(argument[0]), argument[1]);
        OP_QUIET:     wait_quiet_body();
        OP_CALIBRATE: calibrate_body(4'(argument[0]), argument[1] != 0);
        OP_CLEAR:     clear_body(argument[0] != 0, 4'(argument[1]), argument[2] != 0);
        OP_COUNTS:    check_counts_body();
        OP_STATUS:    check_status_body(argument[0] != 0, argument[1] != 0);
        OP_RANGE:     check_log_range_body(argument[0], argument[1]);
        OP_SAMPLE:    check_log_sample_body(argument[0], argument[1], argument[2]);
        OP_DRAIN:     check_drain_done_body(argument[0]);
        OP_FLAGS:     check_site_flags_body(argument[0], argument[1] != 0, argument[2] != 0, argument[3] != 0);
        OP_STREAM:    check_stream_body(argument[0], argument[1], argument[2]);
        default: ;
      endcase
      operation_request = 0;
    end
  end

  task automatic serve(operation_t op, int a0 = 0, int a1 = 0, int a2 = 0, int a3 = 0);
    operation   = op;
    argument[0] = a0;
    argument[1] = a1;
    argument[2] = a2;
    argument[3] = a3;
    operation_request = 1;
    wait (!operation_request);
  endtask

  task automatic read_reg(input bit [15:0] address, output bit [63:0] data, input bit must_answer = 1);
    serve(OP_READ, address, must_answer);
    data = operation_result;
  endtask

  task automatic expect_reg(bit [15:0] address, bit [63:0] want, bit [63:0] mask = '1, string what = "");
    wide[0] = want;
    wide[1] = mask;
    operation_text = what;
    serve(OP_EXPECT, address);
  endtask

  task automatic wait_idle(bit [3:0] mask, int limit = 20000);
    serve(OP_IDLE, mask, limit);
  endtask

  task automatic wait_quiet();
    serve(OP_QUIET);
  endtask

  task automatic calibrate(bit [3:0] mask, bit sweep = 0);
    serve(OP_CALIBRATE, mask, sweep);
  endtask

  task automatic clear(bit log, bit [3:0] flags, bit history = 0);
    serve(OP_CLEAR, log, flags, history);
  endtask

  task automatic check_counts();
    serve(OP_COUNTS);
  endtask

  task automatic check_status(bit log_full = 0, bit queue_overflow = 0);
    serve(OP_STATUS, log_full, queue_overflow);
  endtask

  task automatic check_log_range(int first, int last);
    serve(OP_RANGE, first, last);
  endtask

  task automatic check_log_all();
    serve(OP_RANGE, 0, model.write_count - 1);
  endtask

  task automatic check_log_sample(int head, int tail, int spread);
    serve(OP_SAMPLE, head, tail, spread);
  endtask

  task automatic check_drain_done(int limit = 4000);
    serve(OP_DRAIN, limit);
  endtask

  task automatic check_site_flags(int s, bit slip, bit overrun, bit load_refused);
    serve(OP_FLAGS, s, slip, overrun, load_refused);
  endtask

  task automatic check_stream(int s, int first, int last);
    serve(OP_STREAM, s, first, last);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  `include "blida_tpe_tb_runs.svh"

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int  seed;
    real watchdog_us;
    errors    = 0;
    warnings  = 0;
    test_mode = 0;
    scan_en   = 0;
    rst_n     = 0;
    model     = new();
    rx_queue  = new();
    for (int s = 0; s < SITES; s++) begin
      engine[s]         = new();
      device_mode[s]    = DEVICE_GOOD;
      device_param[s]   = 0;
      device_page_fail[s] = 0;
      device_enable[s]  = 0;
      device_byte[s]    = 0;
      stop_count[s]     = 0;
      vectors_issued[s] = 0;
      window_vectors[s] = 0;
    end
    window_first_edge = 1 << 30;
    window_last_edge  = 1 << 30;
    device_delay      = 4;
    model_on          = 1;
    check_halt_edge   = 1;
    drain_paused      = 0;
    expect_reset      = 0;
    drain_check       = 1;
    halt_edge_seen    = -1;
    read_outstanding  = 0;
    chain_armed       = 0;
    chain_gap         = 0;
    chain_reads       = 0;
    frames_seen       = 0;
    frame_length      = 0;
    drain_seen[0]     = 0;
    drain_seen[1]     = 0;
    contention        = 0;
    status_reads      = 0;
    status_exact      = 0;
    history_exact     = 0;
    rx_last_edge      = 0;
    rst_rise_edge     = 0;
    for (int s = 0; s < SITES; s++) begin
      first_vector[s]      = 0;
      last_vector_edge[s]  = 0;
      first_vector_edge[s] = 0;
      device_strobe[s]     = 0;
      stop_was_halt[s]     = 0;
      armed_edge[s]        = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    debug = $test$plusargs("debug");
    model.debug = debug;
    void'($urandom(seed));
    reset_sites_state();
    $display("blida_tpe_tb run %s", test_name);

    fork
      begin
        watchdog_us = 600.0;
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog at %0t", $time);
        $finish;
      end
    join_none

    #(97.0);
    @(negedge pat_clk);
    rst_n = 1;
    wait_host(6);
    read_limits();

    // A run may name several tests with commas between them, which then
    // run in turn on the same chip.
    begin
      string names [$];
      int    from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      foreach (names[n]) begin
        if (names.size() > 1) note($sformatf("test %s", names[n]));
        case (names[n])
          "workload":     run_workload();
          "patterns":     run_patterns();
          "alignment":    run_alignment();
          "records":      run_records();
          "allocator":    run_allocator();
          "capacity":     run_capacity();
          "drain":        run_drain();
          "host":         run_host();
          "resets":       run_resets();
          "load":         run_load();
          "pages":        run_pages();
          "halt_cause":   run_halt_cause();
          "halt_history": run_halt_history();
          "test_mode":    run_test_mode();
          default:        fail($sformatf("unknown test %s", names[n]));
        endcase
      end
    end

    wait_host(20);
    if (frame.size() != 0) fail("outbound frame left incomplete");
    note($sformatf("%0d STATUS reads, %0d with both causes and %0d with both histories predicted",
                   status_reads, status_exact, history_exact));
    $display("run %s: %0d errors, %0d cycles, vectors per site %0d %0d %0d %0d",
             test_name, errors, pat_edge, vectors_issued[0], vectors_issued[1],
             vectors_issued[2], vectors_issued[3]);
    $display("FIGURE cycles %0d", pat_edge);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  end

endmodule

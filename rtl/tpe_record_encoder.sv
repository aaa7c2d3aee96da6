// ============================================================================
// tpe_record_encoder.sv    Record stage C3, page mode and drain push buffer
// ============================================================================

module tpe_record_encoder
  import tpe_pkg::*;
#(
  parameter int SITE = 0
) (
  input  logic        pat_clk,
  input  logic        site_clk,
  input  logic        pat_rst_n,
  input  logic        strobe,
  input  logic        mark,
  input  logic [1:0]  token,
  input  logic        fail,
  input  logic [7:0]  fail_bits,
  input  logic [7:0]  received_byte,
  input  logic [7:0]  expected_byte,
  input  logic        page_valid,
  input  logic [23:0] page_address,
  input  logic        end_reached,
  input  logic [12:0] records,
  input  logic [11:0] threshold,
  input  logic        log_clear,
  output logic        rec0_valid,
  output logic        rec1_valid,
  output logic [63:0] rec0,
  output logic [63:0] rec1,
  output logic        drain_valid,
  output logic [31:0] drain_entry,
  input  logic        drain_ready,
  output logic        drain_dropped,
  output logic        page_mode,
  output logic        marker_done
);

  localparam logic [1:0] SITE_BITS = 2'(SITE);

  // Gated run state
  logic [31:0] strobe_count_q;
  logic [31:0] run_q;
  logic        run_live_q;
  logic [31:0] page_fails_q;
  logic        page_failing_q;
  logic        open_valid_q;
  logic [23:0] open_page_q;

  // Ungated state
  logic        over_threshold_q;
  logic        page_mode_q;
  logic [1:0]  drain_count_q;
  logic        drain_write_q;
  logic        drain_read_q;
  logic [23:0] drain_page0_q;
  logic [23:0] drain_page1_q;

  logic        start_token;
  logic        marker;
  logic [31:0] count_now;
  logic        run_live;
  logic        open_now;
  logic        closing;
  logic        closing_failing;
  logic        switching;
  logic        page_record;
  logic        run_record;
  logic        fail_record;
  logic        run_reset;
  logic        run_extend;
  logic        page_reset;
  logic [31:0] fail_delta;
  logic [63:0] start_word;
  logic [63:0] run_word;
  logic [63:0] fail_word;
  logic [63:0] page_word;
  logic [63:0] marker_word;
  logic        drain_accept;

  // ------------------------------------------------------------------------
  // Events of the stage in C2
  // ------------------------------------------------------------------------
  // A start token resets the run state for its own stage, which can also
  // carry the first strobe and page mark of the run.
  assign start_token = token == TOKEN_START;
  assign marker      = token[1];
  assign count_now   = start_token ? 32'd0 : strobe_count_q;
  assign run_live    = !start_token & run_live_q;
  assign open_now    = !start_token & open_valid_q;

  assign closing         = (mark | marker) & open_now;
  assign closing_failing = closing & page_failing_q;
  assign switching       = closing & over_threshold_q & !page_mode_q;

  assign page_record = closing_failing & page_mode_q;
  assign run_record  = !page_mode_q & run_live & (marker | switching | fail);
  assign fail_record = !page_mode_q & !switching & fail;

  // ------------------------------------------------------------------------
  // Record words
  // ------------------------------------------------------------------------
  // The previous fail is the strobe just before the open run, so the index
  // delta is the run length plus one.
  assign fail_delta = (start_token ? 32'd0 : run_q) + 32'd1;

  assign start_word  = {KIND_START, SITE_BITS, 59'd0};
  assign run_word    = {KIND_RUN, SITE_BITS, 27'd0, run_q};
  assign fail_word   = {KIND_FAIL, SITE_BITS, 3'd0, fail_bits, received_byte, expected_byte, fail_delta};
  assign page_word   = {KIND_PAGE, SITE_BITS, 3'd0, open_page_q, page_fails_q};
  assign marker_word = {(token == TOKEN_HALT) ? KIND_HALT : KIND_STOP, SITE_BITS, 26'd0, (token == TOKEN_STOP) & end_reached, count_now};

  // ------------------------------------------------------------------------
  // Record outputs
  // ------------------------------------------------------------------------
  // Log order is start, page or run, fail, marker. No stage makes more than
  // two of them.
  always_comb begin
    if (start_token) begin
      rec0 = start_word;
    end
    else if (page_record) begin
      rec0 = page_word;
    end
    else if (run_record) begin
      rec0 = run_word;
    end
    else if (fail_record) begin
      rec0 = fail_word;
    end
    else begin
      rec0 = marker_word;
    end
  end

  assign rec0_valid = start_token | page_record | run_record | fail_record | marker;
  assign rec1_valid = (fail_record & (start_token | run_record)) | (marker & (page_record | run_record));
  assign rec1       = fail_record ? fail_word : marker_word;

  // ------------------------------------------------------------------------
  // Run and page counters
  // ------------------------------------------------------------------------
  assign run_reset  = start_token | marker | switching | fail;
  assign run_extend = strobe & !fail & !page_mode_q & !switching;
  assign page_reset = start_token | mark | marker;

  always_ff @(posedge site_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      strobe_count_q <= '0;
      run_q          <= '0;
      run_live_q     <= 1'b0;
      page_fails_q   <= '0;
      page_failing_q <= 1'b0;
      open_valid_q   <= 1'b0;
      open_page_q    <= '0;
    end
    else begin
      strobe_count_q <= count_now + 32'(strobe);
      run_q          <= (run_reset ? 32'd0 : run_q) + 32'(run_extend);
      run_live_q     <= run_extend | (!run_reset & run_live_q);

      if (page_reset) begin
        page_fails_q   <= 32'(fail);
        page_failing_q <= fail;
        open_valid_q   <= mark & page_valid;
        open_page_q    <= page_address;
      end
      else begin
        page_fails_q   <= page_fails_q + 32'(fail);
        page_failing_q <= page_failing_q | fail;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Page mode
  // ------------------------------------------------------------------------
  // The record count already lags the records in flight, so comparing it a
  // cycle early changes nothing and keeps the comparison off the record path.
  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      over_threshold_q <= 1'b0;
      page_mode_q      <= 1'b0;
    end
    else begin
      over_threshold_q <= records > {1'b0, threshold};
      if (log_clear) begin
        page_mode_q <= 1'b0;
      end
      else if (switching) begin
        page_mode_q <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Drain push buffer
  // ------------------------------------------------------------------------
  // Two entries cover a mark on the last vector and the token closing pages
  // in consecutive cycles while the other site of the FIFO has priority. A
  // pop frees its entry in time for a push at the same edge.
  assign drain_accept  = closing_failing & (!drain_count_q[1] | drain_ready);
  assign drain_dropped = closing_failing & drain_count_q[1] & !drain_ready;

  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      drain_count_q <= '0;
      drain_write_q <= 1'b0;
      drain_read_q  <= 1'b0;
    end
    else begin
      drain_count_q <= drain_count_q + 2'(drain_accept) - 2'(drain_ready);
      if (drain_accept) begin
        drain_write_q <= !drain_write_q;
      end
      if (drain_ready) begin
        drain_read_q <= !drain_read_q;
      end
    end
  end

  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      drain_page0_q <= '0;
      drain_page1_q <= '0;
    end
    else if (drain_accept) begin
      if (drain_write_q) begin
        drain_page1_q <= open_page_q;
      end
      else begin
        drain_page0_q <= open_page_q;
      end
    end
  end

  assign drain_valid = drain_count_q != 2'd0;
  assign drain_entry = {SITE_BITS, 6'd0, drain_read_q ? drain_page1_q : drain_page0_q};
  assign page_mode   = page_mode_q;
  assign marker_done = marker;

endmodule

// ============================================================================
// tpe_pattern_engine.sv    Microinstruction sequencer and drive registers
// ============================================================================

module tpe_pattern_engine
  import tpe_pkg::*;
(
  input  logic        pat_clk,
  input  logic        site_clk,
  input  logic        pat_rst_n,
  input  logic        start,
  input  logic        stop,
  input  logic        halt,
  input  logic [8:0]  start_pc,
  input  logic [63:0] fetch,
  output logic        read,
  output logic [8:0]  read_addr,
  output logic        cle,
  output logic        ale,
  output logic        dq_oe,
  output logic [7:0]  dq_out,
  output logic        entry_strobe,
  output logic        entry_mark,
  output logic [7:0]  entry_expected,
  output logic [7:0]  entry_mask,
  output logic [1:0]  entry_token,
  output logic        priming,
  output logic        page_push,
  output logic [23:0] page_row,
  input  logic        marker_done,
  output logic        running,
  output logic        busy,
  output logic        start_ignored,
  output logic        end_reached,
  output logic        clock_enable
);

  localparam logic [1:0] PHASE_IDLE  = 2'd0;
  localparam logic [1:0] PHASE_PRIME = 2'd1;
  localparam logic [1:0] PHASE_RUN   = 2'd2;
  localparam logic [1:0] PHASE_TOKEN = 2'd3;

  // Ungated control
  logic [1:0]  phase_q;
  logic        stop_q;
  logic        halt_q;
  logic        inflight_q;
  logic        fresh_q;
  logic [1:0]  token_kind_q;
  logic        end_q;
  logic [8:0]  pc_next_q;
  logic        cle_q;
  logic        ale_q;
  logic        dq_oe_q;
  logic [7:0]  dq_out_q;

  // Gated datapath
  logic [57:0] hold_q;
  logic        first_q;
  logic        decode_hold_q;
  logic [7:0]  repeat_q;
  logic        hold_last_q;
  logic [15:0] loop0_q;
  logic [15:0] loop1_q;
  logic        loop0_nonzero_q;
  logic        loop1_nonzero_q;
  logic [15:0] column_q;
  logic [23:0] row_q;
  logic [7:0]  generator_q;

  logic        idle;
  logic        prime;
  logic        issue;
  logic        start_accept;
  logic        stop_request;
  logic [57:0] current;
  logic        fetch_last;
  logic [7:0]  repeat_base;
  logic [2:0]  flow;
  logic [8:0]  target;
  logic [7:0]  repeat_count;
  logic        vector_cle;
  logic        vector_ale;
  logic        vector_drive;
  logic        vector_strobe;
  logic        vector_mark;
  logic [2:0]  source;
  logic [2:0]  addr_op;
  logic [2:0]  gen_op;
  logic [15:0] operand;
  logic [7:0]  mask;
  logic        last;
  logic        taken;
  logic        finish;
  logic        stopping;
  logic [8:0]  pc_step;
  logic [8:0]  read_next;
  logic [7:0]  data;

  // ------------------------------------------------------------------------
  // Phase decode
  // ------------------------------------------------------------------------
  assign idle  = phase_q == PHASE_IDLE;
  assign prime = phase_q == PHASE_PRIME;
  assign issue = phase_q == PHASE_RUN;

  assign start_accept  = start & idle & !inflight_q;
  assign start_ignored = start & !start_accept;
  assign stop_request  = stop_q | halt_q;

  // ------------------------------------------------------------------------
  // Current instruction
  // ------------------------------------------------------------------------
  // The fetch register already holds the next word during repeats, so
  // repeats decode from the hold copy. Bits 5:0 are reserved and not kept.
  // The fields that steer the next fetch select on decode_hold_q, the
  // complement of first_q, so that their path does not wait for the buffer
  // tree of the wide mux.
  assign current = first_q ? fetch[63:6] : hold_q;

  assign flow          = decode_hold_q ? hold_q[57:55] : fetch[63:61];
  assign target        = decode_hold_q ? hold_q[54:46] : fetch[60:52];
  assign repeat_count  = current[45:38];
  assign vector_cle    = current[37];
  assign vector_ale    = current[36];
  assign vector_drive  = current[35];
  assign vector_strobe = current[34];
  assign vector_mark   = current[33];
  assign source        = current[32:30];
  assign addr_op       = current[29:27];
  assign gen_op        = current[26:24];
  assign operand       = current[23:8];
  assign mask          = current[7:0];

  // ------------------------------------------------------------------------
  // Change of flow
  // ------------------------------------------------------------------------
  // The last issue of a repeat is known one cycle ahead from the count.
  assign fetch_last = fetch[51:44] == 8'd0;
  assign last       = decode_hold_q ? hold_last_q : fetch_last;

  always_comb begin
    case (flow)
      FLOW_JUMP:  taken = 1'b1;
      FLOW_LOOP0: taken = loop0_nonzero_q;
      FLOW_LOOP1: taken = loop1_nonzero_q;
      default:    taken = 1'b0;
    endcase
  end

  assign finish   = issue & last & (flow == FLOW_END);
  assign stopping = ((prime | issue) & stop_request) | finish;

  // ------------------------------------------------------------------------
  // Fetch
  // ------------------------------------------------------------------------
  // A start reads the first word at once and priming reads the second, so
  // one word is always in flight behind the current instruction. The
  // address after the last read is registered, which keeps the carry chain
  // off the macro pins.
  assign pc_step   = pc_next_q;
  assign read      = start_accept | prime | (issue & last);
  assign read_next = read_addr + 9'd1;

  always_comb begin
    if (idle) begin
      read_addr = start_pc;
    end
    else if (issue & taken) begin
      read_addr = target;
    end
    else begin
      read_addr = pc_step;
    end
  end

  // ------------------------------------------------------------------------
  // Data byte
  // ------------------------------------------------------------------------
  always_comb begin
    case (source)
      3'd0:    data = operand[7:0];
      3'd1:    data = generator_q;
      3'd2:    data = column_q[7:0];
      3'd3:    data = column_q[15:8];
      3'd4:    data = row_q[7:0];
      3'd5:    data = row_q[15:8];
      3'd6:    data = row_q[23:16];
      default: data = ~generator_q;
    endcase
  end

  // ------------------------------------------------------------------------
  // Control state
  // ------------------------------------------------------------------------
  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      phase_q      <= PHASE_IDLE;
      stop_q       <= 1'b0;
      halt_q       <= 1'b0;
      inflight_q   <= 1'b0;
      fresh_q      <= 1'b0;
      token_kind_q <= TOKEN_STOP;
      end_q        <= 1'b0;
      pc_next_q    <= '0;
    end
    else begin
      stop_q <= stop;
      halt_q <= halt;

      case (phase_q)
        PHASE_IDLE: begin
          if (start_accept) begin
            phase_q <= PHASE_PRIME;
          end
        end
        PHASE_PRIME: begin
          phase_q <= stopping ? PHASE_TOKEN : PHASE_RUN;
        end
        PHASE_RUN: begin
          if (stopping) begin
            phase_q <= PHASE_TOKEN;
          end
        end
        default: begin
          phase_q <= PHASE_IDLE;
        end
      endcase

      if (stopping) begin
        inflight_q   <= 1'b1;
        token_kind_q <= halt_q ? TOKEN_HALT : TOKEN_STOP;
        end_q        <= finish & !halt_q;
      end
      else if (marker_done) begin
        inflight_q <= 1'b0;
      end

      if (start_accept) begin
        fresh_q <= 1'b1;
      end
      else if (issue) begin
        fresh_q <= 1'b0;
      end

      if (read) begin
        pc_next_q <= read_next;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Drive registers
  // ------------------------------------------------------------------------
  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      cle_q    <= 1'b0;
      ale_q    <= 1'b0;
      dq_oe_q  <= 1'b0;
      dq_out_q <= '0;
    end
    else begin
      cle_q    <= issue & vector_cle;
      ale_q    <= issue & vector_ale;
      dq_oe_q  <= issue & vector_drive;
      dq_out_q <= (issue & vector_drive) ? data : 8'd0;
    end
  end

  // ------------------------------------------------------------------------
  // Sequencer datapath
  // ------------------------------------------------------------------------
  assign repeat_base = first_q ? repeat_count : repeat_q;

  always_ff @(posedge site_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      hold_q          <= '0;
      first_q         <= 1'b0;
      decode_hold_q   <= 1'b1;
      repeat_q        <= '0;
      hold_last_q     <= 1'b1;
      loop0_q         <= '0;
      loop1_q         <= '0;
      loop0_nonzero_q <= 1'b0;
      loop1_nonzero_q <= 1'b0;
    end
    else begin
      hold_q <= current;

      if (prime) begin
        first_q       <= 1'b1;
        decode_hold_q <= 1'b0;
      end
      else if (issue) begin
        first_q       <= last;
        decode_hold_q <= !last;
      end

      if (issue) begin
        repeat_q    <= repeat_base - 8'd1;
        hold_last_q <= repeat_base == 8'd1;
      end

      // Each count carries a flag of being non-zero, so that a loop end
      // decides without comparing 16 bits.
      if (prime) begin
        loop0_q         <= '0;
        loop1_q         <= '0;
        loop0_nonzero_q <= 1'b0;
        loop1_nonzero_q <= 1'b0;
      end
      else if (issue & last) begin
        if (flow == FLOW_SET0) begin
          loop0_q         <= operand;
          loop0_nonzero_q <= operand != 16'd0;
        end
        else if (flow == FLOW_LOOP0 && taken) begin
          loop0_q         <= loop0_q - 16'd1;
          loop0_nonzero_q <= loop0_q != 16'd1;
        end
        if (flow == FLOW_SET1) begin
          loop1_q         <= operand;
          loop1_nonzero_q <= operand != 16'd0;
        end
        else if (flow == FLOW_LOOP1 && taken) begin
          loop1_q         <= loop1_q - 16'd1;
          loop1_nonzero_q <= loop1_q != 16'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Address counters and data generator
  // ------------------------------------------------------------------------
  always_ff @(posedge site_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      column_q    <= '0;
      row_q       <= '0;
      generator_q <= '0;
    end
    else if (prime) begin
      column_q    <= '0;
      row_q       <= '0;
      generator_q <= '0;
    end
    else if (issue) begin
      case (addr_op)
        3'd1: begin
          column_q <= column_q + 16'd1;
        end
        3'd2: begin
          row_q    <= row_q + 24'd1;
          column_q <= '0;
        end
        3'd3: begin
          column_q <= '0;
        end
        3'd4: begin
          row_q    <= '0;
          column_q <= '0;
        end
        3'd5: begin
          column_q <= operand;
        end
        3'd6: begin
          row_q <= {8'd0, operand};
        end
        default: begin
        end
      endcase

      case (gen_op)
        3'd1:    generator_q <= {generator_q[6:0], generator_q[7] ^ generator_q[5] ^ generator_q[4] ^ generator_q[3]};
        3'd2:    generator_q <= ~generator_q;
        3'd3:    generator_q <= generator_q + 8'd1;
        3'd4:    generator_q <= operand[7:0];
        default: generator_q <= generator_q;
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Delay line entry and page push
  // ------------------------------------------------------------------------
  // An abort during priming still sends the start token, on an idle stage,
  // so that every run logs a START marker ahead of its STOP or HALT. Priming
  // issues nothing, so only a stop or halt can end it.
  assign entry_strobe   = issue & vector_strobe;
  assign entry_mark     = issue & vector_mark;
  assign entry_expected = data;
  assign entry_mask     = mask;

  always_comb begin
    if (issue) begin
      entry_token = fresh_q ? TOKEN_START : TOKEN_NONE;
    end
    else if (prime & stop_request) begin
      entry_token = TOKEN_START;
    end
    else if (phase_q == PHASE_TOKEN) begin
      entry_token = token_kind_q;
    end
    else begin
      entry_token = TOKEN_NONE;
    end
  end

  assign page_push = issue & vector_mark;
  assign page_row  = row_q;
  assign priming   = prime;

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------
  assign cle          = cle_q;
  assign ale          = ale_q;
  assign dq_oe        = dq_oe_q;
  assign dq_out       = dq_out_q;
  assign running      = prime | issue;
  assign busy         = !idle | inflight_q;
  assign end_reached  = end_q;
  assign clock_enable = !idle | inflight_q;

endmodule

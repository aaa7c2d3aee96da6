// ============================================================================
// tpe_crossbar.sv    Record allocator, bank crossbar and log read
// ============================================================================

module tpe_crossbar (
  input  logic             pat_clk,
  input  logic             pat_rst_n,
  input  logic [3:0]       request,
  input  logic [3:0][63:0] head,
  output logic [3:0]       grant,
  output logic [3:0]       bank_write,
  output logic [3:0]       bank_read,
  output logic [3:0][9:0]  bank_addr,
  output logic [3:0][63:0] bank_wdata,
  input  logic [3:0][63:0] bank_rdata,
  input  logic             log_read,
  input  logic [11:0]      log_index,
  output logic             log_read_valid,
  output logic [63:0]      log_read_data,
  input  logic             log_clear,
  output logic [12:0]      write_count,
  output logic [3:0][12:0] site_records,
  output logic             log_full
);

  // Bank wrapper latency from its inputs to its registered read data
  localparam int READ_LATENCY = 3;

  logic [12:0]                  count_q;
  logic [1:0]                   rotate_q;
  logic [3:0][12:0]             records_q;
  logic                         log_full_q;
  logic                         pending_q;
  logic [11:0]                  index_q;
  logic [READ_LATENCY-1:0]      return_valid_q;
  logic [READ_LATENCY-1:0][1:0] return_bank_q;

  // Allocation state, derived from W a cycle ahead
  logic [3:0]                   room_q;
  logic [3:0]                   open_q;
  logic [3:0][1:0]              offset_q;
  logic [3:0]                   behind_q;

  logic [3:0][1:0]              rank;
  logic [3:0][3:0]              select;
  logic [3:0]                   requesters;
  logic [3:0]                   slots;
  logic [2:0]                   granted;
  logic [2:0]                   slot_sum;
  logic                         carry;
  logic [10:0]                  upper_next;
  logic [12:0]                  count_next;
  logic                         last_row;
  logic                         second_last_row;
  logic                         full_next;
  logic                         top_next;
  logic [1:0]                   slot_next;
  logic [3:0][12:0]             records_next;
  logic [9:0]                   row;
  logic [9:0]                   next_row;
  logic                         issue;

  // ------------------------------------------------------------------------
  // Allocation
  // ------------------------------------------------------------------------
  // Requesters take slots W, W+1 and onward in rotating order from queue
  // rotate_q, and slot W+k lands in bank (W+k) mod 4. Bank b therefore takes
  // the requester whose rank equals offset_q[b], and a requester of rank k is
  // granted while room_q[k] says that slot W+k is below 4096.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      rank[q] = '0;
      for (int p = 0; p < 4; p++) begin
        if (p != q && request[p] && 2'(p - rotate_q) < 2'(q - rotate_q)) begin
          rank[q] = rank[q] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int q = 0; q < 4; q++) begin
        select[b][q] = request[q] && rank[q] == offset_q[b];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      grant[q] = request[q] && room_q[rank[q]];
    end
  end

  // Ranks run from 0 upward without a gap, so the bank writes and the
  // number of grants follow from the number of requests alone
  assign requesters[0] = |request;
  assign requesters[1] = (request[0] & request[1]) | (request[0] & request[2]) | (request[0] & request[3])
                       | (request[1] & request[2]) | (request[1] & request[3]) | (request[2] & request[3]);
  assign requesters[2] = (request[0] & request[1] & request[2]) | (request[0] & request[1] & request[3])
                       | (request[0] & request[2] & request[3]) | (request[1] & request[2] & request[3]);
  assign requesters[3] = &request;

  assign slots   = requesters & room_q;
  assign granted = {slots[3], slots[1] & ~slots[3], (slots[0] & ~slots[1]) | (slots[2] & ~slots[3])};

  // ------------------------------------------------------------------------
  // Bank inputs
  // ------------------------------------------------------------------------
  // Banks below W mod 4 take their slot in the next row
  assign row      = count_q[11:2];
  assign next_row = count_q[11:2] + 1'b1;
  assign issue    = |bank_read;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = open_q[b] && requesters[offset_q[b]];
      bank_read[b]  = pending_q && index_q[1:0] == 2'(b) && !bank_write[b];
      bank_wdata[b] = '0;
      for (int q = 0; q < 4; q++) begin
        bank_wdata[b] = bank_wdata[b] | (head[q] & {64{select[b][q]}});
      end
      if (bank_read[b]) begin
        bank_addr[b] = index_q[11:2];
      end else if (behind_q[b]) begin
        bank_addr[b] = next_row;
      end else begin
        bank_addr[b] = row;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Next allocation state
  // ------------------------------------------------------------------------
  // W grows by at most 4, so its row moves on by at most one. The row's
  // increment is formed from the register alone and chosen by the carry, and
  // the end of the log is found from the old row and that carry.
  assign slot_sum        = 3'(count_q[1:0]) + granted;
  assign carry           = slot_sum[2];
  assign upper_next      = carry ? count_q[12:2] + 1'b1 : count_q[12:2];
  assign count_next      = {upper_next, slot_sum[1:0]};
  assign last_row        = &count_q[11:2];
  assign second_last_row = &count_q[11:3] && !count_q[2];
  assign full_next       = count_q[12] || (carry && last_row);
  assign top_next        = !full_next && (carry ? second_last_row : last_row);
  assign slot_next       = slot_sum[1:0];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      records_next[q] = grant[q] ? records_q[q] + 1'b1 : records_q[q];
    end
  end

  // ------------------------------------------------------------------------
  // Write count, rotation and record counts
  // ------------------------------------------------------------------------
  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      count_q    <= '0;
      rotate_q   <= '0;
      records_q  <= '0;
      log_full_q <= 1'b0;
      room_q     <= '1;
      open_q     <= '1;
      offset_q   <= {2'd3, 2'd2, 2'd1, 2'd0};
      behind_q   <= '0;
    end else begin
      if (log_clear) begin
        count_q   <= '0;
        rotate_q  <= '0;
        records_q <= '0;
        room_q    <= '1;
        open_q    <= '1;
        offset_q  <= {2'd3, 2'd2, 2'd1, 2'd0};
        behind_q  <= '0;
      end else begin
        count_q   <= count_next;
        rotate_q  <= rotate_q + 2'(slots[0]);
        records_q <= records_next;
        for (int k = 0; k < 4; k++) begin
          room_q[k] <= !full_next && !(top_next && 3'(slot_next) + 3'(k) > 3'd3);
        end
        for (int b = 0; b < 4; b++) begin
          open_q[b]   <= !full_next && !(top_next && 2'(b) < slot_next);
          offset_q[b] <= 2'(b) - slot_next;
          behind_q[b] <= 2'(b) < slot_next;
        end
      end
      log_full_q <= |(request & ~grant);
    end
  end

  assign write_count  = count_q;
  assign site_records = records_q;
  assign log_full     = log_full_q;

  // ------------------------------------------------------------------------
  // Posted log read
  // ------------------------------------------------------------------------
  // A new request replaces one still pending
  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      pending_q <= 1'b0;
      index_q   <= '0;
    end else begin
      if (log_read) begin
        pending_q <= 1'b1;
        index_q   <= log_index;
      end else if (issue) begin
        pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      return_valid_q <= '0;
      return_bank_q  <= '0;
    end else begin
      return_valid_q <= {return_valid_q[READ_LATENCY-2:0], issue};
      return_bank_q  <= {return_bank_q[READ_LATENCY-2:0], index_q[1:0]};
    end
  end

  assign log_read_valid = return_valid_q[READ_LATENCY-1];
  assign log_read_data  = bank_rdata[return_bank_q[READ_LATENCY-1]];

endmodule

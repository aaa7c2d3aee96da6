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

  logic [3:0][1:0]              rank;
  logic [3:0][1:0]              target;
  logic [3:0]                   bank_open;
  logic [3:0][1:0]              source;
  logic [3:0][3:0]              claim;
  logic [9:0]                   row;
  logic [9:0]                   next_row;
  logic [2:0]                   granted;
  logic                         issue;

  // ------------------------------------------------------------------------
  // Allocation
  // ------------------------------------------------------------------------
  // Requesters take slots W, W+1 and onward in rotating order from queue
  // rotate_q. Slot W+k lands in bank (W+k) mod 4, so each queue's bank
  // follows from its rank among the requesters.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      rank[q] = '0;
      for (int p = 0; p < 4; p++) begin
        if (request[p] && 2'(p - rotate_q) < 2'(q - rotate_q)) begin
          rank[q] = rank[q] + 1'b1;
        end
      end
      target[q] = count_q[1:0] + rank[q];
    end
  end

  // A bank is open while its slot this cycle is below 4096
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = !count_q[12] && !(&count_q[11:2] && 2'(b) < count_q[1:0]);
    end
  end

  // A bank with no claim takes its source as if every queue requested
  for (genvar b = 0; b < 4; b++) begin : g_claim
    for (genvar q = 0; q < 4; q++) begin : g_queue
      assign claim[b][q] = request[q] && target[q] == 2'(b);
    end

    always_comb begin
      source[b] = 2'(b) - count_q[1:0] + rotate_q;
      for (int q = 0; q < 4; q++) begin
        if (claim[b][q]) begin
          source[b] = 2'(q);
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      grant[q] = request[q] && bank_open[target[q]];
    end
  end

  assign granted = 3'(grant[0]) + 3'(grant[1]) + 3'(grant[2]) + 3'(grant[3]);

  // ------------------------------------------------------------------------
  // Bank inputs
  // ------------------------------------------------------------------------
  // Banks below W mod 4 take their slot in the next row
  assign row      = count_q[11:2];
  assign next_row = count_q[11:2] + 1'b1;
  assign issue    = pending_q && !bank_write[index_q[1:0]];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = |claim[b] && bank_open[b];
      bank_read[b]  = issue && index_q[1:0] == 2'(b);
      bank_wdata[b] = head[source[b]];
      if (bank_read[b]) begin
        bank_addr[b] = index_q[11:2];
      end else if (2'(b) < count_q[1:0]) begin
        bank_addr[b] = next_row;
      end else begin
        bank_addr[b] = row;
      end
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
    end else begin
      if (log_clear) begin
        count_q   <= '0;
        rotate_q  <= '0;
        records_q <= '0;
      end else begin
        count_q  <= count_q + 13'(granted);
        rotate_q <= rotate_q + 2'(|grant);
        for (int q = 0; q < 4; q++) begin
          records_q[q] <= records_q[q] + 13'(grant[q]);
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

// ============================================================================
// tpe_merge_queue.sv    Per-site record queue, two in, one out
// ============================================================================

module tpe_merge_queue #(
  parameter int DEPTH = 6
) (
  input  logic        pat_clk,
  input  logic        pat_rst_n,
  input  logic        rec0_valid,
  input  logic        rec1_valid,
  input  logic [63:0] rec0,
  input  logic [63:0] rec1,
  output logic        request,
  output logic [63:0] head,
  input  logic        grant,
  output logic        empty,
  output logic        overflow
);

  logic [DEPTH-1:0][63:0] entry_q;
  logic [DEPTH-1:0]       write_q;
  logic [DEPTH-1:0]       read_q;
  logic [DEPTH:1]         fill_q;
  logic                   odd_q;
  logic                   overflow_q;

  logic                   room0;
  logic                   room1;
  logic                   push0;
  logic                   push1;
  logic                   plus2;
  logic                   plus1;
  logic                   minus1;
  logic [DEPTH+1:0]       fill;
  logic [DEPTH:1]         fill_next;
  logic [DEPTH-1:0]       second;
  logic [DEPTH-1:0]       third;
  logic [DEPTH-1:0]       write_next;
  logic                   odd_next;
  logic [63:0]            lane_even;
  logic [63:0]            lane_odd;
  logic [63:0]            first_entry_data;
  logic [DEPTH-1:0]       load;

  // ------------------------------------------------------------------------
  // Occupancy
  // ------------------------------------------------------------------------
  // fill_q is a thermometer, bit k set while k or more entries are held. A
  // grant frees its entry for a push in the same cycle, so grant enters each
  // decision at the last gate only.
  assign fill = {1'b0, fill_q, 1'b1};
  assign room0 = ~fill_q[DEPTH] | grant;
  assign room1 = ~fill_q[DEPTH-1] | (grant & ~fill_q[DEPTH]);
  assign push0 = rec0_valid & room0;
  assign push1 = rec1_valid & room1;

  assign plus2  = push1 & ~grant;
  assign plus1  = (push0 & ~push1 & ~grant) | (push1 & grant);
  assign minus1 = grant & ~push0;

  always_comb begin
    for (int k = 1; k <= DEPTH; k++) begin
      if (plus2) begin
        fill_next[k] = (k == 1) ? 1'b1 : fill[k-2];
      end else if (plus1) begin
        fill_next[k] = fill[k-1];
      end else if (minus1) begin
        fill_next[k] = fill[k+1];
      end else begin
        fill_next[k] = fill[k];
      end
    end
  end

  // ------------------------------------------------------------------------
  // One-hot pointers
  // ------------------------------------------------------------------------
  assign second     = {write_q[DEPTH-2:0], write_q[DEPTH-1]};
  assign third      = {second[DEPTH-2:0], second[DEPTH-1]};
  assign write_next = push1 ? third : push0 ? second : write_q;

  always_comb begin
    odd_next = 1'b0;
    for (int i = 1; i < DEPTH; i += 2) begin
      odd_next = odd_next | write_next[i];
    end
  end

  // ------------------------------------------------------------------------
  // Entry inputs
  // ------------------------------------------------------------------------
  // rec0 and rec1 land in neighbouring entries of opposite parity, so two
  // shared lanes serve every entry. With an odd depth entry 0 follows an
  // even entry, so it gets its own choice.
  assign lane_even        = odd_q ? rec1 : rec0;
  assign lane_odd         = odd_q ? rec0 : rec1;
  assign first_entry_data = (DEPTH % 2 == 1) ? (write_q[DEPTH-1] ? rec1 : rec0) : lane_even;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      load[i] = (push0 & write_q[i]) | (push1 & second[i]);
    end
  end

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------
  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      entry_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (load[i]) begin
          if (i == 0) begin
            entry_q[i] <= first_entry_data;
          end else if (i % 2 == 0) begin
            entry_q[i] <= lane_even;
          end else begin
            entry_q[i] <= lane_odd;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pointers and flags
  // ------------------------------------------------------------------------
  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      write_q    <= DEPTH'(1);
      read_q     <= DEPTH'(1);
      fill_q     <= '0;
      odd_q      <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      write_q    <= write_next;
      fill_q     <= fill_next;
      odd_q      <= odd_next;
      overflow_q <= (rec0_valid & ~push0) | (rec1_valid & ~push1);
      if (grant) begin
        read_q <= {read_q[DEPTH-2:0], read_q[DEPTH-1]};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry_q[i] & {64{read_q[i]}});
    end
  end

  assign request  = fill_q[1];
  assign empty    = !fill_q[1];
  assign overflow = overflow_q;

endmodule

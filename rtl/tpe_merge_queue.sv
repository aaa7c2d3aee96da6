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

  localparam int CW = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][63:0] entry_q;
  logic [DEPTH-1:0]       write_q;
  logic [DEPTH-1:0]       read_q;
  logic [CW-1:0]          count_q;
  logic                   request_q;
  logic                   overflow_q;

  logic [CW-1:0]          kept;
  logic                   push0;
  logic                   push1;
  logic [CW-1:0]          count_next;
  logic [DEPTH-1:0]       second;
  logic [DEPTH-1:0]       third;
  logic [DEPTH-1:0]       write_next;
  logic [DEPTH-1:0]       read_next;
  logic                   write_odd;
  logic [63:0]            lane_even;
  logic [63:0]            lane_odd;
  logic [63:0]            first_entry_data;
  logic [DEPTH-1:0]       load;

  // ------------------------------------------------------------------------
  // Occupancy
  // ------------------------------------------------------------------------
  assign kept       = count_q - CW'(grant);
  assign push0      = rec0_valid & (kept < CW'(DEPTH));
  assign push1      = rec1_valid & (kept < CW'(DEPTH - 1));
  assign count_next = kept + CW'(push0) + CW'(push1);

  // ------------------------------------------------------------------------
  // One-hot pointers
  // ------------------------------------------------------------------------
  assign second     = {write_q[DEPTH-2:0], write_q[DEPTH-1]};
  assign third      = {second[DEPTH-2:0], second[DEPTH-1]};
  assign write_next = push1 ? third : push0 ? second : write_q;
  assign read_next  = grant ? {read_q[DEPTH-2:0], read_q[DEPTH-1]} : read_q;

  // ------------------------------------------------------------------------
  // Entry inputs
  // ------------------------------------------------------------------------
  // rec0 and rec1 land in neighbouring entries of opposite parity, so two
  // shared lanes serve every entry. With an odd depth entry 0 follows an
  // even entry, so it gets its own choice.
  always_comb begin
    write_odd = 1'b0;
    for (int i = 1; i < DEPTH; i += 2) begin
      write_odd = write_odd | write_q[i];
    end
  end

  assign lane_even        = write_odd ? rec1 : rec0;
  assign lane_odd         = write_odd ? rec0 : rec1;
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
      count_q    <= '0;
      request_q  <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      write_q    <= write_next;
      read_q     <= read_next;
      count_q    <= count_next;
      request_q  <= count_next != '0;
      overflow_q <= (rec0_valid & !push0) | (rec1_valid & !push1);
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

  assign request  = request_q;
  assign empty    = !request_q;
  assign overflow = overflow_q;

endmodule

// ============================================================================
// tpe_page_queue.sv    Four-entry queue of open page addresses
// ============================================================================

module tpe_page_queue (
  input  logic        site_clk,
  input  logic        pat_rst_n,
  input  logic        clear,
  input  logic        push,
  input  logic [23:0] push_row,
  input  logic        pop,
  output logic        head_valid,
  output logic [23:0] head,
  output logic        overrun
);

  localparam int DEPTH = 4;
  localparam int SLOTS = 5;

  logic [SLOTS-1:0][23:0] entry_q;
  logic [2:0]             write_q;
  logic [2:0]             read_q;
  logic [2:0]             count_q;

  logic                   full;
  logic                   taken;
  logic                   stored;
  logic [2:0]             write_next;
  logic [2:0]             read_next;

  // ------------------------------------------------------------------------
  // Occupancy
  // ------------------------------------------------------------------------
  // A pop frees its entry in time for a push at the same edge, which is what
  // lets a 32-cycle round trip run with 8-vector pages.
  assign head_valid = count_q != 3'd0;
  assign full       = count_q == 3'(DEPTH);
  assign taken      = pop & head_valid;
  assign stored     = push & (!full | taken);
  assign overrun    = push & full & !taken;
  assign head       = entry_q[read_q];
  assign write_next = (write_q == 3'(SLOTS - 1)) ? 3'd0 : write_q + 3'd1;
  assign read_next  = (read_q == 3'(SLOTS - 1)) ? 3'd0 : read_q + 3'd1;

  always_ff @(posedge site_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end
    else if (clear) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end
    else begin
      if (stored) begin
        write_q <= write_next;
      end
      if (taken) begin
        read_q <= read_next;
      end
      count_q <= count_q + 3'(stored) - 3'(taken);
    end
  end

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------
  // One slot more than the depth is always free at the write pointer, so it
  // loads the row in every cycle and the data write waits for neither the
  // push nor the pop decision.
  always_ff @(posedge site_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      entry_q <= '0;
    end
    else begin
      entry_q[write_q] <= push_row;
    end
  end

endmodule

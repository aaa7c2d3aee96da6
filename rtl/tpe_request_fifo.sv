// ============================================================================
// tpe_request_fifo.sv    Eight-entry request FIFO from host_clk to pat_clk
// ============================================================================

module tpe_request_fifo #(
  parameter int WIDTH = 83
) (
  input  logic             host_clk,
  input  logic             host_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             pat_clk,
  input  logic             pat_rst_n,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0] entry_q [8];
  logic [3:0]       write_binary_q;
  logic [3:0]       write_gray_q;
  logic [3:0]       read_gray_host;
  logic [3:0]       write_binary_next;
  logic             write;
  logic [3:0]       read_binary_q;
  logic [3:0]       read_gray_q;
  logic [3:0]       write_gray_pat;
  logic [3:0]       read_binary_next;

  // ------------------------------------------------------------------------
  // Write side (host_clk)
  // ------------------------------------------------------------------------
  tpe_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_host)
  );

  assign full              = (write_gray_q == {~read_gray_host[3:2], read_gray_host[1:0]});
  assign write             = push & ~full;
  assign write_binary_next = write_binary_q + 4'd1;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      write_binary_q <= 4'd0;
      write_gray_q   <= 4'd0;
    end
    else if (write) begin
      write_binary_q <= write_binary_next;
      write_gray_q   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        entry_q[i] <= '0;
      end
    end
    else if (write) begin
      entry_q[write_binary_q[2:0]] <= push_data;
    end
  end

  // ------------------------------------------------------------------------
  // Read side (pat_clk)
  // ------------------------------------------------------------------------
  tpe_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk   (pat_clk),
    .rst_n (pat_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_pat)
  );

  assign empty            = (read_gray_q == write_gray_pat);
  assign read_binary_next = read_binary_q + 4'd1;

  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      read_binary_q <= 4'd0;
      read_gray_q   <= 4'd0;
    end
    else if (pop & ~empty) begin
      read_binary_q <= read_binary_next;
      read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Entries are read across the crossing only once their pointer has been
  // synchronized, so they are stable when sampled.
  assign head = entry_q[read_binary_q[2:0]];

endmodule

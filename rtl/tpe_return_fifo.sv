// ============================================================================
// tpe_return_fifo.sv    Eight-entry return FIFO from ret_clk to pat_clk
// ============================================================================

module tpe_return_fifo (
  input  logic       ret_clk,
  input  logic       ret_wr_rst_n,
  input  logic [7:0] write_data,
  input  logic       pat_clk,
  input  logic       ret_rd_rst_n,
  output logic [7:0] read_data,
  output logic       slip
);

  logic [7:0][7:0] entry_q;
  logic [3:0]      write_q;
  logic [3:0]      write_gray_q;
  logic [3:0]      write_next;

  logic [3:0]      write_gray_sync;
  logic [3:0]      write_seen;
  logic [3:0]      read_q;
  logic            reading_q;
  logic            slip_q;
  logic [3:0]      distance;
  logic            advance;

  // ------------------------------------------------------------------------
  // Write side, ret_clk
  // ------------------------------------------------------------------------
  // One sample is written on every edge, whatever the fill.
  assign write_next = write_q + 4'd1;

  always_ff @(posedge ret_clk or negedge ret_wr_rst_n) begin
    if (!ret_wr_rst_n) begin
      entry_q      <= '0;
      write_q      <= '0;
      write_gray_q <= '0;
    end
    else begin
      entry_q[write_q[2:0]] <= write_data;
      write_q               <= write_next;
      write_gray_q          <= write_next ^ (write_next >> 1);
    end
  end

  // ------------------------------------------------------------------------
  // Pointer crossing
  // ------------------------------------------------------------------------
  tpe_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_write_sync (
    .clk   (pat_clk),
    .rst_n (ret_rd_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_sync)
  );

  assign write_seen[3] = write_gray_sync[3];
  assign write_seen[2] = write_seen[3] ^ write_gray_sync[2];
  assign write_seen[1] = write_seen[2] ^ write_gray_sync[1];
  assign write_seen[0] = write_seen[1] ^ write_gray_sync[0];

  // ------------------------------------------------------------------------
  // Read side, pat_clk
  // ------------------------------------------------------------------------
  // Reading starts in the cycle that first sees two entries and then never
  // pauses, so the return samples keep a fixed distance to the delay line.
  // The synchronizer hides about two more, so the real fill settles near
  // four of eight and a drift of two cycles either way stays inside.
  assign distance = write_seen - read_q;
  assign advance  = reading_q | (distance >= 4'd2);

  always_ff @(posedge pat_clk or negedge ret_rd_rst_n) begin
    if (!ret_rd_rst_n) begin
      read_q    <= '0;
      reading_q <= 1'b0;
      slip_q    <= 1'b0;
    end
    else begin
      if (advance) begin
        read_q <= read_q + 4'd1;
      end
      reading_q <= advance;
      slip_q    <= reading_q & ((distance == 4'd0) | (distance >= 4'd5));
    end
  end

  // Held entries cross here under a one-period max delay.
  assign read_data = entry_q[read_q[2:0]];
  assign slip      = slip_q;

endmodule

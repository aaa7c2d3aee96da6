// ============================================================================
// tpe_host_transmitter.sv    Outbound READ_DATA and drain frames
// ============================================================================

module tpe_host_transmitter (
  input  logic             host_clk,
  input  logic             host_rst_n,
  input  logic             local_read_valid,
  input  logic [79:0]      local_read_data,
  input  logic             resp_valid,
  input  logic [79:0]      resp_data,
  output logic             read_busy,
  input  logic             drain_pause,
  input  logic [1:0]       drain_valid,
  input  logic [1:0][31:0] drain_entry,
  output logic [1:0]       drain_pop,
  output logic [7:0]       txd,
  output logic             tx_valid
);

  localparam logic [7:0] CODE_READ_DATA = 8'h82;
  localparam logic [6:0] CODE_DRAIN     = 7'b1101_000;

  // ------------------------------------------------------------------------
  // Frame selection at a frame boundary
  // ------------------------------------------------------------------------
  logic [3:0] remaining_q;
  logic       read_frame_q;
  logic       read_ready_q;
  logic       next_fifo_q;
  logic       boundary;
  logic [1:0] drain_ready;
  logic       drain_fifo;
  logic       start_read;
  logic       start_drain;

  assign boundary    = (remaining_q == 4'd0);
  assign drain_ready = drain_valid & {2{~drain_pause}};
  assign drain_fifo  = drain_ready[next_fifo_q] ? next_fifo_q : ~next_fifo_q;
  assign start_read  = boundary & read_ready_q;
  assign start_drain = boundary & ~read_ready_q & (|drain_ready);

  assign drain_pop[0] = start_drain & ~drain_fifo;
  assign drain_pop[1] = start_drain & drain_fifo;

  // A read stays outstanding through the cycle in which its last byte is on
  // txd. The receiver decides one cycle after a packet's last byte, so the
  // flag is stretched by that cycle.
  logic read_last_q;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_last_q <= 1'b0;
    end
    else begin
      read_last_q <= read_frame_q & boundary;
    end
  end

  assign read_busy = read_ready_q | read_frame_q | read_last_q;

  // ------------------------------------------------------------------------
  // Frame bodies
  // ------------------------------------------------------------------------
  // Each body shifts in the cycles in which its frame sends a body byte.
  // The shift enables are registered a cycle ahead, so the wide bodies see
  // only flip-flops on their enables.
  logic [79:0] read_body_q;
  logic [31:0] drain_body_q;
  logic        read_shift_q;
  logic        drain_shift_q;
  logic        body_left;

  assign body_left = (remaining_q > 4'd1);

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_shift_q  <= 1'b0;
      drain_shift_q <= 1'b0;
    end
    else begin
      read_shift_q  <= start_read | (read_frame_q & body_left);
      drain_shift_q <= start_drain | (~read_frame_q & body_left);
    end
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_ready_q <= 1'b0;
    end
    else if (resp_valid | local_read_valid) begin
      read_ready_q <= 1'b1;
    end
    else if (start_read) begin
      read_ready_q <= 1'b0;
    end
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_body_q <= '0;
    end
    else if (resp_valid) begin
      read_body_q <= resp_data;
    end
    else if (local_read_valid) begin
      read_body_q <= local_read_data;
    end
    else if (read_shift_q) begin
      read_body_q <= {read_body_q[71:0], 8'd0};
    end
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      drain_body_q <= '0;
    end
    else if (start_drain) begin
      drain_body_q <= drain_entry[drain_fifo];
    end
    else if (drain_shift_q) begin
      drain_body_q <= {drain_body_q[23:0], 8'd0};
    end
  end

  // ------------------------------------------------------------------------
  // Byte output
  // ------------------------------------------------------------------------
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      remaining_q  <= 4'd0;
      read_frame_q <= 1'b0;
      next_fifo_q  <= 1'b0;
      txd          <= 8'd0;
      tx_valid     <= 1'b0;
    end
    else if (start_read) begin
      remaining_q  <= 4'd10;
      read_frame_q <= 1'b1;
      txd          <= CODE_READ_DATA;
      tx_valid     <= 1'b1;
    end
    else if (start_drain) begin
      remaining_q  <= 4'd4;
      read_frame_q <= 1'b0;
      next_fifo_q  <= ~drain_fifo;
      txd          <= {CODE_DRAIN, drain_fifo};
      tx_valid     <= 1'b1;
    end
    else if (~boundary) begin
      remaining_q <= remaining_q - 4'd1;
      txd         <= read_frame_q ? read_body_q[79:72] : drain_body_q[31:24];
      tx_valid    <= 1'b1;
    end
    else begin
      read_frame_q <= 1'b0;
      txd          <= 8'd0;
      tx_valid     <= 1'b0;
    end
  end

endmodule

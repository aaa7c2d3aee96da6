// ============================================================================
// tpe_config_bridge.sv    Request FIFO, register bus master, response crossing
// ============================================================================

module tpe_config_bridge (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        req_push,
  input  logic [82:0] req_data,
  output logic        req_full,
  output logic        resp_valid,
  output logic [79:0] resp_data,
  input  logic        pat_clk,
  input  logic        pat_rst_n,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [63:0] bus_wdata,
  input  logic [63:0] bus_rdata,
  output logic        log_read,
  output logic [11:0] log_index,
  input  logic        log_read_valid,
  input  logic [63:0] log_read_data
);

  import tpe_pkg::*;

  // ------------------------------------------------------------------------
  // Request FIFO
  // ------------------------------------------------------------------------
  logic        empty;
  logic [82:0] head;
  logic        take;

  tpe_request_fifo #(
    .WIDTH (83)
  ) u_request_fifo (
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .push       (req_push),
    .push_data  (req_data),
    .full       (req_full),
    .pat_clk    (pat_clk),
    .pat_rst_n  (pat_rst_n),
    .pop        (take),
    .empty      (empty),
    .head       (head)
  );

  // One request per cycle, never held back
  assign take = ~empty;

  // ------------------------------------------------------------------------
  // Bus master
  // ------------------------------------------------------------------------
  logic [2:0]  head_op;
  logic [15:0] head_addr;
  logic [63:0] head_data;
  logic        head_read;
  logic        head_log;

  assign head_op   = head[82:80];
  assign head_addr = head[79:64];
  assign head_data = head[63:0];
  assign head_read = (head_op == OP_READ);
  assign head_log  = (head_addr[15:12] == ADDR_LOG_BASE[15:12]);

  // Address and data are gated by take, so nothing crosses from the FIFO
  // entries while their pointer is not yet synchronized.
  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      bus_valid <= 1'b0;
      bus_write <= 1'b0;
      bus_addr  <= 16'd0;
      bus_wdata <= 64'd0;
      log_read  <= 1'b0;
      log_index <= 12'd0;
    end
    else begin
      bus_valid <= take & ~(head_read & head_log);
      bus_write <= take & ~head_read;
      bus_addr  <= head_addr & {16{take}};
      bus_wdata <= head_data & {64{take}};
      log_read  <= take & head_read & head_log;
      log_index <= head_addr[11:0] & {12{take}};
    end
  end

  // ------------------------------------------------------------------------
  // Read return
  // ------------------------------------------------------------------------
  logic        read_stage1_q;
  logic        read_stage2_q;
  logic [15:0] read_addr_q;
  logic        send;
  logic [79:0] send_data;

  // Register read data is on bus_rdata two cycles after the request cycle.
  // The read address is taken from the bus register, so that the FIFO head
  // decode does not reach its enables.
  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      read_stage1_q <= 1'b0;
      read_stage2_q <= 1'b0;
      read_addr_q   <= 16'd0;
    end
    else begin
      read_stage1_q <= bus_valid & ~bus_write;
      read_stage2_q <= read_stage1_q;
      if ((bus_valid & ~bus_write) | log_read) begin
        read_addr_q <= bus_addr;
      end
    end
  end

  assign send      = read_stage2_q | log_read_valid;
  assign send_data = {read_addr_q, read_stage2_q ? bus_rdata : log_read_data};

  tpe_response_crossing u_response_crossing (
    .pat_clk    (pat_clk),
    .pat_rst_n  (pat_rst_n),
    .send       (send),
    .send_data  (send_data),
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .resp_valid (resp_valid),
    .resp_data  (resp_data)
  );

endmodule

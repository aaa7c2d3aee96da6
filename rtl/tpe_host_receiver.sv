// ============================================================================
// tpe_host_receiver.sv    Inbound packet decoder and host registers
// ============================================================================

module tpe_host_receiver (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic [7:0]  rxd,
  input  logic        rx_valid,
  input  logic        pat_in_reset,
  input  logic        test_mode,
  output logic        req_push,
  output logic [82:0] req_data,
  input  logic        req_full,
  input  logic        resp_valid,
  input  logic        read_busy,
  output logic        local_read_valid,
  output logic [79:0] local_read_data,
  output logic        soft_pat_reset,
  output logic        soft_ret_reset,
  output logic        drain_pause
);

  import tpe_pkg::*;

  localparam logic [7:0] CODE_WRITE = 8'h01;
  localparam logic [7:0] CODE_READ  = 8'h02;
  localparam logic [7:0] CODE_LOAD  = 8'h03;
  localparam logic [7:0] CODE_START = 8'h04;
  localparam logic [7:0] CODE_STOP  = 8'h05;
  localparam logic [7:0] CODE_CLEAR = 8'h06;

  // ------------------------------------------------------------------------
  // Byte collection
  // ------------------------------------------------------------------------
  logic [3:0]  remaining_q;
  logic [2:0]  code_q;
  logic [79:0] field_q;
  logic        packet_done_q;
  logic [3:0]  field_bytes;
  logic        code_byte;
  logic        bad_code;

  // Bytes that follow each code byte
  always_comb begin
    case (rxd)
      CODE_WRITE: field_bytes = 4'd6;
      CODE_READ:  field_bytes = 4'd2;
      CODE_LOAD:  field_bytes = 4'd10;
      CODE_START: field_bytes = 4'd1;
      CODE_STOP:  field_bytes = 4'd1;
      CODE_CLEAR: field_bytes = 4'd1;
      default:    field_bytes = 4'd0;
    endcase
  end

  assign code_byte = rx_valid & (remaining_q == 4'd0);
  assign bad_code  = code_byte & (field_bytes == 4'd0);

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      remaining_q   <= 4'd0;
      code_q        <= 3'd0;
      packet_done_q <= 1'b0;
    end
    else begin
      packet_done_q <= rx_valid & (remaining_q == 4'd1);
      if (code_byte) begin
        remaining_q <= field_bytes;
        code_q      <= rxd[2:0];
      end
      else if (rx_valid) begin
        remaining_q <= remaining_q - 4'd1;
      end
    end
  end

  // The last field byte ends up in bits 7:0, so each code finds its fields
  // at fixed positions counted from the bottom.
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      field_q <= '0;
    end
    else if (rx_valid & ~code_byte) begin
      field_q <= {field_q[71:0], rxd};
    end
  end

  // ------------------------------------------------------------------------
  // Packet decode
  // ------------------------------------------------------------------------
  logic        is_write;
  logic        is_read;
  logic        is_load;
  logic [15:0] address;
  logic [63:0] data;
  logic        local_access;

  assign is_write = (code_q == CODE_WRITE[2:0]);
  assign is_read  = (code_q == CODE_READ[2:0]);
  assign is_load  = (code_q == CODE_LOAD[2:0]);

  always_comb begin
    case (code_q)
      CODE_WRITE[2:0]: address = field_q[47:32];
      CODE_READ[2:0]:  address = field_q[15:0];
      CODE_LOAD[2:0]:  address = {3'b001, 2'b00, field_q[79:78], field_q[72:64]};
      CODE_START[2:0]: address = ADDR_CMD_START;
      CODE_STOP[2:0]:  address = ADDR_CMD_STOP;
      default:         address = ADDR_CMD_CLEAR;
    endcase
  end

  always_comb begin
    if (is_load) begin
      data = field_q[63:0];
    end
    else if (is_write) begin
      data = {32'd0, field_q[31:0]};
    end
    else if (is_read) begin
      data = '0;
    end
    else begin
      data = {56'd0, field_q[7:0]};
    end
  end

  assign local_access = (is_write | is_read) & (address[15:8] == ADDR_HOST_CONTROL[15:8]);

  // ------------------------------------------------------------------------
  // Acceptance
  // ------------------------------------------------------------------------
  logic read_wait_q;
  logic outstanding;
  logic read_dropped;
  logic pattern_blocked;
  logic pat_soft_reset;
  logic request_dropped;
  logic accept;
  logic local_read;
  logic local_write;

  assign outstanding     = read_wait_q | read_busy | local_read_valid;
  assign read_dropped    = packet_done_q & is_read & outstanding;
  // In test mode every domain's reset comes from rst_n alone, so the
  // pattern domain's soft-reset bit neither resets nor blocks it.
  assign pat_soft_reset  = soft_pat_reset & ~test_mode;
  assign pattern_blocked = pat_soft_reset | pat_in_reset | req_full;
  assign request_dropped = packet_done_q & ~local_access & ~read_dropped & pattern_blocked;

  assign accept      = packet_done_q & ~local_access & ~read_dropped & ~pattern_blocked;
  assign local_write = packet_done_q & local_access & is_write;
  assign local_read  = packet_done_q & local_access & is_read & ~outstanding;

  // A read into the pattern domain waits for its response. A reset of that
  // domain clears the crossing, so the wait ends there without a frame.
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_wait_q <= 1'b0;
    end
    else if (accept & is_read) begin
      read_wait_q <= 1'b1;
    end
    else if (resp_valid | pat_soft_reset | pat_in_reset) begin
      read_wait_q <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // HOST_CONTROL and HOST_STATUS
  // ------------------------------------------------------------------------
  logic [2:0] control_q;
  logic [2:0] status_q;
  logic [2:0] status_set;
  logic [2:0] status_clear;

  assign status_set   = {request_dropped, bad_code, read_dropped};
  assign status_clear = (local_write & (address[7:0] == ADDR_HOST_STATUS[7:0])) ? data[2:0] : 3'b000;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      control_q <= 3'b000;
      status_q  <= 3'b000;
    end
    else begin
      if (local_write & (address[7:0] == ADDR_HOST_CONTROL[7:0])) begin
        control_q <= data[2:0];
      end
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  assign soft_pat_reset = control_q[0];
  assign soft_ret_reset = control_q[1];
  assign drain_pause    = control_q[2];

  // ------------------------------------------------------------------------
  // Request register
  // ------------------------------------------------------------------------
  // Accepted packets leave through a register, so that the decode stays
  // apart from the request FIFO entries and the transmitter's frame body. A
  // host-domain read carries its register value in the low data bits.
  logic [2:0]  local_value;
  logic [63:0] payload;

  always_comb begin
    if (address[7:0] == ADDR_HOST_CONTROL[7:0]) begin
      local_value = control_q;
    end
    else if (address[7:0] == ADDR_HOST_STATUS[7:0]) begin
      local_value = status_q;
    end
    else begin
      local_value = 3'b000;
    end
  end

  always_comb begin
    payload = data;
    if (local_access & is_read) begin
      payload[2:0] = local_value;
    end
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      req_push         <= 1'b0;
      local_read_valid <= 1'b0;
      req_data         <= '0;
    end
    else begin
      req_push         <= accept;
      local_read_valid <= local_read;
      req_data         <= {is_read ? OP_READ : OP_WRITE, address, payload};
    end
  end

  assign local_read_data = req_data[79:0];

endmodule

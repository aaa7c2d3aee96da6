// ============================================================================
// tpe_pkg.sv    Shared constants of Blida-TPE
// ============================================================================

package tpe_pkg;

  // ---------------------------------------------------------------- sizes ---
  localparam int SITES       = 4;
  localparam int LOG_RECORDS = 4096;

  // --------------------------------------------------------- record kinds ---
  localparam logic [2:0] KIND_RUN   = 3'd0;
  localparam logic [2:0] KIND_FAIL  = 3'd1;
  localparam logic [2:0] KIND_PAGE  = 3'd2;
  localparam logic [2:0] KIND_START = 3'd4;
  localparam logic [2:0] KIND_STOP  = 3'd5;
  localparam logic [2:0] KIND_HALT  = 3'd6;

  // ------------------------------------------------------ delay line tokens -
  localparam logic [1:0] TOKEN_NONE  = 2'd0;
  localparam logic [1:0] TOKEN_START = 2'd1;
  localparam logic [1:0] TOKEN_STOP  = 2'd2;
  localparam logic [1:0] TOKEN_HALT  = 2'd3;

  // ------------------------------------------------------------ flow codes ---
  localparam logic [2:0] FLOW_NEXT  = 3'd0;
  localparam logic [2:0] FLOW_JUMP  = 3'd1;
  localparam logic [2:0] FLOW_LOOP0 = 3'd2;
  localparam logic [2:0] FLOW_LOOP1 = 3'd3;
  localparam logic [2:0] FLOW_SET0  = 3'd4;
  localparam logic [2:0] FLOW_SET1  = 3'd5;
  localparam logic [2:0] FLOW_END   = 3'd7;

  // ----------------------------------------------------- request FIFO ops ---
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ  = 3'd2;

  // ------------------------------------------------------------ addresses ---
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_STATUS       = 16'h0001;
  localparam logic [15:0] ADDR_WRITE_COUNT  = 16'h0002;
  localparam logic [15:0] ADDR_T2           = 16'h0003;
  localparam logic [15:0] ADDR_DRAIN_T      = 16'h0004;
  localparam logic [15:0] ADDR_DRAIN_FILL   = 16'h0005;
  localparam logic [15:0] ADDR_CMD_START    = 16'h0010;
  localparam logic [15:0] ADDR_CMD_STOP     = 16'h0011;
  localparam logic [15:0] ADDR_CMD_CLEAR    = 16'h0012;
  localparam logic [15:0] ADDR_SITE_BASE    = 16'h0100;
  localparam logic [15:0] ADDR_PATTERN_BASE = 16'h2000;
  localparam logic [15:0] ADDR_HOST_CONTROL = 16'h4000;
  localparam logic [15:0] ADDR_HOST_STATUS  = 16'h4001;
  localparam logic [15:0] ADDR_LOG_BASE     = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h5450_4531;

  // ------------------------------------------------------ capacity limits ---
  // Largest legal thresholds, from the reserve derivation in the specification
  localparam logic [11:0] T2_MAX      = 12'd3928;
  localparam logic [10:0] DRAIN_T_MAX = 11'd1003;

endpackage

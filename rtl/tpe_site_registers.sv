// ============================================================================
// tpe_site_registers.sv    Site registers, flags and bus responder
// ============================================================================

module tpe_site_registers #(
  parameter int SITE = 0
) (
  input  logic        pat_clk,
  input  logic        pat_rst_n,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [63:0] bus_wdata,
  output logic [63:0] bus_rdata,
  input  logic [63:0] fetch,
  output logic        host_access,
  output logic        host_write,
  output logic [8:0]  host_addr,
  output logic [8:0]  start_pc,
  output logic [4:0]  tap_select,
  output logic [11:0] threshold,
  input  logic [12:0] records,
  input  logic        start,
  input  logic        running,
  input  logic        busy,
  input  logic        page_mode,
  input  logic        slip,
  input  logic        overrun,
  input  logic        start_ignored,
  input  logic        drain_dropped,
  input  logic        flags_clear
);

  localparam logic [11:0] SITE_PAGE    = 12'h010 + 12'(SITE);
  localparam logic [6:0]  PATTERN_PAGE = 7'h10 + 7'(SITE);

  localparam logic [3:0] OFFSET_START_PC   = 4'h0;
  localparam logic [3:0] OFFSET_ROUND_TRIP = 4'h1;
  localparam logic [3:0] OFFSET_T1         = 4'h2;
  localparam logic [3:0] OFFSET_RECORDS    = 4'h3;
  localparam logic [3:0] OFFSET_STATUS     = 4'h4;

  logic [8:0]  start_pc_q;
  logic [4:0]  tap_q;
  logic [11:0] threshold_q;
  logic        slip_flag_q;
  logic        overrun_flag_q;
  logic        refused_flag_q;
  logic        ignored_flag_q;
  logic        dropped_flag_q;

  logic        read_q;
  logic [3:0]  offset_q;
  logic        pattern_read_q;
  logic [63:0] rdata_q;
  logic        pattern_data_q;

  logic        site_hit;
  logic        pattern_hit;
  logic        refused;
  logic        round_trip_legal;
  logic [5:0]  round_trip;
  logic [7:0]  status;
  logic [63:0] value;

  // ------------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------------
  // A start in the same cycle takes the macro for its first fetch, so a
  // pattern access then is refused like one to a running site.
  assign site_hit    = bus_valid & (bus_addr[15:4] == SITE_PAGE);
  assign pattern_hit = bus_valid & (bus_addr[15:9] == PATTERN_PAGE);
  assign refused     = pattern_hit & (busy | start);

  assign host_access = pattern_hit & !refused;
  assign host_write  = bus_write;
  assign host_addr   = bus_addr[8:0];

  // ------------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------------
  // The round trip is kept as its tap index. Values outside 1 to 32 are not
  // taken.
  assign round_trip_legal = (bus_wdata[5:0] != 6'd0) & (bus_wdata[5:0] <= 6'd32);

  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      start_pc_q  <= '0;
      tap_q       <= '0;
      threshold_q <= 12'd4095;
    end
    else if (site_hit & bus_write) begin
      if (bus_addr[3:0] == OFFSET_START_PC) begin
        start_pc_q <= bus_wdata[8:0];
      end
      if (bus_addr[3:0] == OFFSET_ROUND_TRIP && round_trip_legal) begin
        tap_q <= 5'(bus_wdata[5:0] - 6'd1);
      end
      if (bus_addr[3:0] == OFFSET_T1) begin
        threshold_q <= bus_wdata[11:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sticky flags
  // ------------------------------------------------------------------------
  // An event in the cycle of a clear is kept.
  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      slip_flag_q    <= 1'b0;
      overrun_flag_q <= 1'b0;
      refused_flag_q <= 1'b0;
      ignored_flag_q <= 1'b0;
      dropped_flag_q <= 1'b0;
    end
    else begin
      slip_flag_q    <= slip | (slip_flag_q & !flags_clear);
      overrun_flag_q <= overrun | (overrun_flag_q & !flags_clear);
      refused_flag_q <= refused | (refused_flag_q & !flags_clear);
      ignored_flag_q <= start_ignored | (ignored_flag_q & !flags_clear);
      dropped_flag_q <= drain_dropped | (dropped_flag_q & !flags_clear);
    end
  end

  // ------------------------------------------------------------------------
  // Read pipeline
  // ------------------------------------------------------------------------
  // Register data leaves from rdata_q. Pattern words leave from the fetch
  // register, which holds the word read at the edge after the request.
  assign round_trip = 6'(tap_q) + 6'd1;
  assign status     = {dropped_flag_q, ignored_flag_q, refused_flag_q, overrun_flag_q, slip_flag_q, page_mode, busy, running};

  always_comb begin
    value = '0;
    if (read_q) begin
      case (offset_q)
        OFFSET_START_PC:   value = 64'(start_pc_q);
        OFFSET_ROUND_TRIP: value = 64'(round_trip);
        OFFSET_T1:         value = 64'(threshold_q);
        OFFSET_RECORDS:    value = 64'(records);
        OFFSET_STATUS:     value = 64'(status);
        default:           value = '0;
      endcase
    end
  end

  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      read_q         <= 1'b0;
      offset_q       <= '0;
      pattern_read_q <= 1'b0;
      rdata_q        <= '0;
      pattern_data_q <= 1'b0;
    end
    else begin
      read_q         <= site_hit & !bus_write;
      offset_q       <= bus_addr[3:0];
      pattern_read_q <= host_access & !bus_write;
      rdata_q        <= value;
      pattern_data_q <= pattern_read_q;
    end
  end

  assign bus_rdata = rdata_q | (pattern_data_q ? fetch : 64'd0);

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------
  assign start_pc   = start_pc_q;
  assign tap_select = tap_q;
  assign threshold  = threshold_q;

endmodule

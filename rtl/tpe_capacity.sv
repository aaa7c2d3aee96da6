// ============================================================================
// tpe_capacity.sv    Global registers, commands and capacity halt
// ============================================================================

module tpe_capacity
  import tpe_pkg::*;
(
  input  logic             pat_clk,
  input  logic             pat_rst_n,
  input  logic             bus_valid,
  input  logic             bus_write,
  input  logic [15:0]      bus_addr,
  input  logic [63:0]      bus_wdata,
  output logic [63:0]      bus_rdata,
  input  logic [12:0]      write_count,
  input  logic [1:0][10:0] drain_fill,
  input  logic [3:0]       site_running,
  input  logic [3:0]       site_busy,
  input  logic [3:0]       queue_empty,
  input  logic             log_full,
  input  logic             queue_overflow,
  output logic             halt,
  output logic [3:0]       site_start,
  output logic [3:0]       site_stop,
  output logic [3:0]       site_flags_clear,
  output logic             log_clear
);

  localparam logic [3:0] REVISION = 4'd2;

  logic        halt_q;
  logic        halt_log_q;
  logic        halt_drain_q;
  logic        halted_log_q;
  logic        halted_drain_q;
  logic [11:0] t2_q;
  logic [10:0] drain_t_q;
  logic        log_full_q;
  logic        overflow_q;
  logic        start_refused_q;
  logic        limit_refused_q;
  logic        clear_refused_q;
  logic [3:0]  start_q;
  logic [3:0]  stop_q;
  logic [3:0]  flags_clear_q;
  logic        log_clear_q;
  logic [5:0]  read_select_q;
  logic [31:0] rdata_q;

  logic        write;
  logic        read;
  logic        write_t2;
  logic        write_drain_t;
  logic        write_start;
  logic        write_stop;
  logic        write_clear;
  logic        t2_refused;
  logic        drain_t_refused;
  logic        start_refused;
  logic        clear_allowed;
  logic        clear_log;
  logic        clear_refused;
  logic        log_over;
  logic        drain_over;
  logic        clear_history;
  logic [5:0]  read_select;
  logic [31:0] status;
  logic [31:0] read_value;

  // ------------------------------------------------------------------------
  // Bus decode
  // ------------------------------------------------------------------------
  assign write         = bus_valid & bus_write;
  assign read          = bus_valid & !bus_write;
  assign write_t2      = write && bus_addr == ADDR_T2;
  assign write_drain_t = write && bus_addr == ADDR_DRAIN_T;
  assign write_start   = write && bus_addr == ADDR_CMD_START;
  assign write_stop    = write && bus_addr == ADDR_CMD_STOP;
  assign write_clear   = write && bus_addr == ADDR_CMD_CLEAR;

  assign read_select[0] = read && bus_addr == ADDR_ID;
  assign read_select[1] = read && bus_addr == ADDR_STATUS;
  assign read_select[2] = read && bus_addr == ADDR_WRITE_COUNT;
  assign read_select[3] = read && bus_addr == ADDR_T2;
  assign read_select[4] = read && bus_addr == ADDR_DRAIN_T;
  assign read_select[5] = read && bus_addr == ADDR_DRAIN_FILL;

  // ------------------------------------------------------------------------
  // Halt and its causes
  // ------------------------------------------------------------------------
  assign log_over   = write_count > {1'b0, t2_q};
  assign drain_over = (drain_fill[0] > drain_t_q) | (drain_fill[1] > drain_t_q);

  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      halt_q       <= 1'b0;
      halt_log_q   <= 1'b0;
      halt_drain_q <= 1'b0;
    end else begin
      halt_q       <= log_over | drain_over;
      halt_log_q   <= log_over;
      halt_drain_q <= drain_over;
    end
  end

  assign halt = halt_q;

  // ------------------------------------------------------------------------
  // Halt history
  // ------------------------------------------------------------------------
  // Set from the cause registers, so a history bit follows its cause bit one
  // edge later. A cause still at 1 in the cycle of the clear keeps its bit.
  assign clear_history = write_clear && bus_wdata[5];

  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      halted_log_q   <= 1'b0;
      halted_drain_q <= 1'b0;
    end else begin
      halted_log_q   <= halt_log_q | (halted_log_q & !clear_history);
      halted_drain_q <= halt_drain_q | (halted_drain_q & !clear_history);
    end
  end

  // ------------------------------------------------------------------------
  // Thresholds
  // ------------------------------------------------------------------------
  // The whole 32-bit value is compared, so bits above the field also refuse
  assign t2_refused      = write_t2 && bus_wdata[31:0] > 32'(T2_MAX);
  assign drain_t_refused = write_drain_t && bus_wdata[31:0] > 32'(DRAIN_T_MAX);

  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      t2_q      <= T2_MAX;
      drain_t_q <= DRAIN_T_MAX;
    end else begin
      if (write_t2 && !t2_refused) begin
        t2_q <= bus_wdata[11:0];
      end
      if (write_drain_t && !drain_t_refused) begin
        drain_t_q <= bus_wdata[10:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------------
  assign start_refused = write_start && halt_q && bus_wdata[3:0] != '0;
  assign clear_allowed = site_running == '0 && site_busy == '0 && queue_empty == '1;
  assign clear_log     = write_clear && bus_wdata[4] && clear_allowed;
  assign clear_refused = write_clear && bus_wdata[4] && !clear_allowed;

  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      start_q       <= '0;
      stop_q        <= '0;
      flags_clear_q <= '0;
      log_clear_q   <= 1'b0;
    end else begin
      start_q       <= (write_start && !halt_q) ? bus_wdata[3:0] : '0;
      stop_q        <= write_stop ? bus_wdata[3:0] : '0;
      flags_clear_q <= write_clear ? bus_wdata[3:0] : '0;
      log_clear_q   <= clear_log;
    end
  end

  assign site_start       = start_q;
  assign site_stop        = stop_q;
  assign site_flags_clear = flags_clear_q;
  assign log_clear        = log_clear_q;

  // ------------------------------------------------------------------------
  // Sticky flags
  // ------------------------------------------------------------------------
  // A log clear that is carried out clears all five flags. An event in the
  // same cycle sets its flag again.
  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      log_full_q      <= 1'b0;
      overflow_q      <= 1'b0;
      start_refused_q <= 1'b0;
      limit_refused_q <= 1'b0;
      clear_refused_q <= 1'b0;
    end else begin
      log_full_q      <= log_full | (log_full_q & !clear_log);
      overflow_q      <= queue_overflow | (overflow_q & !clear_log);
      start_refused_q <= start_refused | (start_refused_q & !clear_log);
      limit_refused_q <= t2_refused | drain_t_refused | (limit_refused_q & !clear_log);
      clear_refused_q <= clear_refused | (clear_refused_q & !clear_log);
    end
  end

  // ------------------------------------------------------------------------
  // Read data, two cycles after the request
  // ------------------------------------------------------------------------
  assign status = {8'd0, REVISION, 2'd0, halted_drain_q, halted_log_q,
                   site_busy, site_running, halt_drain_q, halt_log_q, clear_refused_q, limit_refused_q,
                   start_refused_q, overflow_q, log_full_q, halt_q};

  always_comb begin
    read_value = '0;
    if (read_select_q[0]) read_value = read_value | ID_VALUE;
    if (read_select_q[1]) read_value = read_value | status;
    if (read_select_q[2]) read_value = read_value | 32'(write_count);
    if (read_select_q[3]) read_value = read_value | 32'(t2_q);
    if (read_select_q[4]) read_value = read_value | 32'(drain_t_q);
    if (read_select_q[5]) read_value = read_value | {5'd0, drain_fill[1], 5'd0, drain_fill[0]};
  end

  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      read_select_q <= '0;
      rdata_q       <= '0;
    end else begin
      read_select_q <= read_select;
      rdata_q       <= read_value;
    end
  end

  assign bus_rdata = {32'd0, rdata_q};

endmodule

// ============================================================================
// tpe_site.sv    One tester site, pattern to records
// ============================================================================

module tpe_site #(
  parameter int SITE = 0
) (
  input  logic        pat_clk,
  input  logic        pat_rst_n,
  input  logic        ret_clk,
  input  logic        ret_wr_rst_n,
  input  logic        ret_rd_rst_n,
  input  logic        scan_en,
  output logic        cle,
  output logic        ale,
  output logic        dq_oe,
  output logic [7:0]  dq_out,
  input  logic [7:0]  dq_in,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [63:0] bus_wdata,
  output logic [63:0] bus_rdata,
  input  logic        start,
  input  logic        stop,
  input  logic        flags_clear,
  input  logic        log_clear,
  input  logic        halt,
  input  logic [12:0] records,
  output logic        running,
  output logic        busy,
  output logic        rec0_valid,
  output logic        rec1_valid,
  output logic [63:0] rec0,
  output logic [63:0] rec1,
  output logic        drain_valid,
  output logic [31:0] drain_entry,
  input  logic        drain_ready
);

  logic        site_clk;
  logic        engine_dq_oe;
  logic        clock_enable;

  // Pattern memory and registers
  logic [63:0] fetch;
  logic        engine_read;
  logic [8:0]  engine_addr;
  logic        host_access;
  logic        host_write;
  logic [8:0]  host_addr;
  logic [8:0]  start_pc;
  logic [4:0]  tap_select;
  logic [11:0] threshold;

  // Engine
  logic        entry_strobe;
  logic        entry_mark;
  logic [7:0]  entry_expected;
  logic [7:0]  entry_mask;
  logic [1:0]  entry_token;
  logic        priming;
  logic        page_push;
  logic [23:0] page_row;
  logic        start_ignored;
  logic        end_reached;

  // Return path
  logic [7:0]  sample;
  logic [7:0]  received;
  logic        slip;

  // Delay line and page queue
  logic        tap_strobe;
  logic        tap_mark;
  logic [7:0]  tap_expected;
  logic [7:0]  tap_mask;
  logic [1:0]  tap_token;
  logic        head_valid;
  logic [23:0] head;
  logic        overrun;

  // Compare
  logic        c2_strobe;
  logic        c2_mark;
  logic [1:0]  c2_token;
  logic        c2_fail;
  logic [7:0]  c2_fail_bits;
  logic [7:0]  c2_received;
  logic [7:0]  c2_expected;
  logic        c2_page_valid;
  logic [23:0] c2_page;
  logic        page_mode;
  logic        marker_done;
  logic        drain_dropped;
  logic        engine_busy;
  logic        record0_valid;
  logic        record1_valid;
  logic [63:0] record0;
  logic [63:0] record1;

  // ------------------------------------------------------------------------
  // Site clock gate
  // ------------------------------------------------------------------------
  tpe_clock_gate u_clock_gate (
    .clk         (pat_clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (site_clk)
  );

  // ------------------------------------------------------------------------
  // Registers and pattern memory
  // ------------------------------------------------------------------------
  tpe_site_registers #(
    .SITE (SITE)
  ) u_registers (
    .pat_clk       (pat_clk),
    .pat_rst_n     (pat_rst_n),
    .bus_valid     (bus_valid),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_rdata     (bus_rdata),
    .fetch         (fetch),
    .host_access   (host_access),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .start_pc      (start_pc),
    .tap_select    (tap_select),
    .threshold     (threshold),
    .records       (records),
    .start         (start),
    .running       (running),
    .busy          (busy),
    .page_mode     (page_mode),
    .slip          (slip),
    .overrun       (overrun),
    .start_ignored (start_ignored),
    .drain_dropped (drain_dropped),
    .flags_clear   (flags_clear)
  );

  tpe_pattern_memory u_memory (
    .pat_clk     (pat_clk),
    .pat_rst_n   (pat_rst_n),
    .scan_en     (scan_en),
    .engine_read (engine_read),
    .engine_addr (engine_addr),
    .host_access (host_access),
    .host_write  (host_write),
    .host_addr   (host_addr),
    .host_wdata  (bus_wdata),
    .fetch       (fetch)
  );

  // ------------------------------------------------------------------------
  // Pattern engine
  // ------------------------------------------------------------------------
  tpe_pattern_engine u_engine (
    .pat_clk        (pat_clk),
    .site_clk       (site_clk),
    .pat_rst_n      (pat_rst_n),
    .start          (start),
    .stop           (stop),
    .halt           (halt),
    .start_pc       (start_pc),
    .fetch          (fetch),
    .read           (engine_read),
    .read_addr      (engine_addr),
    .cle            (cle),
    .ale            (ale),
    .dq_oe          (engine_dq_oe),
    .dq_out         (dq_out),
    .entry_strobe   (entry_strobe),
    .entry_mark     (entry_mark),
    .entry_expected (entry_expected),
    .entry_mask     (entry_mask),
    .entry_token    (entry_token),
    .priming        (priming),
    .page_push      (page_push),
    .page_row       (page_row),
    .marker_done    (marker_done),
    .running        (running),
    .busy           (engine_busy),
    .start_ignored  (start_ignored),
    .end_reached    (end_reached),
    .clock_enable   (clock_enable)
  );

  // ------------------------------------------------------------------------
  // DQ drive
  // ------------------------------------------------------------------------
  // In scan shift the tester drives DQ and the output-enable register holds
  // chain data, so the site releases its DQ pads while scan_en is 1.
  assign dq_oe = engine_dq_oe & ~scan_en;

  // ------------------------------------------------------------------------
  // Return path
  // ------------------------------------------------------------------------
  tpe_return_capture u_capture (
    .ret_clk      (ret_clk),
    .ret_wr_rst_n (ret_wr_rst_n),
    .dq_in        (dq_in),
    .sample       (sample)
  );

  tpe_return_fifo u_return_fifo (
    .ret_clk      (ret_clk),
    .ret_wr_rst_n (ret_wr_rst_n),
    .write_data   (sample),
    .pat_clk      (pat_clk),
    .ret_rd_rst_n (ret_rd_rst_n),
    .read_data    (received),
    .slip         (slip)
  );

  // ------------------------------------------------------------------------
  // Round trip
  // ------------------------------------------------------------------------
  tpe_delay_line u_delay_line (
    .site_clk       (site_clk),
    .pat_rst_n      (pat_rst_n),
    .clear          (priming),
    .tap_select     (tap_select),
    .entry_strobe   (entry_strobe),
    .entry_mark     (entry_mark),
    .entry_expected (entry_expected),
    .entry_mask     (entry_mask),
    .entry_token    (entry_token),
    .tap_strobe     (tap_strobe),
    .tap_mark       (tap_mark),
    .tap_expected   (tap_expected),
    .tap_mask       (tap_mask),
    .tap_token      (tap_token)
  );

  tpe_page_queue u_page_queue (
    .site_clk   (site_clk),
    .pat_rst_n  (pat_rst_n),
    .clear      (priming),
    .push       (page_push),
    .push_row   (page_row),
    .pop        (tap_mark),
    .head_valid (head_valid),
    .head       (head),
    .overrun    (overrun)
  );

  // ------------------------------------------------------------------------
  // Compare and records
  // ------------------------------------------------------------------------
  tpe_compare u_compare (
    .site_clk      (site_clk),
    .pat_rst_n     (pat_rst_n),
    .clear         (priming),
    .tap_strobe    (tap_strobe),
    .tap_mark      (tap_mark),
    .tap_expected  (tap_expected),
    .tap_mask      (tap_mask),
    .tap_token     (tap_token),
    .received      (received),
    .head_valid    (head_valid),
    .head          (head),
    .strobe        (c2_strobe),
    .mark          (c2_mark),
    .token         (c2_token),
    .fail          (c2_fail),
    .fail_bits     (c2_fail_bits),
    .received_byte (c2_received),
    .expected_byte (c2_expected),
    .page_valid    (c2_page_valid),
    .page_address  (c2_page)
  );

  tpe_record_encoder #(
    .SITE (SITE)
  ) u_encoder (
    .pat_clk       (pat_clk),
    .site_clk      (site_clk),
    .pat_rst_n     (pat_rst_n),
    .strobe        (c2_strobe),
    .mark          (c2_mark),
    .token         (c2_token),
    .fail          (c2_fail),
    .fail_bits     (c2_fail_bits),
    .received_byte (c2_received),
    .expected_byte (c2_expected),
    .page_valid    (c2_page_valid),
    .page_address  (c2_page),
    .end_reached   (end_reached),
    .records       (records),
    .threshold     (threshold),
    .log_clear     (log_clear),
    .rec0_valid    (record0_valid),
    .rec1_valid    (record1_valid),
    .rec0          (record0),
    .rec1          (record1),
    .drain_valid   (drain_valid),
    .drain_entry   (drain_entry),
    .drain_ready   (drain_ready),
    .drain_dropped (drain_dropped),
    .page_mode     (page_mode),
    .marker_done   (marker_done)
  );

  // ------------------------------------------------------------------------
  // Record output register (C3)
  // ------------------------------------------------------------------------
  // The queues sit in the spine, up to a millimetre away, so the records leave
  // the site from registers. The site stays busy while a record waits here,
  // so that a log clear cannot pass the last marker.
  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      rec0_valid <= 1'b0;
      rec1_valid <= 1'b0;
      rec0       <= '0;
      rec1       <= '0;
    end
    else begin
      rec0_valid <= record0_valid;
      rec1_valid <= record1_valid;
      rec0       <= record0;
      rec1       <= record1;
    end
  end

  assign busy = engine_busy | rec0_valid;

endmodule

// ============================================================================
// tpe_core.sv    Core logic of Blida-TPE inside the pad ring
// ============================================================================

module tpe_core #(
  parameter int MERGE_DEPTH = 4
) (
  input  logic            pat_clk_in,
  input  logic            ret_clk_in,
  input  logic            host_clk_in,
  input  logic            rst_n_in,
  input  logic            test_mode,
  input  logic            scan_en,
  output logic            drv_clk,
  output logic [3:0]      site_cle,
  output logic [3:0]      site_ale,
  output logic [3:0]      site_dq_oe,
  output logic [3:0][7:0] site_dq_out,
  input  logic [3:0][7:0] site_dq_in,
  input  logic [7:0]      host_rxd,
  input  logic            host_rx_valid,
  output logic            host_tx_clk,
  output logic [7:0]      host_txd,
  output logic            host_tx_valid
);

  import tpe_pkg::*;

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------
  logic pat_clk;
  logic ret_clk;
  logic host_clk;
  logic pat_rst_n;
  logic ret_wr_rst_n;
  logic ret_rd_rst_n;
  logic host_rst_n;
  logic host_xrst_n;
  logic pat_in_reset;
  logic soft_pat_reset;
  logic soft_ret_reset;

  tpe_clock_reset u_clock_reset (
    .pat_clk_in     (pat_clk_in),
    .ret_clk_in     (ret_clk_in),
    .host_clk_in    (host_clk_in),
    .rst_n_in       (rst_n_in),
    .test_mode      (test_mode),
    .soft_pat_reset (soft_pat_reset),
    .soft_ret_reset (soft_ret_reset),
    .pat_clk        (pat_clk),
    .ret_clk        (ret_clk),
    .host_clk       (host_clk),
    .pat_rst_n      (pat_rst_n),
    .ret_wr_rst_n   (ret_wr_rst_n),
    .ret_rd_rst_n   (ret_rd_rst_n),
    .host_rst_n     (host_rst_n),
    .host_xrst_n    (host_xrst_n),
    .pat_in_reset   (pat_in_reset)
  );

  // Forwarded clocks, taken ahead of any gate
  assign drv_clk     = pat_clk;
  assign host_tx_clk = host_clk;

  // ------------------------------------------------------------------------
  // Register bus
  // ------------------------------------------------------------------------
  logic                  bus_valid;
  logic                  bus_write;
  logic [15:0]           bus_addr;
  logic [63:0]           bus_wdata;
  logic [63:0]           bus_rdata;
  logic [SITES-1:0][63:0] site_rdata;
  logic [63:0]           capacity_rdata;

  always_comb begin
    bus_rdata = capacity_rdata;
    for (int i = 0; i < SITES; i++) begin
      bus_rdata = bus_rdata | site_rdata[i];
    end
  end

  // ------------------------------------------------------------------------
  // Capacity controller
  // ------------------------------------------------------------------------
  logic                   halt;
  logic [SITES-1:0]       site_start;
  logic [SITES-1:0]       site_stop;
  logic [SITES-1:0]       site_flags_clear;
  logic                   log_clear;
  logic [SITES-1:0]       site_running;
  logic [SITES-1:0]       site_busy;
  logic [SITES-1:0]       queue_empty;
  logic [SITES-1:0]       queue_overflow;
  logic                   log_full;
  logic [12:0]            write_count;
  logic [SITES-1:0][12:0] site_records;
  logic [1:0][10:0]       drain_fill;

  tpe_capacity u_capacity (
    .pat_clk          (pat_clk),
    .pat_rst_n        (pat_rst_n),
    .bus_valid        (bus_valid),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_rdata        (capacity_rdata),
    .write_count      (write_count),
    .drain_fill       (drain_fill),
    .site_running     (site_running),
    .site_busy        (site_busy),
    .queue_empty      (queue_empty),
    .log_full         (log_full),
    .queue_overflow   (|queue_overflow),
    .halt             (halt),
    .site_start       (site_start),
    .site_stop        (site_stop),
    .site_flags_clear (site_flags_clear),
    .log_clear        (log_clear)
  );

  // ------------------------------------------------------------------------
  // Sites and merge queues
  // ------------------------------------------------------------------------
  logic [SITES-1:0]       rec0_valid;
  logic [SITES-1:0]       rec1_valid;
  logic [SITES-1:0][63:0] rec0;
  logic [SITES-1:0][63:0] rec1;
  logic [SITES-1:0]       drain_push_valid;
  logic [SITES-1:0][31:0] drain_push_entry;
  logic [SITES-1:0]       drain_push_ready;
  logic [SITES-1:0]       queue_request;
  logic [SITES-1:0][63:0] queue_head;
  logic [SITES-1:0]       queue_grant;

  for (genvar i = 0; i < SITES; i++) begin : g_site
    tpe_site #(
      .SITE (i)
    ) u_site (
      .pat_clk      (pat_clk),
      .pat_rst_n    (pat_rst_n),
      .ret_clk      (ret_clk),
      .ret_wr_rst_n (ret_wr_rst_n),
      .ret_rd_rst_n (ret_rd_rst_n),
      .scan_en      (scan_en),
      .cle          (site_cle[i]),
      .ale          (site_ale[i]),
      .dq_oe        (site_dq_oe[i]),
      .dq_out       (site_dq_out[i]),
      .dq_in        (site_dq_in[i]),
      .bus_valid    (bus_valid),
      .bus_write    (bus_write),
      .bus_addr     (bus_addr),
      .bus_wdata    (bus_wdata),
      .bus_rdata    (site_rdata[i]),
      .start        (site_start[i]),
      .stop         (site_stop[i]),
      .flags_clear  (site_flags_clear[i]),
      .log_clear    (log_clear),
      .halt         (halt),
      .records      (site_records[i]),
      .running      (site_running[i]),
      .busy         (site_busy[i]),
      .rec0_valid   (rec0_valid[i]),
      .rec1_valid   (rec1_valid[i]),
      .rec0         (rec0[i]),
      .rec1         (rec1[i]),
      .drain_valid  (drain_push_valid[i]),
      .drain_entry  (drain_push_entry[i]),
      .drain_ready  (drain_push_ready[i])
    );

    tpe_merge_queue #(
      .DEPTH (MERGE_DEPTH)
    ) u_merge_queue (
      .pat_clk    (pat_clk),
      .pat_rst_n  (pat_rst_n),
      .rec0_valid (rec0_valid[i]),
      .rec1_valid (rec1_valid[i]),
      .rec0       (rec0[i]),
      .rec1       (rec1[i]),
      .request    (queue_request[i]),
      .head       (queue_head[i]),
      .grant      (queue_grant[i]),
      .empty      (queue_empty[i]),
      .overflow   (queue_overflow[i])
    );
  end

  // ------------------------------------------------------------------------
  // Crossbar and capture banks
  // ------------------------------------------------------------------------
  logic [3:0]       bank_write;
  logic [3:0]       bank_read;
  logic [3:0][9:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;
  logic             log_read;
  logic [11:0]      log_index;
  logic             log_read_valid;
  logic [63:0]      log_read_data;

  tpe_crossbar u_crossbar (
    .pat_clk        (pat_clk),
    .pat_rst_n      (pat_rst_n),
    .request        (queue_request),
    .head           (queue_head),
    .grant          (queue_grant),
    .bank_write     (bank_write),
    .bank_read      (bank_read),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (bank_rdata),
    .log_read       (log_read),
    .log_index      (log_index),
    .log_read_valid (log_read_valid),
    .log_read_data  (log_read_data),
    .log_clear      (log_clear),
    .write_count    (write_count),
    .site_records   (site_records),
    .log_full       (log_full)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    tpe_capture_bank u_capture_bank (
      .pat_clk   (pat_clk),
      .pat_rst_n (pat_rst_n),
      .scan_en   (scan_en),
      .write     (bank_write[b]),
      .read      (bank_read[b]),
      .addr      (bank_addr[b]),
      .wdata     (bank_wdata[b]),
      .rdata     (bank_rdata[b])
    );
  end

  // ------------------------------------------------------------------------
  // Drain FIFOs
  // ------------------------------------------------------------------------
  logic [1:0]       drain_pop;
  logic [1:0]       drain_head_valid;
  logic [1:0][31:0] drain_head_entry;

  for (genvar f = 0; f < 2; f++) begin : g_drain
    tpe_drain_fifo u_drain_fifo (
      .pat_clk    (pat_clk),
      .pat_rst_n  (pat_rst_n),
      .scan_en    (scan_en),
      .push_valid (drain_push_valid[2*f+1:2*f]),
      .push_entry (drain_push_entry[2*f+1:2*f]),
      .push_ready (drain_push_ready[2*f+1:2*f]),
      .fill       (drain_fill[f]),
      .host_clk   (host_clk),
      .host_rst_n (host_xrst_n),
      .pop        (drain_pop[f]),
      .head_valid (drain_head_valid[f]),
      .head_entry (drain_head_entry[f])
    );
  end

  // ------------------------------------------------------------------------
  // Host link and configuration bridge
  // ------------------------------------------------------------------------
  logic        req_push;
  logic [82:0] req_data;
  logic        req_full;
  logic        resp_valid;
  logic [79:0] resp_data;

  tpe_host_link u_host_link (
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .rxd            (host_rxd),
    .rx_valid       (host_rx_valid),
    .txd            (host_txd),
    .tx_valid       (host_tx_valid),
    .soft_pat_reset (soft_pat_reset),
    .soft_ret_reset (soft_ret_reset),
    .pat_in_reset   (pat_in_reset),
    .test_mode      (test_mode),
    .req_push       (req_push),
    .req_data       (req_data),
    .req_full       (req_full),
    .resp_valid     (resp_valid),
    .resp_data      (resp_data),
    .drain_valid    (drain_head_valid),
    .drain_entry    (drain_head_entry),
    .drain_pop      (drain_pop)
  );

  tpe_config_bridge u_config_bridge (
    .host_clk       (host_clk),
    .host_rst_n     (host_xrst_n),
    .req_push       (req_push),
    .req_data       (req_data),
    .req_full       (req_full),
    .resp_valid     (resp_valid),
    .resp_data      (resp_data),
    .pat_clk        (pat_clk),
    .pat_rst_n      (pat_rst_n),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_rdata      (bus_rdata),
    .log_read       (log_read),
    .log_index      (log_index),
    .log_read_valid (log_read_valid),
    .log_read_data  (log_read_data)
  );

endmodule

// ============================================================================
// blida_tpe.sv    Chip top: pad ring around the core
// ============================================================================

module blida_tpe #(
  parameter int MERGE_DEPTH = 4
) (
  // North: control
  input  wire       pat_clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  // West: site clocks, sites 0 and 1
  input  wire       ret_clk,
  output wire       drv_clk,
  output wire       site0_cle,
  output wire       site0_ale,
  inout  wire [7:0] site0_dq,
  output wire       site1_cle,
  output wire       site1_ale,
  inout  wire [7:0] site1_dq,
  // South: sites 2 and 3
  output wire       site2_cle,
  output wire       site2_ale,
  inout  wire [7:0] site2_dq,
  output wire       site3_cle,
  output wire       site3_ale,
  inout  wire [7:0] site3_dq,
  // East: host link
  input  wire       host_clk,
  input  wire [7:0] host_rxd,
  input  wire       host_rx_valid,
  output wire       host_tx_clk,
  output wire [7:0] host_txd,
  output wire       host_tx_valid
);

  // ------------------------------------------------------------------------
  // Core side of the pads
  // ------------------------------------------------------------------------
  logic            pat_clk_core;
  logic            rst_n_core;
  logic            test_mode_core;
  logic            scan_en_core;
  logic            ret_clk_core;
  logic            drv_clk_core;
  logic [3:0]      site_cle;
  logic [3:0]      site_ale;
  logic [3:0]      site_dq_oe;
  logic [3:0][7:0] site_dq_out;
  logic [3:0][7:0] site_dq_in;
  logic            host_clk_core;
  logic [7:0]      host_rxd_core;
  logic            host_rx_valid_core;
  logic            host_tx_clk_core;
  logic [7:0]      host_txd_core;
  logic            host_tx_valid_core;

  // ------------------------------------------------------------------------
  // Core
  // ------------------------------------------------------------------------
  tpe_core #(
    .MERGE_DEPTH (MERGE_DEPTH)
  ) u_core (
    .pat_clk_in    (pat_clk_core),
    .ret_clk_in    (ret_clk_core),
    .host_clk_in   (host_clk_core),
    .rst_n_in      (rst_n_core),
    .test_mode     (test_mode_core),
    .scan_en       (scan_en_core),
    .drv_clk       (drv_clk_core),
    .site_cle      (site_cle),
    .site_ale      (site_ale),
    .site_dq_oe    (site_dq_oe),
    .site_dq_out   (site_dq_out),
    .site_dq_in    (site_dq_in),
    .host_rxd      (host_rxd_core),
    .host_rx_valid (host_rx_valid_core),
    .host_tx_clk   (host_tx_clk_core),
    .host_txd      (host_txd_core),
    .host_tx_valid (host_tx_valid_core)
  );

  // ------------------------------------------------------------------------
  // North pads
  // ------------------------------------------------------------------------
  tpe_pad_in u_pad_pat_clk (
    .pad  (pat_clk),
    .core (pat_clk_core)
  );

  tpe_pad_in u_pad_rst_n (
    .pad  (rst_n),
    .core (rst_n_core)
  );

  tpe_pad_in u_pad_test_mode (
    .pad  (test_mode),
    .core (test_mode_core)
  );

  tpe_pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (scan_en_core)
  );

  // ------------------------------------------------------------------------
  // West pads
  // ------------------------------------------------------------------------
  tpe_pad_in u_pad_ret_clk (
    .pad  (ret_clk),
    .core (ret_clk_core)
  );

  tpe_pad_out u_pad_drv_clk (
    .core (drv_clk_core),
    .pad  (drv_clk)
  );

  tpe_pad_out u_pad_site0_cle (
    .core (site_cle[0]),
    .pad  (site0_cle)
  );

  tpe_pad_out u_pad_site0_ale (
    .core (site_ale[0]),
    .pad  (site0_ale)
  );

  tpe_pad_inout u_pad_site0_dq0 (
    .core_out (site_dq_out[0][0]),
    .core_oe  (site_dq_oe[0]),
    .core_in  (site_dq_in[0][0]),
    .pad      (site0_dq[0])
  );

  tpe_pad_inout u_pad_site0_dq1 (
    .core_out (site_dq_out[0][1]),
    .core_oe  (site_dq_oe[0]),
    .core_in  (site_dq_in[0][1]),
    .pad      (site0_dq[1])
  );

  tpe_pad_inout u_pad_site0_dq2 (
    .core_out (site_dq_out[0][2]),
    .core_oe  (site_dq_oe[0]),
    .core_in  (site_dq_in[0][2]),
    .pad      (site0_dq[2])
  );

  tpe_pad_inout u_pad_site0_dq3 (
    .core_out (site_dq_out[0][3]),
    .core_oe  (site_dq_oe[0]),
    .core_in  (site_dq_in[0][3]),
    .pad      (site0_dq[3])
  );

  tpe_pad_inout u_pad_site0_dq4 (
    .core_out (site_dq_out[0][4]),
    .core_oe  (site_dq_oe[0]),
    .core_in  (site_dq_in[0][4]),
    .pad      (site0_dq[4])
  );

  tpe_pad_inout u_pad_site0_dq5 (
    .core_out (site_dq_out[0][5]),
    .core_oe  (site_dq_oe[0]),
    .core_in  (site_dq_in[0][5]),
    .pad      (site0_dq[5])
  );

  tpe_pad_inout u_pad_site0_dq6 (
    .core_out (site_dq_out[0][6]),
    .core_oe  (site_dq_oe[0]),
    .core_in  (site_dq_in[0][6]),
    .pad      (site0_dq[6])
  );

  tpe_pad_inout u_pad_site0_dq7 (
    .core_out (site_dq_out[0][7]),
    .core_oe  (site_dq_oe[0]),
    .core_in  (site_dq_in[0][7]),
    .pad      (site0_dq[7])
  );

  tpe_pad_out u_pad_site1_cle (
    .core (site_cle[1]),
    .pad  (site1_cle)
  );

  tpe_pad_out u_pad_site1_ale (
    .core (site_ale[1]),
    .pad  (site1_ale)
  );

  tpe_pad_inout u_pad_site1_dq0 (
    .core_out (site_dq_out[1][0]),
    .core_oe  (site_dq_oe[1]),
    .core_in  (site_dq_in[1][0]),
    .pad      (site1_dq[0])
  );

  tpe_pad_inout u_pad_site1_dq1 (
    .core_out (site_dq_out[1][1]),
    .core_oe  (site_dq_oe[1]),
    .core_in  (site_dq_in[1][1]),
    .pad      (site1_dq[1])
  );

  tpe_pad_inout u_pad_site1_dq2 (
    .core_out (site_dq_out[1][2]),
    .core_oe  (site_dq_oe[1]),
    .core_in  (site_dq_in[1][2]),
    .pad      (site1_dq[2])
  );

  tpe_pad_inout u_pad_site1_dq3 (
    .core_out (site_dq_out[1][3]),
    .core_oe  (site_dq_oe[1]),
    .core_in  (site_dq_in[1][3]),
    .pad      (site1_dq[3])
  );

  tpe_pad_inout u_pad_site1_dq4 (
    .core_out (site_dq_out[1][4]),
    .core_oe  (site_dq_oe[1]),
    .core_in  (site_dq_in[1][4]),
    .pad      (site1_dq[4])
  );

  tpe_pad_inout u_pad_site1_dq5 (
    .core_out (site_dq_out[1][5]),
    .core_oe  (site_dq_oe[1]),
    .core_in  (site_dq_in[1][5]),
    .pad      (site1_dq[5])
  );

  tpe_pad_inout u_pad_site1_dq6 (
    .core_out (site_dq_out[1][6]),
    .core_oe  (site_dq_oe[1]),
    .core_in  (site_dq_in[1][6]),
    .pad      (site1_dq[6])
  );

  tpe_pad_inout u_pad_site1_dq7 (
    .core_out (site_dq_out[1][7]),
    .core_oe  (site_dq_oe[1]),
    .core_in  (site_dq_in[1][7]),
    .pad      (site1_dq[7])
  );

  // ------------------------------------------------------------------------
  // South pads
  // ------------------------------------------------------------------------
  tpe_pad_out u_pad_site2_cle (
    .core (site_cle[2]),
    .pad  (site2_cle)
  );

  tpe_pad_out u_pad_site2_ale (
    .core (site_ale[2]),
    .pad  (site2_ale)
  );

  tpe_pad_inout u_pad_site2_dq0 (
    .core_out (site_dq_out[2][0]),
    .core_oe  (site_dq_oe[2]),
    .core_in  (site_dq_in[2][0]),
    .pad      (site2_dq[0])
  );

  tpe_pad_inout u_pad_site2_dq1 (
    .core_out (site_dq_out[2][1]),
    .core_oe  (site_dq_oe[2]),
    .core_in  (site_dq_in[2][1]),
    .pad      (site2_dq[1])
  );

  tpe_pad_inout u_pad_site2_dq2 (
    .core_out (site_dq_out[2][2]),
    .core_oe  (site_dq_oe[2]),
    .core_in  (site_dq_in[2][2]),
    .pad      (site2_dq[2])
  );

  tpe_pad_inout u_pad_site2_dq3 (
    .core_out (site_dq_out[2][3]),
    .core_oe  (site_dq_oe[2]),
    .core_in  (site_dq_in[2][3]),
    .pad      (site2_dq[3])
  );

  tpe_pad_inout u_pad_site2_dq4 (
    .core_out (site_dq_out[2][4]),
    .core_oe  (site_dq_oe[2]),
    .core_in  (site_dq_in[2][4]),
    .pad      (site2_dq[4])
  );

  tpe_pad_inout u_pad_site2_dq5 (
    .core_out (site_dq_out[2][5]),
    .core_oe  (site_dq_oe[2]),
    .core_in  (site_dq_in[2][5]),
    .pad      (site2_dq[5])
  );

  tpe_pad_inout u_pad_site2_dq6 (
    .core_out (site_dq_out[2][6]),
    .core_oe  (site_dq_oe[2]),
    .core_in  (site_dq_in[2][6]),
    .pad      (site2_dq[6])
  );

  tpe_pad_inout u_pad_site2_dq7 (
    .core_out (site_dq_out[2][7]),
    .core_oe  (site_dq_oe[2]),
    .core_in  (site_dq_in[2][7]),
    .pad      (site2_dq[7])
  );

  tpe_pad_out u_pad_site3_cle (
    .core (site_cle[3]),
    .pad  (site3_cle)
  );

  tpe_pad_out u_pad_site3_ale (
    .core (site_ale[3]),
    .pad  (site3_ale)
  );

  tpe_pad_inout u_pad_site3_dq0 (
    .core_out (site_dq_out[3][0]),
    .core_oe  (site_dq_oe[3]),
    .core_in  (site_dq_in[3][0]),
    .pad      (site3_dq[0])
  );

  tpe_pad_inout u_pad_site3_dq1 (
    .core_out (site_dq_out[3][1]),
    .core_oe  (site_dq_oe[3]),
    .core_in  (site_dq_in[3][1]),
    .pad      (site3_dq[1])
  );

  tpe_pad_inout u_pad_site3_dq2 (
    .core_out (site_dq_out[3][2]),
    .core_oe  (site_dq_oe[3]),
    .core_in  (site_dq_in[3][2]),
    .pad      (site3_dq[2])
  );

  tpe_pad_inout u_pad_site3_dq3 (
    .core_out (site_dq_out[3][3]),
    .core_oe  (site_dq_oe[3]),
    .core_in  (site_dq_in[3][3]),
    .pad      (site3_dq[3])
  );

  tpe_pad_inout u_pad_site3_dq4 (
    .core_out (site_dq_out[3][4]),
    .core_oe  (site_dq_oe[3]),
    .core_in  (site_dq_in[3][4]),
    .pad      (site3_dq[4])
  );

  tpe_pad_inout u_pad_site3_dq5 (
    .core_out (site_dq_out[3][5]),
    .core_oe  (site_dq_oe[3]),
    .core_in  (site_dq_in[3][5]),
    .pad      (site3_dq[5])
  );

  tpe_pad_inout u_pad_site3_dq6 (
    .core_out (site_dq_out[3][6]),
    .core_oe  (site_dq_oe[3]),
    .core_in  (site_dq_in[3][6]),
    .pad      (site3_dq[6])
  );

  tpe_pad_inout u_pad_site3_dq7 (
    .core_out (site_dq_out[3][7]),
    .core_oe  (site_dq_oe[3]),
    .core_in  (site_dq_in[3][7]),
    .pad      (site3_dq[7])
  );

  // ------------------------------------------------------------------------
  // East pads
  // ------------------------------------------------------------------------
  tpe_pad_in u_pad_host_clk (
    .pad  (host_clk),
    .core (host_clk_core)
  );

  tpe_pad_in u_pad_host_rxd0 (
    .pad  (host_rxd[0]),
    .core (host_rxd_core[0])
  );

  tpe_pad_in u_pad_host_rxd1 (
    .pad  (host_rxd[1]),
    .core (host_rxd_core[1])
  );

  tpe_pad_in u_pad_host_rxd2 (
    .pad  (host_rxd[2]),
    .core (host_rxd_core[2])
  );

  tpe_pad_in u_pad_host_rxd3 (
    .pad  (host_rxd[3]),
    .core (host_rxd_core[3])
  );

  tpe_pad_in u_pad_host_rxd4 (
    .pad  (host_rxd[4]),
    .core (host_rxd_core[4])
  );

  tpe_pad_in u_pad_host_rxd5 (
    .pad  (host_rxd[5]),
    .core (host_rxd_core[5])
  );

  tpe_pad_in u_pad_host_rxd6 (
    .pad  (host_rxd[6]),
    .core (host_rxd_core[6])
  );

  tpe_pad_in u_pad_host_rxd7 (
    .pad  (host_rxd[7]),
    .core (host_rxd_core[7])
  );

  tpe_pad_in u_pad_host_rx_valid (
    .pad  (host_rx_valid),
    .core (host_rx_valid_core)
  );

  tpe_pad_out u_pad_host_tx_clk (
    .core (host_tx_clk_core),
    .pad  (host_tx_clk)
  );

  tpe_pad_out u_pad_host_txd0 (
    .core (host_txd_core[0]),
    .pad  (host_txd[0])
  );

  tpe_pad_out u_pad_host_txd1 (
    .core (host_txd_core[1]),
    .pad  (host_txd[1])
  );

  tpe_pad_out u_pad_host_txd2 (
    .core (host_txd_core[2]),
    .pad  (host_txd[2])
  );

  tpe_pad_out u_pad_host_txd3 (
    .core (host_txd_core[3]),
    .pad  (host_txd[3])
  );

  tpe_pad_out u_pad_host_txd4 (
    .core (host_txd_core[4]),
    .pad  (host_txd[4])
  );

  tpe_pad_out u_pad_host_txd5 (
    .core (host_txd_core[5]),
    .pad  (host_txd[5])
  );

  tpe_pad_out u_pad_host_txd6 (
    .core (host_txd_core[6]),
    .pad  (host_txd[6])
  );

  tpe_pad_out u_pad_host_txd7 (
    .core (host_txd_core[7]),
    .pad  (host_txd[7])
  );

  tpe_pad_out u_pad_host_tx_valid (
    .core (host_tx_valid_core),
    .pad  (host_tx_valid)
  );

  // ------------------------------------------------------------------------
  // Supply pads
  // ------------------------------------------------------------------------
  (* keep *)
  tpe_pad_supply #(
    .KIND ("vdd")
  ) u_pad_vdd_north0 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("vdd")
  ) u_pad_vdd_north1 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("vdd")
  ) u_pad_vdd_south0 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("vdd")
  ) u_pad_vdd_south1 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("vdd")
  ) u_pad_vdd_west0 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("vdd")
  ) u_pad_vdd_east0 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("vss")
  ) u_pad_vss_north0 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("vss")
  ) u_pad_vss_north1 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("vss")
  ) u_pad_vss_south0 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("vss")
  ) u_pad_vss_south1 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("vss")
  ) u_pad_vss_west0 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("vss")
  ) u_pad_vss_east0 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("iovdd")
  ) u_pad_iovdd_north0 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("iovdd")
  ) u_pad_iovdd_south0 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("iovdd")
  ) u_pad_iovdd_west0 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("iovdd")
  ) u_pad_iovdd_east0 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("iovss")
  ) u_pad_iovss_north0 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("iovss")
  ) u_pad_iovss_south0 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("iovss")
  ) u_pad_iovss_west0 ();

  (* keep *)
  tpe_pad_supply #(
    .KIND ("iovss")
  ) u_pad_iovss_east0 ();

endmodule

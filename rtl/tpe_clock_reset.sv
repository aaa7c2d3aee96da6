// ============================================================================
// tpe_clock_reset.sv    Test clock muxes and reset synchronizers
// ============================================================================

module tpe_clock_reset (
  input  logic pat_clk_in,
  input  logic ret_clk_in,
  input  logic host_clk_in,
  input  logic rst_n_in,
  input  logic test_mode,
  input  logic soft_pat_reset,
  input  logic soft_ret_reset,
  output logic pat_clk,
  output logic ret_clk,
  output logic host_clk,
  output logic pat_rst_n,
  output logic ret_wr_rst_n,
  output logic ret_rd_rst_n,
  output logic host_rst_n,
  output logic host_xrst_n,
  output logic pat_in_reset
);

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  assign pat_clk = pat_clk_in;

  tpe_clock_mux u_ret_clk_mux (
    .clk0   (ret_clk_in),
    .clk1   (pat_clk_in),
    .select (test_mode),
    .clk    (ret_clk)
  );

  tpe_clock_mux u_host_clk_mux (
    .clk0   (host_clk_in),
    .clk1   (pat_clk_in),
    .select (test_mode),
    .clk    (host_clk)
  );

  // ------------------------------------------------------------------------
  // Reset requests
  // ------------------------------------------------------------------------
  logic pat_request_n;
  logic ret_request_n;

  assign pat_request_n = rst_n_in & ~(soft_pat_reset & ~test_mode);
  assign ret_request_n = rst_n_in & ~(soft_ret_reset & ~test_mode);

  // ------------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------------
  // Host domain, rst_n only
  tpe_reset_sync u_host_sync (
    .clk        (host_clk),
    .arst_n     (rst_n_in),
    .test_mode  (test_mode),
    .test_rst_n (rst_n_in),
    .rst_n      (host_rst_n)
  );

  // Pattern domain
  tpe_reset_sync u_pat_sync (
    .clk        (pat_clk),
    .arst_n     (pat_request_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n_in),
    .rst_n      (pat_rst_n)
  );

  // Host halves of the pattern crossings are released after the pattern side
  tpe_reset_sync u_host_cross_sync (
    .clk        (host_clk),
    .arst_n     (rst_n_in & pat_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n_in),
    .rst_n      (host_xrst_n)
  );

  assign pat_in_reset = ~host_xrst_n;

  // The return FIFO read half is released before its write half, so that the
  // read side starts from an empty FIFO and sees the pointers advance.
  tpe_reset_sync u_ret_read_sync (
    .clk        (pat_clk),
    .arst_n     (pat_request_n & ret_request_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n_in),
    .rst_n      (ret_rd_rst_n)
  );

  tpe_reset_sync u_ret_write_sync (
    .clk        (ret_clk),
    .arst_n     (ret_request_n & ret_rd_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n_in),
    .rst_n      (ret_wr_rst_n)
  );

endmodule

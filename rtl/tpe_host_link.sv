// ============================================================================
// tpe_host_link.sv    Host link receiver and transmitter
// ============================================================================

module tpe_host_link (
  input  logic             host_clk,
  input  logic             host_rst_n,
  input  logic [7:0]       rxd,
  input  logic             rx_valid,
  output logic [7:0]       txd,
  output logic             tx_valid,
  output logic             soft_pat_reset,
  output logic             soft_ret_reset,
  input  logic             pat_in_reset,
  input  logic             test_mode,
  output logic             req_push,
  output logic [82:0]      req_data,
  input  logic             req_full,
  input  logic             resp_valid,
  input  logic [79:0]      resp_data,
  input  logic [1:0]       drain_valid,
  input  logic [1:0][31:0] drain_entry,
  output logic [1:0]       drain_pop
);

  logic        read_busy;
  logic        local_read_valid;
  logic [79:0] local_read_data;
  logic        drain_pause;

  tpe_host_receiver u_receiver (
    .host_clk         (host_clk),
    .host_rst_n       (host_rst_n),
    .rxd              (rxd),
    .rx_valid         (rx_valid),
    .pat_in_reset     (pat_in_reset),
    .test_mode        (test_mode),
    .req_push         (req_push),
    .req_data         (req_data),
    .req_full         (req_full),
    .resp_valid       (resp_valid),
    .read_busy        (read_busy),
    .local_read_valid (local_read_valid),
    .local_read_data  (local_read_data),
    .soft_pat_reset   (soft_pat_reset),
    .soft_ret_reset   (soft_ret_reset),
    .drain_pause      (drain_pause)
  );

  tpe_host_transmitter u_transmitter (
    .host_clk         (host_clk),
    .host_rst_n       (host_rst_n),
    .local_read_valid (local_read_valid),
    .local_read_data  (local_read_data),
    .resp_valid       (resp_valid),
    .resp_data        (resp_data),
    .read_busy        (read_busy),
    .drain_pause      (drain_pause),
    .drain_valid      (drain_valid),
    .drain_entry      (drain_entry),
    .drain_pop        (drain_pop),
    .txd              (txd),
    .tx_valid         (tx_valid)
  );

endmodule

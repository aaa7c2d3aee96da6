// ============================================================================
// reset_sim_tb.v    Four-state reset simulation of the synthesized chip
// ============================================================================
`timescale 1ns / 1ps

module reset_sim_tb;

  reg        pat_clk  = 1'b0;
  reg        ret_clk  = 1'b0;
  reg        host_clk = 1'b0;
  reg        rst_n;
  reg  [7:0] host_rxd = 8'h00;
  reg        host_rx_valid = 1'b0;

  wire       drv_clk;
  wire       host_tx_clk;
  wire [7:0] host_txd;
  wire       host_tx_valid;
  wire [3:0] cle;
  wire [3:0] ale;
  wire [7:0] dq0;
  wire [7:0] dq1;
  wire [7:0] dq2;
  wire [7:0] dq3;

  // The devices hold DQ low whenever the chip releases it
  assign (weak0, weak1) dq0 = 8'h00;
  assign (weak0, weak1) dq1 = 8'h00;
  assign (weak0, weak1) dq2 = 8'h00;
  assign (weak0, weak1) dq3 = 8'h00;

  blida_tpe dut (
    .pat_clk       (pat_clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .ret_clk       (ret_clk),
    .drv_clk       (drv_clk),
    .site0_cle     (cle[0]),
    .site0_ale     (ale[0]),
    .site0_dq      (dq0),
    .site1_cle     (cle[1]),
    .site1_ale     (ale[1]),
    .site1_dq      (dq1),
    .site2_cle     (cle[2]),
    .site2_ale     (ale[2]),
    .site2_dq      (dq2),
    .site3_cle     (cle[3]),
    .site3_ale     (ale[3]),
    .site3_dq      (dq3),
    .host_clk      (host_clk),
    .host_rxd      (host_rxd),
    .host_rx_valid (host_rx_valid),
    .host_tx_clk   (host_tx_clk),
    .host_txd      (host_txd),
    .host_tx_valid (host_tx_valid)
  );

  // Three unrelated phases of 10 ns clocks
  always #5.0 pat_clk = ~pat_clk;

  initial begin
    #1.7;
    forever #5.0 ret_clk = ~ret_clk;
  end

  initial begin
    #3.3;
    forever #5.0 host_clk = ~host_clk;
  end

  // Every output, each bit known
  wire [51:0] outputs = {drv_clk, host_tx_clk, host_txd, host_tx_valid, cle, ale, dq0, dq1, dq2, dq3};

  integer cycle;
  integer unknown;
  integer reset_cycles;

  initial begin
    unknown = 0;

    // Twice the specification's minimum reset of 8 cycles, unless a run
    // asks for another length
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
    rst_n = reset_cycles == 0;
    repeat (reset_cycles) @(posedge pat_clk);
    #2.0 rst_n = 1'b1;

    // Each domain leaves reset through a two-stage synchronizer
    repeat (8) @(posedge pat_clk);

    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(negedge pat_clk);
      if (^outputs === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 4) begin
          $display("UNKNOWN cycle %0d: drv_clk %b host_tx_clk %b host_txd %b host_tx_valid %b cle %b ale %b dq %h %h %h %h",
                   cycle, drv_clk, host_tx_clk, host_txd, host_tx_valid, cle, ale, dq0, dq1, dq2, dq3);
        end
      end
    end

    $display("RESULT unknown_cycles %0d of 64", unknown);
    $finish;
  end

endmodule

// ============================================================================
// scan_shift_sim.sv    Scan shift testbench for the final netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_sim;

  localparam int CHAINS = 8;
  localparam int PERIOD = 40;
  localparam int MARGIN = 64;

  // --------------------------------------------------------------------------
  // Chip
  // --------------------------------------------------------------------------
  logic       pat_clk = 1'b0;
  logic       ret_clk = 1'b0;
  logic       host_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] host_rxd = '0;
  logic       host_rx_valid = 1'b0;
  wire  [7:0] host_txd;
  wire        host_tx_valid;
  wire        host_tx_clk;
  wire        drv_clk;
  wire  [7:0] site0_dq, site1_dq, site2_dq, site3_dq;
  wire        site0_cle, site1_cle, site2_cle, site3_cle;
  wire        site0_ale, site1_ale, site2_ale, site3_ale;

  blida_tpe u_chip (
    .pat_clk       (pat_clk),
    .ret_clk       (ret_clk),
    .host_clk      (host_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .host_rxd      (host_rxd),
    .host_rx_valid (host_rx_valid),
    .host_txd      (host_txd),
    .host_tx_valid (host_tx_valid),
    .host_tx_clk   (host_tx_clk),
    .drv_clk       (drv_clk),
    .site0_cle     (site0_cle),
    .site0_ale     (site0_ale),
    .site0_dq      (site0_dq),
    .site1_cle     (site1_cle),
    .site1_ale     (site1_ale),
    .site1_dq      (site1_dq),
    .site2_cle     (site2_cle),
    .site2_ale     (site2_ale),
    .site2_dq      (site2_dq),
    .site3_cle     (site3_cle),
    .site3_ale     (site3_ale),
    .site3_dq      (site3_dq)
  );

  always #(PERIOD / 2) pat_clk = ~pat_clk;

  // --------------------------------------------------------------------------
  // Enable pins held at 0 in shift
  // --------------------------------------------------------------------------
  // Every DQ pad's c2p_en and every macro's MEN, WEN and REN, as
  // scan_shift_sim.sh lists them from the netlist
  `include "scan_shift_enables.svh"

  int enable_first [ENABLES];
  int enable_cycles;
  int enable_errors;

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Each chain gets alternating data, then random data, then enough cycles to
  // flush both out. The bit driven before rising edge i leaves chain k after
  // edge i + length[k] - 1.
  int length [CHAINS];
  int longest;
  int cycles;
  int seed;
  int errors;
  int compared [CHAINS];
  bit sent [CHAINS][$];

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $fatal(1, "FAIL no length for chain %0d", k);
      end
      longest = (length[k] > longest) ? length[k] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cycles = 2 * (longest + MARGIN) + longest;
    errors = 0;
    enable_cycles = 0;
    for (int p = 0; p < ENABLES; p++) begin
      enable_first[p] = -1;
    end
    void'($urandom(seed));

    for (int i = 0; i < cycles; i++) begin
      @(negedge pat_clk);

      // Compare what left the chains after the last rising edge
      for (int k = 0; k < CHAINS; k++) begin
        if (i >= length[k]) begin
          if (host_txd[k] !== sent[k][i - length[k]]) begin
            errors++;
            if (errors <= 10) begin
              $display("MISMATCH chain %0d cycle %0d: expected %0b, got %0b",
                       k, i, sent[k][i - length[k]], host_txd[k]);
            end
          end
          compared[k]++;
        end
      end

      // Enables as the next rising edge finds them
      for (int p = 0; p < ENABLES; p++) begin
        if (scan_en === 1'b1 && enable_probe[p] !== 1'b0 && enable_first[p] < 0) begin
          enable_first[p] = i;
        end
      end
      if (scan_en === 1'b1) begin
        enable_cycles++;
      end

      // Drive the next bit of every chain
      for (int k = 0; k < CHAINS; k++) begin
        bit value;
        if (i < longest + MARGIN) begin
          value = bit'((i + k) % 2);
        end
        else begin
          value = bit'($urandom() & 1);
        end
        sent[k].push_back(value);
        host_rxd[k] = value;
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: length %0d, %0d bits compared", k, length[k], compared[k]);
    end
    if (errors == 0) begin
      $display("PASS scan shift through %0d chains, %0d cycles at %0d ns", CHAINS, cycles, PERIOD);
    end
    else begin
      $display("FAIL scan shift: %0d mismatches", errors);
    end

    enable_errors = 0;
    for (int p = 0; p < ENABLES; p++) begin
      if (enable_first[p] >= 0) begin
        enable_errors++;
        $display("FAIL %s %s first at 1 in shift cycle %0d", enable_kind[p], enable_name[p],
                 enable_first[p]);
      end
    end
    if (enable_cycles == 0) begin
      enable_errors++;
      $display("FAIL enables: no shift cycle checked");
    end
    if (enable_errors == 0) begin
      $display("PASS enables: %0d DQ output enables and %0d macro enables at 0 through %0d shift cycles",
               DQ_ENABLES, ENABLES - DQ_ENABLES, enable_cycles);
    end

    if (errors != 0 || enable_errors != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule

// The kit's Liberty view gives the scan clock gate no function, so the
// testbench carries its model: a latch open while CLK is low, then an AND.
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_q;

  always @*
    if (!CLK)
      enable_q = GATE | SCE;

  assign GCLK = CLK & enable_q;

endmodule


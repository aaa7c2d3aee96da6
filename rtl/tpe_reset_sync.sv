// ============================================================================
// tpe_reset_sync.sv    Reset synchronizer with test bypass
// ============================================================================

module tpe_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  // Asserted at once, released two edges later
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end
    else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan shift must not reset the chains, so in test mode the reset is the pin
  assign rst_n = test_mode ? test_rst_n : stage2_q;

endmodule

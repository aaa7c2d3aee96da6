// ============================================================================
// tpe_return_capture.sv    DQ sample register at the return pads
// ============================================================================

module tpe_return_capture (
  input  logic       ret_clk,
  input  logic       ret_wr_rst_n,
  input  logic [7:0] dq_in,
  output logic [7:0] sample
);

  logic [7:0] sample_q;

  always_ff @(posedge ret_clk or negedge ret_wr_rst_n) begin
    if (!ret_wr_rst_n) begin
      sample_q <= '0;
    end
    else begin
      sample_q <= dq_in;
    end
  end

  assign sample = sample_q;

endmodule

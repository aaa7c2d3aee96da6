// ============================================================================
// tpe_compare.sv    Compare stages C1 and C2
// ============================================================================

module tpe_compare (
  input  logic        site_clk,
  input  logic        pat_rst_n,
  input  logic        clear,
  input  logic        tap_strobe,
  input  logic        tap_mark,
  input  logic [7:0]  tap_expected,
  input  logic [7:0]  tap_mask,
  input  logic [1:0]  tap_token,
  input  logic [7:0]  received,
  input  logic        head_valid,
  input  logic [23:0] head,
  output logic        strobe,
  output logic        mark,
  output logic [1:0]  token,
  output logic        fail,
  output logic [7:0]  fail_bits,
  output logic [7:0]  received_byte,
  output logic [7:0]  expected_byte,
  output logic        page_valid,
  output logic [23:0] page_address
);

  logic        c1_strobe_q;
  logic        c1_mark_q;
  logic [1:0]  c1_token_q;
  logic [7:0]  c1_expected_q;
  logic [7:0]  c1_mask_q;
  logic [7:0]  c1_received_q;
  logic        c1_page_valid_q;
  logic [23:0] c1_page_q;

  logic        c2_strobe_q;
  logic        c2_mark_q;
  logic [1:0]  c2_token_q;
  logic        c2_fail_q;
  logic [7:0]  c2_fail_bits_q;
  logic [7:0]  c2_received_q;
  logic [7:0]  c2_expected_q;
  logic        c2_page_valid_q;
  logic [23:0] c2_page_q;

  logic [7:0]  difference;

  // ------------------------------------------------------------------------
  // C1: tap and return sample
  // ------------------------------------------------------------------------
  // The tap still shows a stage of the previous run while the delay line
  // is cleared, so C1 drops it too.
  always_ff @(posedge site_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      c1_strobe_q <= 1'b0;
      c1_mark_q   <= 1'b0;
      c1_token_q  <= '0;
    end
    else if (clear) begin
      c1_strobe_q <= 1'b0;
      c1_mark_q   <= 1'b0;
      c1_token_q  <= '0;
    end
    else begin
      c1_strobe_q <= tap_strobe;
      c1_mark_q   <= tap_mark;
      c1_token_q  <= tap_token;
    end
  end

  always_ff @(posedge site_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      c1_expected_q   <= '0;
      c1_mask_q       <= '0;
      c1_received_q   <= '0;
      c1_page_valid_q <= 1'b0;
      c1_page_q       <= '0;
    end
    else begin
      c1_expected_q   <= tap_expected;
      c1_mask_q       <= tap_mask;
      c1_received_q   <= received;
      c1_page_valid_q <= head_valid;
      c1_page_q       <= head;
    end
  end

  // ------------------------------------------------------------------------
  // C2: compare result
  // ------------------------------------------------------------------------
  assign difference = (c1_received_q ^ c1_expected_q) & c1_mask_q;

  always_ff @(posedge site_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      c2_strobe_q     <= 1'b0;
      c2_mark_q       <= 1'b0;
      c2_token_q      <= '0;
      c2_fail_q       <= 1'b0;
      c2_fail_bits_q  <= '0;
      c2_received_q   <= '0;
      c2_expected_q   <= '0;
      c2_page_valid_q <= 1'b0;
      c2_page_q       <= '0;
    end
    else begin
      c2_strobe_q     <= c1_strobe_q;
      c2_mark_q       <= c1_mark_q;
      c2_token_q      <= c1_token_q;
      c2_fail_q       <= c1_strobe_q & (difference != 8'd0);
      c2_fail_bits_q  <= difference;
      c2_received_q   <= c1_received_q;
      c2_expected_q   <= c1_expected_q;
      c2_page_valid_q <= c1_page_valid_q;
      c2_page_q       <= c1_page_q;
    end
  end

  assign strobe        = c2_strobe_q;
  assign mark          = c2_mark_q;
  assign token         = c2_token_q;
  assign fail          = c2_fail_q;
  assign fail_bits     = c2_fail_bits_q;
  assign received_byte = c2_received_q;
  assign expected_byte = c2_expected_q;
  assign page_valid    = c2_page_valid_q;
  assign page_address  = c2_page_q;

endmodule

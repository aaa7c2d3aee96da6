// ============================================================================
// tpe_delay_line.sv    32-stage round-trip delay with selectable tap
// ============================================================================

module tpe_delay_line (
  input  logic        site_clk,
  input  logic        pat_rst_n,
  input  logic        clear,
  input  logic [4:0]  tap_select,
  input  logic        entry_strobe,
  input  logic        entry_mark,
  input  logic [7:0]  entry_expected,
  input  logic [7:0]  entry_mask,
  input  logic [1:0]  entry_token,
  output logic        tap_strobe,
  output logic        tap_mark,
  output logic [7:0]  tap_expected,
  output logic [7:0]  tap_mask,
  output logic [1:0]  tap_token
);

  localparam int STAGES = 32;

  logic [STAGES-1:0]      strobe_q;
  logic [STAGES-1:0]      mark_q;
  logic [STAGES-1:0][1:0] token_q;
  logic [STAGES-1:0][7:0] expected_q;
  logic [STAGES-1:0][7:0] mask_q;

  // ------------------------------------------------------------------------
  // Stage control
  // ------------------------------------------------------------------------
  // Stages beyond the old tap keep entries of the previous run while the
  // gate is closed. They are cleared at priming, because a larger round trip
  // written meanwhile would otherwise bring them back to the tap. The first
  // stage still loads, since an aborted start enters its token then.
  always_ff @(posedge site_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      strobe_q <= '0;
      mark_q   <= '0;
      token_q  <= '0;
    end
    else if (clear) begin
      strobe_q <= {{(STAGES-1){1'b0}}, entry_strobe};
      mark_q   <= {{(STAGES-1){1'b0}}, entry_mark};
      token_q  <= {{(STAGES-1){2'b00}}, entry_token};
    end
    else begin
      strobe_q <= {strobe_q[STAGES-2:0], entry_strobe};
      mark_q   <= {mark_q[STAGES-2:0], entry_mark};
      token_q  <= {token_q[STAGES-2:0], entry_token};
    end
  end

  // ------------------------------------------------------------------------
  // Stage data
  // ------------------------------------------------------------------------
  always_ff @(posedge site_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      expected_q <= '0;
      mask_q     <= '0;
    end
    else begin
      expected_q <= {expected_q[STAGES-2:0], entry_expected};
      mask_q     <= {mask_q[STAGES-2:0], entry_mask};
    end
  end

  // ------------------------------------------------------------------------
  // Tap
  // ------------------------------------------------------------------------
  assign tap_strobe   = strobe_q[tap_select];
  assign tap_mark     = mark_q[tap_select];
  assign tap_token    = token_q[tap_select];
  assign tap_expected = expected_q[tap_select];
  assign tap_mask     = mask_q[tap_select];

endmodule

// ============================================================================
// tpe_pad_in.sv    Input pad wrapper
// ============================================================================

module tpe_pad_in (
  input  wire  pad,
  output logic core
);

  // The cell's pad pin is inout, so an input port reaches it through a net
  wire pad_net;

  assign pad_net = pad;

  sg13g2_IOPadIn u_cell (
    .pad   (pad_net),
    .p2c   (core)
  );

endmodule

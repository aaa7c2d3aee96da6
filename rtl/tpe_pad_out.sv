// ============================================================================
// tpe_pad_out.sv    Output pad wrapper, 30 mA drive
// ============================================================================

module tpe_pad_out (
  input  logic core,
  output wire  pad
);

  sg13g2_IOPadOut30mA u_cell (
    .pad   (pad),
    .c2p   (core)
  );

endmodule

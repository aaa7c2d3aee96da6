// ============================================================================
// tpe_pad_inout.sv    Bidirectional pad wrapper, 30 mA drive
// ============================================================================

module tpe_pad_inout (
  input  logic core_out,
  input  logic core_oe,
  output logic core_in,
  inout  wire  pad
);

  sg13g2_IOPadInOut30mA u_cell (
    .pad    (pad),
    .c2p    (core_out),
    .c2p_en (core_oe),
    .p2c    (core_in)
  );

endmodule

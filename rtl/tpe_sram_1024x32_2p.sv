// ============================================================================
// tpe_sram_1024x32_2p.sv    Two-port 1024 x 32 SRAM macro wrapper
// ============================================================================

module tpe_sram_1024x32_2p (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [9:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic        scan_en,
  input  logic [9:0]  read_addr,
  output logic [31:0] read_data
);

  // In scan shift the enables carry chain data: the macro is neither
  // written nor read while scan_en is 1.
  logic write_active;
  logic read_active;

  assign write_active = write_enable & ~scan_en;
  assign read_active  = read_enable & ~scan_en;

  // Port A only writes and port B only reads
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_active),
    .A_WEN       (write_active),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (read_clk),
    .B_MEN       (read_active),
    .B_WEN       (1'b0),
    .B_REN       (read_active),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule

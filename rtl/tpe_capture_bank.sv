// ============================================================================
// tpe_capture_bank.sv    Capture bank with registered inputs and output
// ============================================================================

module tpe_capture_bank (
  input  logic        pat_clk,
  input  logic        pat_rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic        read,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        write_q;
  logic        read_q;
  logic [9:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] macro_rdata;

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------
  // The write data is taken only with write_q, so it has no reset
  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
      addr_q  <= '0;
    end else begin
      write_q <= write;
      read_q  <= read;
      addr_q  <= addr;
    end
  end

  always_ff @(posedge pat_clk) begin
    wdata_q <= wdata;
  end

  // ------------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------------
  tpe_sram_1024x64 u_sram (
    .clk    (pat_clk),
    .enable (write_q | read_q),
    .write  (write_q),
    .read   (read_q),
    .scan_en(scan_en),
    .addr   (addr_q),
    .wdata  (wdata_q),
    .rdata  (macro_rdata)
  );

  // ------------------------------------------------------------------------
  // Read data register
  // ------------------------------------------------------------------------
  // Loaded straight from the macro pins every cycle. The macro holds its
  // last read word, so the register holds it too.
  always_ff @(posedge pat_clk) begin
    rdata <= macro_rdata;
  end

endmodule

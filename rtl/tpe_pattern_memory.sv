// ============================================================================
// tpe_pattern_memory.sv    Pattern SRAM, port sharing and fetch register
// ============================================================================

module tpe_pattern_memory (
  input  logic        pat_clk,
  input  logic        pat_rst_n,
  input  logic        scan_en,
  input  logic        engine_read,
  input  logic [8:0]  engine_addr,
  input  logic        host_access,
  input  logic        host_write,
  input  logic [8:0]  host_addr,
  input  logic [63:0] host_wdata,
  output logic [63:0] fetch
);

  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  addr;
  logic [63:0] rdata;
  logic [63:0] fetch_q;

  // ------------------------------------------------------------------------
  // Port sharing
  // ------------------------------------------------------------------------
  // The host is refused while the site runs and in the cycle of a start, so
  // the two never meet here. The address selects on the host side, which
  // settles long before the engine's read enable.
  assign enable = engine_read | host_access;
  assign write  = host_access & host_write;
  assign read   = engine_read | (host_access & !host_write);
  assign addr   = host_access ? host_addr : engine_addr;

  tpe_sram_512x64 u_sram (
    .clk    (pat_clk),
    .enable (enable),
    .write  (write),
    .read   (read),
    .scan_en(scan_en),
    .addr   (addr),
    .wdata  (host_wdata),
    .rdata  (rdata)
  );

  // ------------------------------------------------------------------------
  // Fetch register
  // ------------------------------------------------------------------------
  // Loads the macro output on every edge with nothing in between, because
  // the read takes most of the cycle at the slow corner.
  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      fetch_q <= '0;
    end
    else begin
      fetch_q <= rdata;
    end
  end

  assign fetch = fetch_q;

endmodule

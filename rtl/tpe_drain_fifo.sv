// ============================================================================
// tpe_drain_fifo.sv    Page-address FIFO from pattern to host clock
// ============================================================================

module tpe_drain_fifo (
  input  logic             pat_clk,
  input  logic             pat_rst_n,
  input  logic             scan_en,
  input  logic [1:0]       push_valid,
  input  logic [1:0][31:0] push_entry,
  output logic [1:0]       push_ready,
  output logic [10:0]      fill,
  input  logic             host_clk,
  input  logic             host_rst_n,
  input  logic             pop,
  output logic             head_valid,
  output logic [31:0]      head_entry
);

  logic [10:0] write_q;
  logic [10:0] write_gray_q;
  logic [10:0] fill_q;
  logic [10:0] read_q;
  logic [10:0] read_gray_q;
  logic        in_flight_q;
  logic        head_valid_q;
  logic [31:0] head_q;

  logic        written;
  logic [31:0] write_data;
  logic [10:0] write_next;
  logic [10:0] read_gray_sync;
  logic [10:0] read_sync;
  logic [10:0] write_gray_sync;
  logic        available;
  logic        issue;
  logic [10:0] read_next;
  logic [31:0] read_data;

  // ==========================================================================
  // Pattern clock side
  // ==========================================================================

  // ------------------------------------------------------------------------
  // Push arbitration, lower site first
  // ------------------------------------------------------------------------
  // fill_q counts the read pointer of the previous cycle, so it never
  // reads low and full is safe.
  assign push_ready[0] = push_valid[0] & !fill_q[10];
  assign push_ready[1] = push_valid[1] & !push_valid[0] & !fill_q[10];
  assign written       = push_ready[0] | push_ready[1];
  assign write_data    = push_valid[0] ? push_entry[0] : push_entry[1];
  assign write_next    = write_q + 11'(written);

  // ------------------------------------------------------------------------
  // Read pointer from the host side
  // ------------------------------------------------------------------------
  tpe_sync #(
    .WIDTH (11)
  ) u_read_sync (
    .clk   (pat_clk),
    .rst_n (pat_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_sync)
  );

  for (genvar i = 0; i < 11; i++) begin : g_read_binary
    assign read_sync[i] = ^read_gray_sync[10:i];
  end

  // ------------------------------------------------------------------------
  // Write pointer and fill
  // ------------------------------------------------------------------------
  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      write_q      <= '0;
      write_gray_q <= '0;
      fill_q       <= '0;
    end else begin
      write_q      <= write_next;
      write_gray_q <= write_next ^ (write_next >> 1);
      fill_q       <= write_next - read_sync;
    end
  end

  assign fill = fill_q;

  // ==========================================================================
  // Macro
  // ==========================================================================
  tpe_sram_1024x32_2p u_sram (
    .write_clk    (pat_clk),
    .write_enable (written),
    .write_addr   (write_q[9:0]),
    .write_data   (write_data),
    .read_clk     (host_clk),
    .read_enable  (issue),
    .scan_en      (scan_en),
    .read_addr    (read_q[9:0]),
    .read_data    (read_data)
  );

  // ==========================================================================
  // Host clock side
  // ==========================================================================

  // ------------------------------------------------------------------------
  // Write pointer from the pattern side
  // ------------------------------------------------------------------------
  tpe_sync #(
    .WIDTH (11)
  ) u_write_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_sync)
  );

  // ------------------------------------------------------------------------
  // Head prefetch
  // ------------------------------------------------------------------------
  // One read is made at a time, and only when the head register is free by
  // the time its data arrives. The macro holds its last read word, so the
  // head register loads the pins every cycle with no mux in front.
  assign available = write_gray_sync != read_gray_q;
  assign issue     = available & !in_flight_q & (!head_valid_q | pop);
  assign read_next = read_q + 11'(issue);

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_q       <= '0;
      read_gray_q  <= '0;
      in_flight_q  <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      read_q       <= read_next;
      read_gray_q  <= read_next ^ (read_next >> 1);
      in_flight_q  <= issue;
      head_valid_q <= in_flight_q | (head_valid_q & !pop);
    end
  end

  always_ff @(posedge host_clk) begin
    head_q <= read_data;
  end

  assign head_valid = head_valid_q;
  assign head_entry = head_q;

endmodule

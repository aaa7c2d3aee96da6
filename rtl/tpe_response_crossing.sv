// ============================================================================
// tpe_response_crossing.sv    Held read response from pat_clk to host_clk
// ============================================================================

module tpe_response_crossing (
  input  logic        pat_clk,
  input  logic        pat_rst_n,
  input  logic        send,
  input  logic [79:0] send_data,
  input  logic        host_clk,
  input  logic        host_rst_n,
  output logic        resp_valid,
  output logic [79:0] resp_data
);

  logic [79:0] held_q;
  logic        request_q;
  logic        request_host;
  logic        seen_q;
  logic        acknowledge_q;
  logic        acknowledge_pat;
  logic        idle;

  // ------------------------------------------------------------------------
  // Pattern side: held data and request toggle
  // ------------------------------------------------------------------------
  tpe_sync u_acknowledge_sync (
    .clk   (pat_clk),
    .rst_n (pat_rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_pat)
  );

  // The host keeps one read outstanding, so the crossing is idle whenever a
  // response arrives. A response that finds it busy is dropped rather than
  // change the held data under the host side.
  assign idle = (request_q == acknowledge_pat);

  always_ff @(posedge pat_clk or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      held_q    <= '0;
      request_q <= 1'b0;
    end
    else if (send & idle) begin
      held_q    <= send_data;
      request_q <= ~request_q;
    end
  end

  // ------------------------------------------------------------------------
  // Host side: request edge and toggle acknowledge
  // ------------------------------------------------------------------------
  tpe_sync u_request_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (request_q),
    .q     (request_host)
  );

  // The acknowledge toggles at the edge that takes resp_data, so the held
  // data stays until the host side has it at any clock ratio.
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      seen_q        <= 1'b0;
      resp_valid    <= 1'b0;
      acknowledge_q <= 1'b0;
    end
    else begin
      seen_q        <= request_host;
      resp_valid    <= request_host ^ seen_q;
      acknowledge_q <= seen_q;
    end
  end

  assign resp_data = held_q;

endmodule

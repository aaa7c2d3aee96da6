// ============================================================================
// tpe_tb_pkg.sv    Host packet encoder of the Blida-TPE testbench
// ============================================================================

package tpe_tb_pkg;

  // Bytes for host_rxd, bit 8 is host_rx_valid
  class tpe_packet_queue;
    bit [8:0] bytes [$];

    function void put(bit [7:0] value);
      /*verilator no_inline_task*/
      bytes.push_back({1'b1, value});
    endfunction

    function void gap(int cycles);
      /*verilator no_inline_task*/
      repeat (cycles) bytes.push_back(9'h000);
    endfunction

    function void write(bit [15:0] address, bit [31:0] data);
      /*verilator no_inline_task*/
      put(8'h01);
      put(address[15:8]);
      put(address[7:0]);
      for (int i = 3; i >= 0; i--) put(data[i*8 +: 8]);
    endfunction

    function void read(bit [15:0] address);
      /*verilator no_inline_task*/
      put(8'h02);
      put(address[15:8]);
      put(address[7:0]);
    endfunction

    function void load(int site, int word, bit [63:0] data);
      /*verilator no_inline_task*/
      put(8'h03);
      put({site[1:0], 5'b0, word[8]});
      put(word[7:0]);
      for (int i = 7; i >= 0; i--) put(data[i*8 +: 8]);
    endfunction

    function void command(bit [7:0] code, bit [7:0] argument);
      /*verilator no_inline_task*/
      put(code);
      put(argument);
    endfunction

    function int size();
      /*verilator no_inline_task*/
      return bytes.size();
    endfunction

    function bit [8:0] pop();
      /*verilator no_inline_task*/
      return bytes.pop_front();
    endfunction

    function void flush();
      /*verilator no_inline_task*/
      bytes.delete();
    endfunction
  endclass

endpackage

// =============================================================================
// etdc_sram_core.sv    Single-port SRAM behaviour with one selectable fault
// =============================================================================

`timescale 1ns/1ps

module etdc_sram_core #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 48,
  parameter bit FIFO      = 1'b0
) (
  input  logic                 clk,
  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [DATA_BITS-1:0] din,
  input  logic [DATA_BITS-1:0] bm,
  output logic [DATA_BITS-1:0] dout
);

  import etdc_sram_fault::*;

  // ---------------------------------------------------------------------------
  // Macro number from the instance path
  // ---------------------------------------------------------------------------

  // Netlists keep the names with escapes, so only the digit after each key
  // is read.
  function automatic int digit_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key && path[i + key.len()] >= "0" && path[i + key.len()] <= "9")
        return int'(path[i + key.len()]) - int'("0");
    return -1;
  endfunction

  int number = -1;

  initial begin
    string path;
    int    first;
    int    second;
    path = $sformatf("%m");
    if (FIFO) begin
      first = digit_after(path, "g_ram[");
      if (first >= 0)
        number = 16 + first;
    end else begin
      first  = digit_after(path, "u_part");
      second = digit_after(path, "u_bank");
      if (first >= 0 && second >= 0)
        number = 4 * first + second;
    end
  end

  // ---------------------------------------------------------------------------
  // Array
  // ---------------------------------------------------------------------------

  logic [DATA_BITS-1:0] memory [2**ADDR_BITS];
  logic [DATA_BITS-1:0] read_q;
  logic [DATA_BITS-1:0] written;

  assign written = (memory[addr] & ~bm) | (din & bm);

  function automatic logic [DATA_BITS-1:0] sensed(logic [ADDR_BITS-1:0] address, logic [DATA_BITS-1:0] value);
    if (kind == STUCK_AT_1 && macro == number && int'(address) == STUCK_ADDRESS)
      value[STUCK_BIT] = 1'b1;
    return value;
  endfunction

  longint edges = 0;

  always @(posedge clk) begin
    edges = edges + 1;
    if (men && wen) begin
      if (!FIFO)
        etdc_queue_watch::note_write(number, int'(addr), &bm[DATA_BITS/2-1:0], &bm[DATA_BITS-1:DATA_BITS/2],
                                     edges, $realtime);
      if (kind == COUPLING && macro == number && int'(addr) == AGGRESSOR_ADDRESS
          && !memory[addr][COUPLED_BIT] && written[COUPLED_BIT])
        memory[VICTIM_ADDRESS][COUPLED_BIT] <= 1'b1;
      memory[addr] <= written;
      if (ren)
        read_q <= sensed(addr, written);
    end else if (men && ren) begin
      read_q <= sensed(addr, memory[addr]);
    end
  end

  assign dout = read_q;

endmodule

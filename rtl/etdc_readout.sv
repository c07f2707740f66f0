// =============================================================================
// etdc_readout.sv    Readout port registers with ready latency one
// =============================================================================

module etdc_readout (
  input  logic        clk,
  input  logic        rst_n,

  // Output FIFO head
  input  logic        head_valid,
  input  logic [63:0] head_data,
  output logic        pop,

  // Readout port
  input  logic        rdo_ready,
  output logic        rdo_valid,
  output logic [63:0] rdo_data
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // rdo_ready is taken by the valid register and the read pointer only; the
  // data register follows the FIFO head, so the late port fans out to a few
  // flops. A word sent in a cycle was offered after a ready cycle.
  assign pop = rdo_ready && head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdo_valid <= 1'b0;
      rdo_data  <= 64'd0;
    end else begin
      rdo_valid <= pop;
      if (head_valid) begin
        rdo_data <= head_data;
      end
    end
  end

endmodule

// =============================================================================
// etdc_fifo_arb.sv    Output FIFO write arbitration and room reservation
// =============================================================================

module etdc_fifo_arb (
  // Intensity records
  input  logic        intensity_pending,
  input  logic        intensity_writing,
  input  logic [63:0] intensity_word,
  output logic        intensity_take,

  // Trailers
  input  logic        trailer_pending,
  input  logic        trailer_writing,
  input  logic [63:0] trailer_word,
  output logic        trailer_take,

  // Merged words
  input  logic        merge_valid,
  input  logic [63:0] merge_word,
  output logic        merge_take,

  // FIFO write port
  input  logic [9:0]  fifo_free,
  output logic        write,
  output logic [63:0] write_data
);

  localparam logic [9:0] INTENSITY_WORDS = 10'd17;
  localparam logic [9:0] TRAILER_WORDS   = 10'd5;

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  // A record or trailer starts only with room for all its words and then
  // writes one word a cycle. A waiting record holds back every lower source,
  // which keeps its room from being taken.
  always_comb begin
    intensity_take = 1'b0;
    trailer_take   = 1'b0;
    merge_take     = 1'b0;

    if (intensity_writing) begin
      intensity_take = 1'b1;
    end else if (trailer_writing) begin
      trailer_take = 1'b1;
    end else if (intensity_pending) begin
      intensity_take = fifo_free >= INTENSITY_WORDS;
    end else if (trailer_pending) begin
      trailer_take = fifo_free >= TRAILER_WORDS;
    end else if (merge_valid) begin
      merge_take = fifo_free != 10'd0;
    end
  end

  assign write = intensity_take || trailer_take || merge_take;

  always_comb begin
    if (intensity_take) begin
      write_data = intensity_word;
    end else if (trailer_take) begin
      write_data = trailer_word;
    end else begin
      write_data = merge_word;
    end
  end

endmodule

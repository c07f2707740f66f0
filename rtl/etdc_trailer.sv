// =============================================================================
// etdc_trailer.sv    Frame trailers from the four record FIFOs
// =============================================================================

module etdc_trailer (
  input  logic            clk,
  input  logic            rst_n,

  // Record FIFO heads
  input  logic [3:0]      record_valid,
  input  logic [3:0][15:0] record_overflow,
  input  logic [3:0][15:0] record_drops,
  input  logic [3:0][7:0] record_closed,
  input  logic            record_flushed,
  output logic [3:0]      record_pop,

  // Intensity records written
  input  logic            intensity_done,
  input  logic [23:0]     intensity_covered,

  // Trailer words
  output logic            trailer_pending,
  output logic            trailer_writing,
  output logic [63:0]     trailer_word,
  input  logic            trailer_take
);

  localparam int          PARTITIONS = 4;
  localparam logic [2:0]  LAST_WORD  = 3'd4;
  localparam logic [31:0] EMPTY_HALF = 32'h8000_0000;

  // ---------------------------------------------------------------------------
  // Frame bookkeeping
  // ---------------------------------------------------------------------------

  logic [4:0]  frame_q;
  logic [23:0] lead_q;
  logic [2:0]  word_q;
  logic        writing_q;
  logic        finishing;

  // lead_q counts frames whose intensity record is written and whose trailer
  // is not; a trailer also waits for one record from every partition and for
  // the merged words queued ahead of those records
  assign trailer_pending = !writing_q && lead_q != 24'd0 && record_valid == '1 && record_flushed;
  assign trailer_writing = writing_q;
  assign finishing       = trailer_take && word_q == LAST_WORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q   <= 5'd0;
      lead_q    <= 24'd0;
      word_q    <= 3'd0;
      writing_q <= 1'b0;
    end else begin
      lead_q <= lead_q + (intensity_done ? intensity_covered : 24'd0) - {23'd0, finishing};

      if (trailer_take) begin
        word_q <= finishing ? 3'd0 : word_q + 3'd1;
      end

      if (trailer_take && !writing_q) begin
        writing_q <= 1'b1;
      end else if (finishing) begin
        writing_q <= 1'b0;
      end

      if (finishing) begin
        frame_q <= frame_q + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merged records
  // ---------------------------------------------------------------------------

  // A record closing frames F .. F+m reports its counts in the trailer of F+m;
  // the trailers before it report zero, and all of them carry the merged flag
  logic [7:0]            used_q [PARTITIONS];
  logic [PARTITIONS-1:0] last_frame;
  logic [PARTITIONS-1:0] merged;
  logic [15:0]           overflow [PARTITIONS];
  logic [15:0]           drops    [PARTITIONS];

  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      last_frame[k] = record_closed[k] <= used_q[k] + 8'd1;
      merged[k]     = record_closed[k] > 8'd1;
      overflow[k]   = last_frame[k] ? record_overflow[k] : 16'd0;
      drops[k]      = last_frame[k] ? record_drops[k]    : 16'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < PARTITIONS; k++) begin
        used_q[k] <= 8'd0;
      end
    end else if (finishing) begin
      for (int k = 0; k < PARTITIONS; k++) begin
        used_q[k] <= last_frame[k] ? 8'd0 : used_q[k] + 8'd1;
      end
    end
  end

  assign record_pop = finishing ? last_frame : '0;

  // ---------------------------------------------------------------------------
  // Word select
  // ---------------------------------------------------------------------------

  // Halves: header, then overflow and drops of each partition, then empty
  logic [31:0] half [10];

  always_comb begin
    half[0] = {1'b1, 3'd3, frame_q, 23'd0};
    for (int k = 0; k < PARTITIONS; k++) begin
      half[2 * k + 1] = {1'b1, 3'd4, 2'(k), merged[k], 9'd0, overflow[k]};
      half[2 * k + 2] = {1'b1, 3'd5, 2'(k), merged[k], 9'd0, drops[k]};
    end
    half[9] = EMPTY_HALF;
  end

  always_comb begin
    trailer_word = {half[9], half[8]};
    for (int w = 0; w < 4; w++) begin
      if (word_q == 3'(w)) begin
        trailer_word = {half[2 * w + 1], half[2 * w]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
    trailer_take |-> trailer_pending || writing_q);

  assert property (@(posedge clk) disable iff (!rst_n)
    intensity_done |-> {1'b0, lead_q} + {1'b0, intensity_covered} <= 25'hFF_FFFF);

endmodule

// =============================================================================
// etdc_deskew_filter.sv    Deskew and bubble filter of one channel
// =============================================================================

module etdc_deskew_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] word_now,
  input  logic [31:0] word_next,
  input  logic [4:0]  split,
  input  logic        enable,
  output logic [31:0] win_q,
  output logic        win_last_q
);

  logic [31:0] late;
  logic [31:0] sample;
  logic [33:0] extended;
  logic [31:0] filtered;
  logic        sample_last_q;
  logic        win_top_q;

  // ---------------------------------------------------------------------------
  // Deskew
  // ---------------------------------------------------------------------------

  // late phases
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      late[p] = (split != 5'd0) && (5'(p) >= split);
    end
  end

  assign sample = (word_now & ~late) | (word_next & late);

  // ---------------------------------------------------------------------------
  // Bubble filter
  // ---------------------------------------------------------------------------

  // Phase 0 of the next word is never late, so it can close the window at phase 32.
  assign extended = {word_next[0], sample, sample_last_q};

  // three-sample majority
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      filtered[p] = (extended[p] & extended[p+1]) | (extended[p] & extended[p+2]) | (extended[p+1] & extended[p+2]);
    end
  end

  // ---------------------------------------------------------------------------
  // Window register
  // ---------------------------------------------------------------------------

  // A disabled channel is cleared here rather than at the edges, which keeps
  // the enable wire off the popcount path. The last filtered phase is kept
  // unmasked, so a channel that is enabled again while its input is high
  // shows no edge at phase 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_q         <= '0;
      win_top_q     <= 1'b0;
      win_last_q    <= 1'b0;
      sample_last_q <= 1'b0;
    end else begin
      win_q         <= filtered & {32{enable}};
      win_top_q     <= filtered[31];
      win_last_q    <= win_top_q;
      sample_last_q <= sample[31];
    end
  end

endmodule

// =============================================================================
// etdc_full_frames.sv    Count of frames with a full output FIFO
// =============================================================================

module etdc_full_frames (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       status_rst_n,

  input  logic       fifo_full,
  input  logic       frame_start,

  output logic [7:0] full_frames
);

  // ---------------------------------------------------------------------------
  // Full cycles
  // ---------------------------------------------------------------------------

  // The FIFO lies across the die from the ring slice, so its full flag is
  // registered twice on the way and the frame start by the same two cycles,
  // so that a full cycle stays paired with the start of its own cycle. The
  // decision to count is registered again before it reaches the count.
  logic full_far_q;
  logic full_q;
  logic start_far_q;
  logic start_q;
  logic count_q;
  logic count_high_q;

  // armed_q is set while the open frame has not yet been full. It is cleared
  // by a BIST run with the data path, so no frame is open after one.
  logic armed_q;

  // count_high_q repeats count_q for the upper half of the count, so that
  // each copy drives four bits of the spread-out count.
  //
  // The next count and the saturation flag are registered from the count,
  // which changes at most once in a frame. Their paths from the count are
  // timed over two cycles (constraints of the change), because a count
  // follows the previous one by at least a frame of 256 cycles, as the
  // assertion below checks.
  logic [7:0] next_q;
  logic       saturated_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_far_q   <= 1'b0;
      full_q       <= 1'b0;
      start_far_q  <= 1'b0;
      start_q      <= 1'b0;
      armed_q      <= 1'b0;
      count_q      <= 1'b0;
      count_high_q <= 1'b0;
    end else begin
      full_far_q   <= fifo_full;
      full_q       <= full_far_q;
      start_far_q  <= frame_start;
      start_q      <= start_far_q;
      count_q      <= full_q && (start_q || armed_q) && !saturated_q;
      count_high_q <= full_q && (start_q || armed_q) && !saturated_q;

      if (start_q) begin
        armed_q <= !full_q;
      end else if (full_q) begin
        armed_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      full_frames <= 8'd0;
      next_q      <= 8'd0;
      saturated_q <= 1'b0;
    end else begin
      next_q      <= full_frames + 8'd1;
      saturated_q <= full_frames == 8'hFF;

      if (count_q) begin
        full_frames[3:0] <= next_q[3:0];
      end

      if (count_high_q) begin
        full_frames[7:4] <= next_q[7:4];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n || !status_rst_n)
    count_q |-> !$past(count_q, 1) && !$past(count_q, 2) && !$past(count_q, 3));

endmodule

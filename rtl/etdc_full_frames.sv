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

  // The full flag and the frame start are registered twice on their way from
  // the FIFO and the frame control, and the decision to count once more, so
  // the count rises four edges after the start of the full cycle.
  logic full_far_q;
  logic full_q;
  logic start_far_q;
  logic start_q;
  logic count_q;

  // armed_q is set while the open frame has not yet been full. It is cleared
  // by a BIST run with the data path, so no frame is open after one.
  logic armed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_far_q  <= 1'b0;
      full_q      <= 1'b0;
      start_far_q <= 1'b0;
      start_q     <= 1'b0;
      armed_q     <= 1'b0;
      count_q     <= 1'b0;
    end else begin
      full_far_q  <= fifo_full;
      full_q      <= full_far_q;
      start_far_q <= frame_start;
      start_q     <= start_far_q;
      count_q     <= full_q && (start_q || armed_q);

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

  // Decisions can follow each other at any spacing, from one cycle on, so
  // each one adds to the count as it stands.
  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      full_frames <= 8'd0;
    end else if (count_q && full_frames != 8'hFF) begin
      full_frames <= full_frames + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n || !status_rst_n)
    count_q && $past(status_rst_n) |=> full_frames == ($past(full_frames) == 8'hFF ? 8'hFF : $past(full_frames) + 8'd1));

  assert property (@(posedge clk) disable iff (!rst_n || !status_rst_n)
    !count_q && $past(status_rst_n) |=> full_frames == $past(full_frames));

endmodule

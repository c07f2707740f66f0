// =============================================================================
// etdc_front.sv    Partition front end from sampler pins to slots
// =============================================================================

module etdc_front #(
  parameter int EDGE_SLOTS = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [255:0]                      smp_data,
  input  logic                              frm_start,
  input  logic [39:0]                       split,
  input  logic [7:0]                        enable,
  output logic [5:0]                        slot_valid,
  output logic [143:0]                      slot_event,
  output logic [2:0]                        slot_count,
  output logic [$clog2(8*EDGE_SLOTS-5)-1:0] window_overflow,
  output logic                              window_in_frame,
  output logic                              window_first,
  output logic                              next_first,
  output logic [39:0]                       pht_count,
  output logic                              pht_start,
  output logic                              pht_valid
);

  // ---------------------------------------------------------------------------
  // Sampler registers
  // ---------------------------------------------------------------------------

  logic [255:0] smp_q;
  logic [255:0] smp_prev_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_q      <= '0;
      smp_prev_q <= '0;
    end else begin
      smp_q      <= smp_data;
      smp_prev_q <= smp_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Channel columns
  // ---------------------------------------------------------------------------

  logic [8*EDGE_SLOTS-1:0]  cand_valid;
  logic [8*EDGE_SLOTS-1:0]  edge_valid;
  logic [40*EDGE_SLOTS-1:0] edge_fine;
  logic [39:0]              edge_count;

  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic [31:0] win;
    logic        win_last;

    etdc_deskew_filter u_filter (
      .clk        (clk),
      .rst_n      (rst_n),
      .word_now   (smp_prev_q[32*c +: 32]),
      .word_next  (smp_q[32*c +: 32]),
      .split      (split[5*c +: 5]),
      .enable     (enable[c]),
      .win_q      (win),
      .win_last_q (win_last)
    );

    etdc_edge_detect #(
      .EDGE_SLOTS (EDGE_SLOTS)
    ) u_edge (
      .clk          (clk),
      .rst_n        (rst_n),
      .win          (win),
      .win_last     (win_last),
      .cand_valid   (cand_valid[EDGE_SLOTS*c +: EDGE_SLOTS]),
      .edge_valid_q (edge_valid[EDGE_SLOTS*c +: EDGE_SLOTS]),
      .edge_fine_q  (edge_fine[5*EDGE_SLOTS*c +: 5*EDGE_SLOTS]),
      .edge_count_q (edge_count[5*c +: 5])
    );
  end

  // ---------------------------------------------------------------------------
  // Frame and coarse tracking
  // ---------------------------------------------------------------------------

  // frm_start_q belongs to the window in cmp_rank_q, one stage after the
  // compaction needs its start channel, so S3 uses the channel that follows
  // from no start and S4 switches to channel 0 on a start. rotate_q holds
  // channel coarse_q + 2 one-hot, the start of the window after next.
  logic        frm_start_q;
  logic        frame_open_q;
  logic [15:0] coarse_q;
  logic [7:0]  rotate_q;
  logic        in_frame;
  logic [7:0]  rotate_start;

  assign in_frame     = frm_start_q | frame_open_q;
  assign rotate_start = frm_start_q ? 8'b0000_0010 : rotate_q;
  assign next_first   = frm_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_start_q  <= 1'b0;
      frame_open_q <= 1'b0;
      coarse_q     <= '0;
      rotate_q     <= 8'b0000_0100;
    end else begin
      frm_start_q  <= frm_start;
      frame_open_q <= in_frame;
      coarse_q     <= frm_start_q ? 16'd0 : coarse_q + 16'd1;
      rotate_q     <= frm_start_q ? 8'b0000_0100 : {rotate_q[6:0], rotate_q[7]};
    end
  end

  // ---------------------------------------------------------------------------
  // Compaction
  // ---------------------------------------------------------------------------

  logic [47:0] slot_pick;

  etdc_compact #(
    .EDGE_SLOTS (EDGE_SLOTS)
  ) u_compact (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cand_valid          (cand_valid),
    .edge_valid_q        (edge_valid),
    .edge_fine_q         (edge_fine),
    .rotate_start        (rotate_start),
    .first               (frm_start_q),
    .in_frame            (in_frame),
    .cmp_slot_valid_q    (slot_valid),
    .cmp_slot_pick_q     (slot_pick),
    .cmp_slot_count_q    (slot_count),
    .cmp_slot_overflow_q (window_overflow)
  );

  // coarse is common to the window
  for (genvar s = 0; s < 6; s++) begin : g_slot
    assign slot_event[24*s +: 24] = {slot_pick[8*s +: 8], coarse_q};
  end

  // ---------------------------------------------------------------------------
  // Window flags and photon counts
  // ---------------------------------------------------------------------------

  logic [39:0] cmp_rank_pht_q;
  logic [39:0] pht_count_q;
  logic        cmp_slot_first_q;
  logic        cmp_slot_in_frame_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_rank_pht_q      <= '0;
      pht_count_q         <= '0;
      cmp_slot_first_q    <= 1'b0;
      cmp_slot_in_frame_q <= 1'b0;
    end else begin
      cmp_rank_pht_q      <= edge_count;
      pht_count_q         <= cmp_rank_pht_q;
      cmp_slot_first_q    <= frm_start_q;
      cmp_slot_in_frame_q <= in_frame;
    end
  end

  assign pht_count       = pht_count_q;
  assign pht_start       = cmp_slot_first_q;
  assign pht_valid       = cmp_slot_in_frame_q;
  assign window_first    = cmp_slot_first_q;
  assign window_in_frame = cmp_slot_in_frame_q;

endmodule

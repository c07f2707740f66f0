// =============================================================================
// etdc_photon.sv    Photon counters and intensity record buffer
// =============================================================================

module etdc_photon (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Partition popcounts
  input  logic [3:0][39:0] pht_count,
  input  logic [3:0]       pht_start,
  input  logic [3:0]       pht_valid,

  // Intensity record words
  output logic             record_pending,
  output logic             record_writing,
  output logic [63:0]      record_word,
  input  logic             record_take,
  output logic             record_done,
  output logic [23:0]      record_covered
);

  localparam int          PARTITIONS = 4;
  localparam int          CHANNELS   = 32;
  localparam int          COUNT_BITS = 21;
  localparam int          EARLY_BITS = 10;
  localparam logic [4:0]  LAST_WORD  = 5'd16;
  localparam logic [4:0]  LAST_PAIR  = 5'd15;

  // ---------------------------------------------------------------------------
  // Route and input registers
  // ---------------------------------------------------------------------------

  logic [PARTITIONS-1:0][39:0] route_count_q;
  logic [PARTITIONS-1:0]       route_start_q;
  logic [PARTITIONS-1:0]       route_valid_q;
  logic [PARTITIONS-1:0][39:0] in_count_q;
  logic [PARTITIONS-1:0]       in_start_q;
  logic [PARTITIONS-1:0]       in_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_start_q <= '0;
      route_valid_q <= '0;
      in_start_q    <= '0;
      in_valid_q    <= '0;
    end else begin
      route_start_q <= pht_start;
      route_valid_q <= pht_valid;
      in_start_q    <= route_start_q;
      in_valid_q    <= route_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    route_count_q <= pht_count;
    in_count_q    <= route_count_q;
  end

  // Window counts of one cycle, zero outside frames
  logic [4:0] window [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      window[c] = in_valid_q[c / 8] ? in_count_q[c / 8][5 * (c % 8) +: 5] : 5'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame tracking
  // ---------------------------------------------------------------------------

  logic       frame_start;
  logic       open_q;
  logic [4:0] frame_q;
  logic       close;

  // Every partition sees the start at the same window
  assign frame_start = |in_start_q;
  assign close       = frame_start && open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q  <= 1'b0;
      frame_q <= 5'd0;
    end else begin
      if (frame_start) begin
        open_q <= 1'b1;
      end

      if (close) begin
        frame_q <= frame_q + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record state
  // ---------------------------------------------------------------------------

  // TRANSFER: the counts of a closed frame move two channels a cycle into
  // the record buffer, or are added to a record that has not started, while
  // buffer and counters turn once. PENDING: waiting for FIFO room. WRITING:
  // one word a cycle, the buffer turning by two channels a word.
  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    WRITING,
    TRANSFER
  } record_state_t;

  record_state_t state_q;
  logic [4:0]    step_q;
  logic          deferred_q;
  logic          merge_q;

  logic starting;
  logic finishing;
  logic transfer_last;
  logic defer;
  logic merge;
  logic transfer;

  assign starting      = state_q == PENDING && record_take;
  assign finishing     = state_q == WRITING && record_take && step_q == LAST_WORD;
  assign transfer_last = state_q == TRANSFER && step_q == LAST_PAIR;

  // A frame that closes while the record is being written keeps its counts
  // in the counters until the last word has left. A frame is at least 256
  // windows, a record 17 words and a transfer 16 cycles.
  assign defer    = close && (starting || (state_q == WRITING && !finishing));
  assign merge    = close && state_q == PENDING && !starting;
  assign transfer = (close && (state_q == IDLE || finishing || merge)) || (deferred_q && finishing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q    <= IDLE;
      step_q     <= 5'd0;
      deferred_q <= 1'b0;
      merge_q    <= 1'b0;
    end else begin
      if (defer) begin
        deferred_q <= 1'b1;
      end else if (transfer) begin
        deferred_q <= 1'b0;
      end

      if (transfer) begin
        merge_q <= merge;
      end

      unique case (state_q)
        IDLE: begin
          if (transfer) begin
            state_q <= TRANSFER;
          end
        end

        PENDING: begin
          if (starting) begin
            state_q <= WRITING;
            step_q  <= 5'd1;
          end else if (transfer) begin
            state_q <= TRANSFER;
          end
        end

        WRITING: begin
          if (record_take) begin
            step_q <= step_q + 5'd1;
          end

          if (finishing) begin
            state_q <= transfer ? TRANSFER : IDLE;
            step_q  <= 5'd0;
          end
        end

        TRANSFER: begin
          step_q <= step_q + 5'd1;
          if (transfer_last) begin
            state_q <= PENDING;
            step_q  <= 5'd0;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign record_pending = state_q == PENDING;
  assign record_writing = state_q == WRITING;
  assign record_done    = finishing;

  // ---------------------------------------------------------------------------
  // Header
  // ---------------------------------------------------------------------------

  // The header shows the frames covered saturated at 127 with a flag above
  // that, and the last half of the record carries the exact 24-bit count
  logic [4:0]  first_q;
  logic [23:0] covered_q;
  logic        covered_over;
  logic [6:0]  covered_shown;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q   <= 5'd0;
      covered_q <= 24'd0;
    end else if (merge) begin
      covered_q <= covered_q + 24'd1;
    end else if (transfer) begin
      first_q   <= deferred_q ? frame_q - 5'd1 : frame_q;
      covered_q <= 24'd1;
    end
  end

  assign covered_over   = covered_q[23:7] != 17'd0;
  assign covered_shown  = covered_over ? 7'h7F : covered_q[6:0];
  assign record_covered = covered_q;

  // ---------------------------------------------------------------------------
  // Counters and early sums
  // ---------------------------------------------------------------------------

  // A closed frame stays in the counters until its transfer ends, and the
  // windows meanwhile go to the early sums, which rest at zero. One frame
  // holds at most 65,536 x 16 photons a channel, which fits the counter, so
  // only the record buffer saturates.
  logic [COUNT_BITS-1:0] count_q [CHANNELS];
  logic [EARLY_BITS-1:0] early_q [CHANNELS];
  logic                  count_turn;
  logic                  count_restart;
  logic                  count_hold;
  logic                  early_active;

  assign count_turn    = state_q == TRANSFER && !transfer_last;
  assign count_restart = transfer_last || (frame_start && !open_q);
  assign count_hold    = transfer || deferred_q || defer;
  assign early_active  = (count_hold || state_q == TRANSFER) && !transfer_last;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_counter
    logic [EARLY_BITS-1:0] early_next;

    assign early_next = early_q[c] + EARLY_BITS'(window[c]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q[c] <= '0;
      end else if (count_turn) begin
        count_q[c] <= count_q[(c + 2) % CHANNELS];
      end else if (count_restart) begin
        count_q[c] <= COUNT_BITS'(early_next);
      end else if (!count_hold) begin
        count_q[c] <= count_q[c] + COUNT_BITS'(window[c]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        early_q[c] <= '0;
      end else begin
        early_q[c] <= early_active ? early_next : '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record buffer
  // ---------------------------------------------------------------------------

  // The buffer only turns, and takes new counts at its last two entries; it
  // is clocked in at most 33 cycles of a frame of 256 or more
  logic record_clk;

  etdc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_take || state_q == TRANSFER),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  logic [COUNT_BITS-1:0] record_q [CHANNELS];
  logic [COUNT_BITS-1:0] entry [2];

  for (genvar c = 0; c < 2; c++) begin : g_entry
    logic [COUNT_BITS:0] total;

    assign total = {1'b0, record_q[c]} + {1'b0, count_q[c]};

    always_comb begin
      if (state_q != TRANSFER) begin
        entry[c] = record_q[c];
      end else if (!merge_q) begin
        entry[c] = count_q[c];
      end else if (total[COUNT_BITS]) begin
        entry[c] = '1;
      end else begin
        entry[c] = total[COUNT_BITS-1:0];
      end
    end
  end

  always_ff @(posedge record_clk) begin
    for (int c = 0; c < CHANNELS - 2; c++) begin
      record_q[c] <= record_q[c + 2];
    end
    record_q[CHANNELS - 2] <= entry[0];
    record_q[CHANNELS - 1] <= entry[1];
  end

  // ---------------------------------------------------------------------------
  // Word select
  // ---------------------------------------------------------------------------

  // Word w carries channels 2w-1 and 2w, which the turning buffer holds in
  // its last and first entries; word 0 starts with the header, word 16 ends
  // with the frames covered
  logic [31:0] low_half;
  logic [31:0] high_half;

  always_comb begin
    if (step_q == 5'd0) begin
      low_half = {1'b1, 3'd1, first_q, covered_shown, covered_over, 15'd0};
    end else begin
      low_half = {1'b1, 3'd2, 5'({step_q, 1'b0} - 6'd1), 2'b00, record_q[CHANNELS - 1]};
    end

    if (step_q == LAST_WORD) begin
      high_half = {1'b1, 3'd6, 4'd0, covered_q};
    end else begin
      high_half = {1'b1, 3'd2, 5'({step_q, 1'b0}), 2'b00, record_q[0]};
    end
  end

  assign record_word = {high_half, low_half};

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
    in_start_q == '0 || in_start_q == '1);

  assert property (@(posedge clk) disable iff (!rst_n)
    in_valid_q == '0 || in_valid_q == '1);

  assert property (@(posedge clk) disable iff (!rst_n)
    deferred_q || state_q == TRANSFER |-> !close);

  assert property (@(posedge clk) disable iff (!rst_n)
    merge |-> covered_q != 24'hFF_FFFF);

  assert property (@(posedge clk) disable iff (!rst_n)
    record_take |-> state_q == PENDING || state_q == WRITING);

  assert property (@(posedge clk) disable iff (!rst_n)
    state_q == WRITING |-> record_take);

  assert property (@(posedge clk) disable iff (!rst_n)
    !count_hold && !count_turn && !count_restart
      |-> 22'(count_q[0]) + 22'(window[0]) < 22'h20_0000);

endmodule

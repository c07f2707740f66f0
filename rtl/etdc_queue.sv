// =============================================================================
// etdc_queue.sv    Partition event queue over four SRAM banks
// =============================================================================

module etdc_queue
  import etdc_pkg::*;
#(
  parameter int OVERFLOW_IN_BITS = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Window in cmp_slot_q
  input  logic [5:0]                  slot_valid,
  input  logic [143:0]                slot_event,
  input  logic [OVERFLOW_IN_BITS-1:0] window_overflow,
  input  logic                        window_in_frame,
  input  logic                        next_first,

  // Bank ports
  output logic [3:0]                  bank_men,
  output logic [3:0]                  bank_wen,
  output logic [3:0]                  bank_ren,
  output logic [3:0][7:0]             bank_addr,
  output logic [3:0][47:0]            bank_din,
  output logic [3:0][1:0]             bank_bm,
  input  logic [3:0][47:0]            bank_dout,

  // Words to the event port
  input  logic                        send_ready,
  output logic                        send_valid,
  output logic [47:0]                 send_data,
  output logic [1:0]                  send_keep,
  output logic                        send_frame_end,

  // Status
  output logic [15:0]                 total_overflow,
  output logic [15:0]                 total_drops,
  output logic [15:0]                 records_written
);

  // ===========================================================================
  // Writer state
  // ===========================================================================

  logic [11:0] write_pos_q;
  logic [11:0] space_q;
  logic [5:0]  accept_mask_q;
  logic [5:0]  record_accept_mask_q;
  logic        record_fits_q;
  logic [10:0] ready_word_q;
  logic        staged_q;
  logic [23:0] staged_event_q;

  logic        record_valid_q;
  logic [15:0] record_overflow_q;
  logic [15:0] record_drops_q;
  logic [4:0]  record_frame_q;
  logic [7:0]  record_closed_q;
  logic        record_odd_q;
  logic [15:0] full_count_q;
  logic [4:0]  full_frame_q;

  logic [4:0]  frame_q;
  logic [15:0] frame_overflow_q;
  logic [15:0] frame_drops_q;

  logic [MARK_BITS:0] mark_count_q;
  logic [MARK_BITS:0] mark_count_next;
  logic        deliver;
  logic        mark_pop;

  // ===========================================================================
  // Acceptance
  // ===========================================================================

  logic       record_write;
  logic       record_blocked;
  logic       full_pending;
  logic       full_write;
  logic       last_window;
  logic [5:0] accept_mask;
  logic [5:0] accepted_mask;
  logic [5:0] dropped_mask;
  logic [2:0] accepted;
  logic [2:0] dropped;

  assign record_write   = record_valid_q & record_fits_q;
  assign record_blocked = record_valid_q & ~record_fits_q;
  assign full_pending   = full_count_q != 16'd0;
  assign full_write     = record_write & full_pending;
  assign last_window    = next_first & window_in_frame;

  // A waiting record takes two positions ahead of the events and the next
  // frame keeps its own reserve, so a record cycle uses the tighter mask.
  // Events wait for the last record of a split run as well.
  always_comb begin
    if (record_blocked || full_pending) begin
      accept_mask = 6'b000000;
    end else if (record_valid_q) begin
      accept_mask = record_accept_mask_q;
    end else begin
      accept_mask = accept_mask_q;
    end
  end

  assign accepted_mask = slot_valid & accept_mask;
  assign dropped_mask  = slot_valid & ~accept_mask;

  function automatic logic [2:0] prefix_count(input logic [5:0] mask);
    logic [2:0] count;
    count = 3'd0;
    for (int i = 0; i < 6; i++) begin
      if (mask[i]) begin
        count = 3'(i + 1);
      end
    end
    return count;
  endfunction

  function automatic logic [2:0] ones_count(input logic [5:0] mask);
    logic [2:0] count;
    count = 3'd0;
    for (int i = 0; i < 6; i++) begin
      count = count + 3'(mask[i]);
    end
    return count;
  endfunction

  assign accepted = prefix_count(accepted_mask);
  assign dropped  = ones_count(dropped_mask);

  // ===========================================================================
  // Placement of halves
  // ===========================================================================

  // Half slot k is position (write_pos_q & ~1) + k. The record fills slots 0
  // and 1, a staged event slot 0, and the events follow in order.
  logic             odd_start;
  logic             stage_next;
  logic             round_up;
  logic [5:0]       written_mask;
  logic [47:0]      record_word;
  logic [7:0]       half_write;
  logic [7:0][23:0] half_data;

  assign odd_start = write_pos_q[0];

  assign stage_next = (accepted != 3'd0) & (odd_start ^ accepted[0]) & ~last_window;
  assign round_up   = last_window & (odd_start ^ accepted[0]);

  // Staging holds back the highest accepted event
  assign written_mask = stage_next ? (accepted_mask & {1'b0, accepted_mask[5:1]}) : accepted_mask;

  always_comb begin
    record_word = '0;
    if (full_pending) begin
      record_word[RECORD_FRAME_LSB  +: FRAME_BITS]  = full_frame_q;
      record_word[RECORD_CLOSED_LSB +: CLOSED_BITS] = CLOSED_BITS'(FULL_RECORD_FRAMES);
    end else begin
      record_word[RECORD_OVERFLOW_LSB +: COUNT_BITS]  = record_overflow_q;
      record_word[RECORD_DROP_LSB     +: COUNT_BITS]  = record_drops_q;
      record_word[RECORD_FRAME_LSB    +: FRAME_BITS]  = record_frame_q;
      record_word[RECORD_CLOSED_LSB   +: CLOSED_BITS] = record_closed_q;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      half_write[k] = 1'b0;
      half_data[k]  = slot_event[0 +: 24];

      if (record_write) begin
        if (k >= 2) begin
          half_write[k] = written_mask[k-2];
          half_data[k]  = slot_event[24*(k-2) +: 24];
        end
      end else if (odd_start) begin
        if (k >= 1 && k <= 6) begin
          half_write[k] = written_mask[k-1];
          half_data[k]  = slot_event[24*(k-1) +: 24];
        end
      end else begin
        if (k <= 5) begin
          half_write[k] = written_mask[k];
          half_data[k]  = slot_event[24*k +: 24];
        end
      end
    end

    if (record_write) begin
      half_write[0] = 1'b1;
      half_write[1] = 1'b1;
      half_data[0]  = record_word[23:0];
      half_data[1]  = record_word[47:24];
    end else if (odd_start && staged_q) begin
      half_write[0] = 1'b1;
      half_data[0]  = staged_event_q;
    end
  end

  // ===========================================================================
  // Bank steering
  // ===========================================================================

  logic [10:0]      write_word;
  logic [7:0]       write_addr;
  logic [7:0]       write_addr_next;
  logic [3:0]       word_write;
  logic [3:0][47:0] word_data;
  logic [3:0][1:0]  word_mask;
  logic [3:0]       bank_write;
  logic [3:0][47:0] bank_write_data;
  logic [3:0][1:0]  bank_write_mask;
  logic [3:0][7:0]  bank_write_addr;

  assign write_word      = write_pos_q[11:1];
  assign write_addr      = write_pos_q[10:3];
  assign write_addr_next = write_pos_q[10:3] + 8'd1;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      word_write[r] = half_write[2*r] | half_write[2*r+1];
      word_data[r]  = {half_data[2*r+1], half_data[2*r]};
      word_mask[r]  = {half_write[2*r+1], half_write[2*r]};
    end
  end

  // Relative word r lands in bank (write_word + r) mod 4, so four
  // consecutive words never share a bank.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] r;
      r = 2'(b) - write_word[1:0];
      bank_write[b]      = word_write[r];
      bank_write_data[b] = word_data[r];
      bank_write_mask[b] = word_mask[r];
      bank_write_addr[b] = (2'(b) < write_word[1:0]) ? write_addr_next : write_addr;
    end
  end

  // ===========================================================================
  // Reader issue
  // ===========================================================================

  logic [3:0][10:0] fetch_word_q;
  logic [3:0][1:0]  held_q;
  logic [3:0]       fetchable;
  logic [3:0]       issue;

  // A bank fetches its next word once that word is complete, it has room
  // for one more word counting reads in flight, and the writer leaves it free.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [10:0] distance;
      distance     = ready_word_q - fetch_word_q[b];
      fetchable[b] = (distance != 11'd0) && (distance <= 11'd1024);
      issue[b]     = fetchable[b] & (held_q[b] != 2'd2) & ~bank_write[b];
    end
  end

  // ===========================================================================
  // Bank port registers (que_wr_q)
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men  <= 4'b0000;
      bank_wen  <= 4'b0000;
      bank_ren  <= 4'b0000;
      bank_addr <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_men[b]  <= bank_write[b] | issue[b];
        bank_wen[b]  <= bank_write[b];
        bank_ren[b]  <= issue[b];
        bank_addr[b] <= bank_write[b] ? bank_write_addr[b] : fetch_word_q[b][9:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_din <= bank_write_data;
    bank_bm  <= bank_write_mask;
  end

  // ===========================================================================
  // Pointers and space
  // ===========================================================================

  logic [3:0]  used;
  logic [10:0] end_word;
  logic [11:0] space_next;
  logic [11:0] write_pos_next;

  assign used           = {2'b00, record_write, 1'b0} + 4'(accepted) + 4'(round_up);
  assign end_word       = write_word + 11'(record_write) + 11'(accepted[2:1]) + 11'(accepted[0] & odd_start);
  assign write_pos_next = write_pos_q + 12'(used);
  assign space_next     = space_q - 12'(used) + {10'd0, deliver, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pos_q          <= '0;
      space_q              <= 12'(QUEUE_POSITIONS);
      accept_mask_q        <= 6'b111111;
      record_accept_mask_q <= 6'b111111;
      record_fits_q        <= 1'b1;
      ready_word_q         <= '0;
    end else begin
      write_pos_q <= write_pos_next;
      space_q     <= space_next;

      // Accept masks keep three positions for the open frame's record
      for (int i = 0; i < 6; i++) begin
        accept_mask_q[i]        <= space_next >= 12'(4 + i);
        record_accept_mask_q[i] <= space_next >= 12'(6 + i);
      end
      record_fits_q <= (space_next >= 12'd2) && (mark_count_next != (MARK_BITS+1)'(MARK_DEPTH));

      // The last word of a frame becomes readable together with its record
      if (!record_blocked) begin
        ready_word_q <= end_word;
      end
    end
  end

  // ===========================================================================
  // Staging register
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_q <= 1'b0;
    end else begin
      staged_q <= stage_next;
    end
  end

  logic [23:0] stage_event;

  always_comb begin
    stage_event = slot_event[0 +: 24];
    for (int i = 1; i < 6; i++) begin
      if (accepted == 3'(i + 1)) begin
        stage_event = slot_event[24*i +: 24];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_next) begin
      staged_event_q <= stage_event;
    end
  end

  // ===========================================================================
  // Frame counts and the record register
  // ===========================================================================

  function automatic logic [15:0] add_saturate(input logic [17:0] sum);
    return (sum[17:16] != 2'b00) ? 16'hFFFF : sum[15:0];
  endfunction

  logic [15:0] frame_overflow_sum;
  logic [15:0] frame_drops_sum;
  logic [15:0] merged_overflow;
  logic [15:0] merged_drops;

  assign frame_overflow_sum = add_saturate({2'b00, frame_overflow_q} + 18'(window_overflow));
  assign frame_drops_sum    = add_saturate({2'b00, frame_drops_q} + 18'(dropped));

  // Three-operand sums keep the merge to one carry chain
  assign merged_overflow = add_saturate({2'b00, record_overflow_q} + {2'b00, frame_overflow_q} + 18'(window_overflow));
  assign merged_drops    = add_saturate({2'b00, record_drops_q} + {2'b00, frame_drops_q} + 18'(dropped));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q          <= '0;
      frame_overflow_q <= '0;
      frame_drops_q    <= '0;
    end else if (last_window) begin
      frame_q          <= frame_q + 5'd1;
      frame_overflow_q <= '0;
      frame_drops_q    <= '0;
    end else begin
      frame_overflow_q <= frame_overflow_sum;
      frame_drops_q    <= frame_drops_sum;
    end
  end

  // A waiting record closes at most 255 frames. The frame end that would
  // make it 256 splits off the first 254 as a full record with zero counts,
  // which is written ahead of it, so every record of a merged run closes two
  // or more frames and the run's counts stay in its last record.
  logic record_merge;
  logic full_add;

  assign record_merge = last_window & (record_blocked | full_pending);
  assign full_add     = record_merge & (record_closed_q == 8'hFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid_q    <= 1'b0;
      record_overflow_q <= '0;
      record_drops_q    <= '0;
      record_frame_q    <= '0;
      record_closed_q   <= '0;
      record_odd_q      <= 1'b0;
    end else if (record_merge) begin
      record_overflow_q <= merged_overflow;
      record_drops_q    <= merged_drops;
      record_frame_q    <= frame_q;
      record_closed_q   <= full_add ? 8'd2 : record_closed_q + 8'd1;
      if (full_write) begin
        record_odd_q    <= 1'b0;
      end
    end else if (last_window) begin
      record_valid_q    <= 1'b1;
      record_overflow_q <= frame_overflow_sum;
      record_drops_q    <= frame_drops_sum;
      record_frame_q    <= frame_q;
      record_closed_q   <= 8'd1;
      record_odd_q      <= round_up;
    end else if (full_write) begin
      record_odd_q      <= 1'b0;
    end else if (record_write) begin
      record_valid_q    <= 1'b0;
    end
  end

  // Full records follow each other at 254 frames, which is -2 modulo 32
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_count_q <= '0;
      full_frame_q <= '0;
    end else begin
      full_count_q <= full_count_q + 16'(full_add) - 16'(full_write);

      if (full_write) begin
        full_frame_q <= full_frame_q - 5'd2;
      end else if (full_add && !full_pending) begin
        full_frame_q <= record_frame_q - 5'd1;
      end
    end
  end

  // ===========================================================================
  // Mark FIFO
  // ===========================================================================

  logic [MARK_DEPTH-1:0][10:0] mark_word_q;
  logic [MARK_DEPTH-1:0]       mark_odd_q;
  logic [MARK_BITS-1:0]        mark_head_q;
  logic [MARK_BITS-1:0]        mark_tail_q;
  logic                        mark_valid;
  logic [10:0]                 mark_head_word;
  logic                        mark_head_odd;

  assign mark_valid      = mark_count_q != '0;
  assign mark_head_word  = mark_word_q[mark_head_q];
  assign mark_head_odd   = mark_odd_q[mark_head_q];
  assign mark_count_next = mark_count_q + (MARK_BITS+1)'(record_write) - (MARK_BITS+1)'(mark_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_head_q  <= '0;
      mark_tail_q  <= '0;
      mark_count_q <= '0;
    end else begin
      mark_count_q <= mark_count_next;
      if (record_write) begin
        mark_tail_q <= mark_tail_q + 1'b1;
      end
      if (mark_pop) begin
        mark_head_q <= mark_head_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_write) begin
      mark_word_q[mark_tail_q] <= write_word;
      mark_odd_q[mark_tail_q]  <= record_odd_q;
    end
  end

  // ===========================================================================
  // Read-ahead buffers
  // ===========================================================================

  logic [3:0]       arrive1_q;
  logic [3:0]       arrive2_q;
  logic [3:0]       entry0_valid_q;
  logic [3:0]       entry1_valid_q;
  logic [3:0][47:0] entry0_q;
  logic [3:0][47:0] entry1_q;
  logic [10:0]      out_word_q;
  logic [10:0]      out_word_plus_q;
  logic [1:0]       out_bank;
  logic [3:0]       pop;

  assign out_bank = out_word_q[1:0];
  assign deliver  = entry0_valid_q[out_bank] & send_ready;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pop[b] = deliver & (out_bank == 2'(b));
    end
  end

  // Read data reaches bank_dout two edges after the read request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive1_q <= 4'b0000;
      arrive2_q <= 4'b0000;
    end else begin
      arrive1_q <= bank_ren;
      arrive2_q <= arrive1_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_word_q    <= {11'd3, 11'd2, 11'd1, 11'd0};
      held_q          <= '0;
      entry0_valid_q  <= 4'b0000;
      entry1_valid_q  <= 4'b0000;
      out_word_q      <= '0;
      out_word_plus_q <= 11'd1;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (issue[b]) begin
          fetch_word_q[b] <= fetch_word_q[b] + 11'd4;
        end
        held_q[b] <= held_q[b] + 2'(issue[b]) - 2'(pop[b]);

        if (pop[b]) begin
          entry0_valid_q[b] <= entry1_valid_q[b] | arrive2_q[b];
          entry1_valid_q[b] <= entry1_valid_q[b] & arrive2_q[b];
        end else if (arrive2_q[b]) begin
          entry0_valid_q[b] <= 1'b1;
          entry1_valid_q[b] <= entry0_valid_q[b];
        end
      end

      if (deliver) begin
        out_word_q      <= out_word_plus_q;
        out_word_plus_q <= out_word_plus_q + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (pop[b]) begin
        entry0_q[b] <= entry1_valid_q[b] ? entry1_q[b] : bank_dout[b];
        entry1_q[b] <= bank_dout[b];
      end else if (arrive2_q[b]) begin
        if (entry0_valid_q[b]) begin
          entry1_q[b] <= bank_dout[b];
        end else begin
          entry0_q[b] <= bank_dout[b];
        end
      end
    end
  end

  // ===========================================================================
  // Word marking
  // ===========================================================================

  logic record_here;
  logic half_here;

  assign record_here = mark_valid & (mark_head_word == out_word_q);
  assign half_here   = mark_valid & mark_head_odd & (mark_head_word == out_word_plus_q);
  assign mark_pop    = deliver & record_here;

  assign send_valid     = deliver;
  assign send_data      = entry0_q[out_bank];
  assign send_keep      = record_here ? 2'b00 : (half_here ? 2'b01 : 2'b11);
  assign send_frame_end = record_here;

  // ===========================================================================
  // Status counters
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_overflow  <= '0;
      total_drops     <= '0;
      records_written <= '0;
    end else begin
      total_overflow  <= add_saturate({2'b00, total_overflow} + 18'(window_overflow));
      total_drops     <= add_saturate({2'b00, total_drops} + 18'(dropped));
      records_written <= records_written + 16'(record_write);
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // A staged event leaves in the next cycle: five edges in the front end,
  // one in que_wr_q and one at the macro give 7 cycles, 8 when staged.
  window_latency : assert property (
    @(posedge clk) disable iff (!rst_n)
    !staged_q || half_write[0]
  );

  pointer_step : assert property (
    @(posedge clk) disable iff (!rst_n)
    write_pos_q == $past(write_pos_q) + 12'($past(accepted)) + {10'd0, $past(record_write), 1'b0} + 12'($past(round_up))
  );

  one_word_per_bank : assert property (
    @(posedge clk) disable iff (!rst_n)
    ones_count({2'b00, bank_write}) == ones_count({2'b00, word_write})
  );

  full_count_kept : assert property (
    @(posedge clk) disable iff (!rst_n)
    !full_add || full_write || full_count_q != 16'hFFFF
  );

  record_on_even : assert property (
    @(posedge clk) disable iff (!rst_n)
    !record_write || !odd_start
  );

  reader_yields : assert property (
    @(posedge clk) disable iff (!rst_n)
    (issue & bank_write) == 4'b0000
  );

  space_kept : assert property (
    @(posedge clk) disable iff (!rst_n)
    space_q == 12'(QUEUE_POSITIONS) - (write_pos_q - {out_word_q, 1'b0})
  );

endmodule

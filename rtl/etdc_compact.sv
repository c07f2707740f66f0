// =============================================================================
// etdc_compact.sv    Compaction of edge candidates into six slots
// =============================================================================

module etdc_compact #(
  parameter int EDGE_SLOTS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [8*EDGE_SLOTS-1:0]             cand_valid,
  input  logic [8*EDGE_SLOTS-1:0]             edge_valid_q,
  input  logic [40*EDGE_SLOTS-1:0]            edge_fine_q,
  input  logic [7:0]                          rotate_start,
  input  logic                                first,
  input  logic                                in_frame,
  output logic [5:0]                          cmp_slot_valid_q,
  output logic [47:0]                         cmp_slot_pick_q,
  output logic [2:0]                          cmp_slot_count_q,
  output logic [$clog2(8*EDGE_SLOTS-5)-1:0]   cmp_slot_overflow_q
);

  localparam int CANDIDATES    = 8 * EDGE_SLOTS;
  localparam int TOTAL_BITS    = $clog2(CANDIDATES + 1);
  localparam int OVERFLOW_BITS = $clog2(CANDIDATES - 5);
  localparam int SLOTS         = 6;

  // ---------------------------------------------------------------------------
  // Small arithmetic
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] count_eight(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  // Three full adders deep. Counts of 6 and 7 are both returned as 7, a
  // value that no slot goal takes.
  function automatic logic [2:0] ahead_of(input logic [6:0] bits);
    logic [1:0] low;
    logic [1:0] high;
    logic [1:0] ones;
    logic [1:0] twos;
    low  = full_add(bits[0], bits[1], bits[2]);
    high = full_add(bits[3], bits[4], bits[5]);
    ones = full_add(low[0], high[0], bits[6]);
    twos = full_add(low[1], high[1], ones[1]);
    return {twos[1], twos[0], ones[0] | (twos[1] & twos[0])};
  endfunction

  // ---------------------------------------------------------------------------
  // S2: candidates in each rank
  // ---------------------------------------------------------------------------

  // The rank totals are counted a stage early to keep the slot goals of S3
  // short; they need only the valid bits of the edge stage.
  logic [3:0] rank_total   [EDGE_SLOTS];
  logic [3:0] edge_total_q [EDGE_SLOTS];

  always_comb begin
    for (int r = 0; r < EDGE_SLOTS; r++) begin
      logic [7:0] column;
      for (int c = 0; c < 8; c++) begin
        column[c] = cand_valid[EDGE_SLOTS*c+r];
      end
      rank_total[r] = count_eight(column);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_total_q <= '{default: '0};
    end else begin
      edge_total_q <= rank_total;
    end
  end

  // ---------------------------------------------------------------------------
  // S3: position of each candidate within its rank, goals of each rank
  // ---------------------------------------------------------------------------

  // A candidate of rank r fills slot s when the valid candidates ahead of it
  // in its own rank number s - base(r), the slot goal of that rank. Goal 6
  // means that the slot lies outside the rank. Rank 0 has base 0, so its goals
  // are the slot numbers and need no register.
  logic [7:0]               ahead_mask [8];
  logic [3*CANDIDATES-1:0]  ahead_spec;
  logic [3*CANDIDATES-1:0]  ahead_zero;
  logic [17:0]              goal       [1:EDGE_SLOTS-1];
  logic [TOTAL_BITS-1:0]    total;
  logic [2:0]               count;
  logic [OVERFLOW_BITS-1:0] overflow;

  // Channel d comes before channel c when the start lies in c+1 .. d (mod 8).
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int d = 0; d < 8; d++) begin
        ahead_mask[c][d] = 1'b0;
        for (int k = 1; k <= ((d - c + 8) % 8); k++) begin
          ahead_mask[c][d] = ahead_mask[c][d] | rotate_start[(c+k)%8];
        end
      end
    end
  end

  // The first window of a frame has coarse 0, which is known only in S4, so
  // positions are kept both for the predicted start channel and for channel 0.
  always_comb begin
    for (int r = 0; r < EDGE_SLOTS; r++) begin
      for (int c = 0; c < 8; c++) begin
        logic [7:0] column;
        logic [6:0] others;
        for (int d = 0; d < 8; d++) begin
          column[d] = edge_valid_q[EDGE_SLOTS*d+r];
        end
        for (int d = 0; d < 7; d++) begin
          others[d] = column[d < c ? d : d + 1] & ahead_mask[c][d < c ? d : d + 1];
        end
        if (column[c]) begin
          ahead_spec[3*(EDGE_SLOTS*c+r) +: 3] = ahead_of(others);
          ahead_zero[3*(EDGE_SLOTS*c+r) +: 3] = ahead_of(column[6:0] & 7'((8'd1 << c) - 8'd1));
        end else begin
          ahead_spec[3*(EDGE_SLOTS*c+r) +: 3] = 3'd7;
          ahead_zero[3*(EDGE_SLOTS*c+r) +: 3] = 3'd7;
        end
      end
    end
  end

  // slot goals
  always_comb begin
    for (int r = 1; r < EDGE_SLOTS; r++) begin
      logic [TOTAL_BITS-1:0] base;
      base = '0;
      for (int k = 0; k < r; k++) begin
        base = base + TOTAL_BITS'(edge_total_q[k]);
      end
      for (int s = 0; s < SLOTS; s++) begin
        goal[r][3*s +: 3] = (base <= TOTAL_BITS'(s)) ? 3'(TOTAL_BITS'(s) - base) : 3'd6;
      end
    end
  end

  // window totals
  always_comb begin
    total = '0;
    for (int r = 0; r < EDGE_SLOTS; r++) begin
      total = total + TOTAL_BITS'(edge_total_q[r]);
    end
    count    = (total > TOTAL_BITS'(SLOTS)) ? 3'(SLOTS) : total[2:0];
    overflow = (total > TOTAL_BITS'(SLOTS)) ? OVERFLOW_BITS'(total - TOTAL_BITS'(SLOTS)) : '0;
  end

  // rank register
  logic [5*CANDIDATES-1:0]  cmp_rank_fine_q;
  logic [3*CANDIDATES-1:0]  cmp_rank_spec_q;
  logic [3*CANDIDATES-1:0]  cmp_rank_zero_q;
  logic [17:0]              cmp_rank_goal_q [1:EDGE_SLOTS-1];
  logic [2:0]               cmp_rank_count_q;
  logic [OVERFLOW_BITS-1:0] cmp_rank_overflow_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_rank_fine_q     <= '0;
      cmp_rank_spec_q     <= '1;
      cmp_rank_zero_q     <= '1;
      cmp_rank_goal_q     <= '{default: '0};
      cmp_rank_count_q    <= '0;
      cmp_rank_overflow_q <= '0;
    end else begin
      cmp_rank_fine_q     <= edge_fine_q;
      cmp_rank_spec_q     <= ahead_spec;
      cmp_rank_zero_q     <= ahead_zero;
      cmp_rank_goal_q     <= goal;
      cmp_rank_count_q    <= count;
      cmp_rank_overflow_q <= overflow;
    end
  end

  // ---------------------------------------------------------------------------
  // S4: slot selection
  // ---------------------------------------------------------------------------

  logic [2:0]            ahead [CANDIDATES];
  logic [CANDIDATES-1:0] hits  [SLOTS];
  logic [47:0]           pick;
  logic [5:0]            slot_valid;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      ahead[i] = first ? cmp_rank_zero_q[3*i +: 3] : cmp_rank_spec_q[3*i +: 3];
    end
  end

  // one candidate per slot
  always_comb begin
    pick = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        logic [2:0] target;
        target         = (i % EDGE_SLOTS == 0) ? 3'(s) : cmp_rank_goal_q[i % EDGE_SLOTS][3*s +: 3];
        hits[s][i]     = (ahead[i] == target);
        pick[8*s +: 8] = pick[8*s +: 8] | ({8{hits[s][i]}} & {3'(i / EDGE_SLOTS), cmp_rank_fine_q[5*i +: 5]});
      end
      slot_valid[s] = in_frame && (cmp_rank_count_q > 3'(s));
    end
  end

  // slot register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_slot_valid_q    <= '0;
      cmp_slot_pick_q     <= '0;
      cmp_slot_count_q    <= '0;
      cmp_slot_overflow_q <= '0;
    end else begin
      cmp_slot_valid_q    <= slot_valid;
      cmp_slot_pick_q     <= pick;
      cmp_slot_count_q    <= in_frame ? cmp_rank_count_q : 3'd0;
      cmp_slot_overflow_q <= in_frame ? cmp_rank_overflow_q : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < SLOTS; s++) begin : g_check
    slot_single: assert property (@(posedge clk) disable iff (!rst_n) (hits[s] & (hits[s] - 1'b1)) == '0);
    slot_filled: assert property (@(posedge clk) disable iff (!rst_n) (|hits[s]) == (cmp_rank_count_q > 3'(s)));
  end

endmodule

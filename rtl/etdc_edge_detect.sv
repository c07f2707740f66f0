// =============================================================================
// etdc_edge_detect.sv    Leading edges, sub-window encoders and popcount
// =============================================================================

module etdc_edge_detect #(
  parameter int EDGE_SLOTS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [31:0]             win,
  input  logic                    win_last,
  output logic [EDGE_SLOTS-1:0]   cand_valid,
  output logic [EDGE_SLOTS-1:0]   edge_valid_q,
  output logic [5*EDGE_SLOTS-1:0] edge_fine_q,
  output logic [4:0]              edge_count_q
);

  localparam int SUBWINDOWS = EDGE_SLOTS / 2;

  logic [31:0]             edges;
  logic [5*EDGE_SLOTS-1:0] cand_fine;
  logic [15:0]             pairs;
  logic [1:0]              sum2 [8];
  logic [2:0]              sum4 [4];
  logic [3:0]              sum8 [2];
  logic [4:0]              count;

  // ---------------------------------------------------------------------------
  // Leading edges
  // ---------------------------------------------------------------------------

  assign edges = win & ~{win[30:0], win_last};

  // ---------------------------------------------------------------------------
  // Sub-window encoders
  // ---------------------------------------------------------------------------

  for (genvar j = 0; j < SUBWINDOWS; j++) begin : g_sub
    localparam int LOW  = (32 * j + SUBWINDOWS - 1) / SUBWINDOWS;
    localparam int HIGH = (32 * (j + 1) + SUBWINDOWS - 1) / SUBWINDOWS - 1;

    logic [HIGH:LOW] lowest;
    logic [HIGH:LOW] highest;
    logic [4:0]      first_fine;
    logic [4:0]      last_fine;
    logic            any;
    logic            many;

    // one-hot first and last
    always_comb begin
      logic below;
      logic above;
      below = 1'b0;
      above = 1'b0;
      for (int p = LOW; p <= HIGH; p++) begin
        lowest[p] = edges[p] & ~below;
        below     = below | edges[p];
      end
      for (int p = HIGH; p >= LOW; p--) begin
        highest[p] = edges[p] & ~above;
        above      = above | edges[p];
      end
    end

    // phase numbers
    always_comb begin
      first_fine = '0;
      last_fine  = '0;
      for (int p = LOW; p <= HIGH; p++) begin
        first_fine = first_fine | ({5{lowest[p]}} & 5'(p));
        last_fine  = last_fine | ({5{highest[p]}} & 5'(p));
      end
    end

    assign any  = |edges[HIGH:LOW];
    assign many = |(edges[HIGH:LOW] & ~lowest);

    assign cand_valid[j]                    = any;
    assign cand_valid[SUBWINDOWS+j]         = many;
    assign cand_fine[5*j +: 5]              = first_fine;
    assign cand_fine[5*(SUBWINDOWS+j) +: 5] = last_fine;
  end

  // ---------------------------------------------------------------------------
  // Popcount
  // ---------------------------------------------------------------------------

  // Two neighbouring phases never both hold a leading edge, so each pair is
  // reduced to one bit before the adder tree.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pairs[i] = edges[2*i] | edges[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      sum2[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    end
    count = {1'b0, sum8[0]} + {1'b0, sum8[1]};
  end

  // ---------------------------------------------------------------------------
  // Edge register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid_q <= '0;
      edge_fine_q  <= '0;
      edge_count_q <= '0;
    end else begin
      edge_valid_q <= cand_valid;
      edge_fine_q  <= cand_fine;
      edge_count_q <= count;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  edges_never_adjacent: assert property (@(posedge clk) disable iff (!rst_n) (edges & {edges[30:0], 1'b0}) == 32'd0);

endmodule

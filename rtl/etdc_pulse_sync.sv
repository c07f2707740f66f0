// =============================================================================
// etdc_pulse_sync.sv    Toggle-based pulse crossing between clocks
// =============================================================================

// Both resets must come from the same source reset, synchronized into each
// domain. A reset of one side alone would leave the toggle and its copy
// unequal and fire a false pulse.

module etdc_pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic       toggle_q;
  logic [2:0] stage_q;

  // Source toggle
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      toggle_q <= 1'b0;
    end else if (src_pulse) begin
      toggle_q <= ~toggle_q;
    end
  end

  // Destination synchronizer and edge
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      stage_q <= 3'b000;
    end else begin
      stage_q <= {stage_q[1:0], toggle_q};
    end
  end

  assign dst_pulse = stage_q[2] ^ stage_q[1];

endmodule

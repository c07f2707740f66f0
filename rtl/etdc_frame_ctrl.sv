// =============================================================================
// etdc_frame_ctrl.sv    Frame start acceptance and distribution
// =============================================================================

module etdc_frame_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       status_rst_n,

  input  logic       frm_start,
  output logic [3:0] part_frm_start,
  output logic       frame_start,

  output logic [7:0] starts_ignored,
  output logic [7:0] frames_forced
);

  localparam int          PARTITIONS = 4;
  localparam logic [15:0] INDEX_LAST = 16'hFFFF;

  // ---------------------------------------------------------------------------
  // Port register and acceptance
  // ---------------------------------------------------------------------------

  logic        request_q;
  logic        start_q;
  logic        open_q;
  logic [15:0] index_q;

  logic        mature;
  logic        at_limit;
  logic        accept;
  logic        forced;
  logic        start;
  logic        ignore;

  // index_q is the position of the previous window in the open frame
  assign mature   = (index_q[15:8] != 8'd0) || (index_q[7:0] == 8'hFF);
  assign at_limit = open_q && (index_q == INDEX_LAST);
  assign accept   = request_q && (!open_q || mature);
  assign forced   = at_limit && !request_q;
  assign start    = accept || forced;
  assign ignore   = request_q && !accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      start_q   <= 1'b0;
      open_q    <= 1'b0;
      index_q   <= 16'd0;
    end else begin
      request_q <= frm_start;
      start_q   <= start;

      if (start) begin
        open_q  <= 1'b1;
        index_q <= 16'd0;
      end else if (open_q) begin
        index_q <= index_q + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Route registers
  // ---------------------------------------------------------------------------

  // Two registers per partition, the same depth on every route, so every
  // partition applies the start to the same window.
  logic [PARTITIONS-1:0] out_q;
  logic [PARTITIONS-1:0] route_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_q   <= '0;
      route_q <= '0;
    end else begin
      out_q   <= {PARTITIONS{start_q}};
      route_q <= out_q;
    end
  end

  assign part_frm_start = route_q;
  assign frame_start    = start_q;

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      starts_ignored <= 8'd0;
      frames_forced  <= 8'd0;
    end else begin
      if (ignore && starts_ignored != 8'hFF) begin
        starts_ignored <= starts_ignored + 8'd1;
      end

      if (forced && frames_forced != 8'hFF) begin
        frames_forced <= frames_forced + 8'd1;
      end
    end
  end

endmodule

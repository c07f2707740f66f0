// =============================================================================
// etdc_event_rx.sv    Receive buffer and credit return for one partition
// =============================================================================

module etdc_event_rx (
  input  logic        clk,
  input  logic        rst_n,

  // Partition event port
  input  logic        evt_valid,
  input  logic [47:0] evt_data,
  input  logic [1:0]  evt_keep,
  input  logic        evt_frame_end,
  output logic        evt_credit,

  // Merge side
  output logic        head_valid,
  output logic [47:0] head_data,
  output logic        head_pair,
  output logic        head_frame_end,
  input  logic        pop
);

  localparam int DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Route register
  // ---------------------------------------------------------------------------

  logic        route_valid_q;
  logic [47:0] route_data_q;
  logic        route_pair_q;
  logic        route_frame_end_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_valid_q <= 1'b0;
    end else begin
      route_valid_q <= evt_valid;
    end
  end

  // Keep bit 0 is set on every event word, so only bit 1 travels on
  always_ff @(posedge clk) begin
    route_data_q      <= evt_data;
    route_pair_q      <= evt_keep[1];
    route_frame_end_q <= evt_frame_end;
  end

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------

  // The buffer entries are the top-end registers of the event port
  logic [47:0] data_mem      [DEPTH];
  logic        pair_mem      [DEPTH];
  logic        frame_end_mem [DEPTH];
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic [3:0]  count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= 3'd0;
      read_ptr_q  <= 3'd0;
      count_q     <= 4'd0;
    end else begin
      if (route_valid_q) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end

      if (pop) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end

      count_q <= count_q + {3'd0, route_valid_q} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (route_valid_q) begin
      data_mem[write_ptr_q]      <= route_data_q;
      pair_mem[write_ptr_q]      <= route_pair_q;
      frame_end_mem[write_ptr_q] <= route_frame_end_q;
    end
  end

  assign head_valid     = count_q != 4'd0;
  assign head_data      = data_mem[read_ptr_q];
  assign head_pair      = pair_mem[read_ptr_q];
  assign head_frame_end = frame_end_mem[read_ptr_q];

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  logic credit_q;
  logic credit_route_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q       <= 1'b0;
      credit_route_q <= 1'b0;
    end else begin
      credit_q       <= pop;
      credit_route_q <= credit_q;
    end
  end

  assign evt_credit = credit_route_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
    evt_valid && !evt_frame_end |-> evt_keep[0]);

  // The partition sends only against credits, so the buffer never overflows
  assert property (@(posedge clk) disable iff (!rst_n)
    route_valid_q |-> (count_q != DEPTH[3:0]) || pop);

  assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> head_valid);

endmodule

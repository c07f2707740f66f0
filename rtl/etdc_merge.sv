// =============================================================================
// etdc_merge.sv    Round-robin merge, event widening and record FIFOs
// =============================================================================

module etdc_merge (
  input  logic                  clk,
  input  logic                  rst_n,

  // Receive buffer heads
  input  logic [3:0]            head_valid,
  input  logic [3:0][47:0]      head_data,
  input  logic [3:0]            head_pair,
  input  logic [3:0]            head_frame_end,
  output logic [3:0]            pop,

  // Widened words
  output logic                  out_valid,
  output logic [63:0]           out_word,
  input  logic                  out_take,

  // Frame-end records
  output logic [3:0]            record_valid,
  output logic [3:0][15:0]      record_overflow,
  output logic [3:0][15:0]      record_drops,
  output logic [3:0][7:0]       record_closed,
  output logic                  record_flushed,
  input  logic [3:0]            record_pop
);

  localparam int          PARTITIONS   = 4;
  localparam int          RECORD_DEPTH = 16;
  localparam int          RECORD_BITS  = 40;
  localparam logic [31:0] EMPTY_HALF   = 32'h8000_0000;

  // ---------------------------------------------------------------------------
  // Eligibility
  // ---------------------------------------------------------------------------

  // Records go to their own FIFOs, so every partition can pass one in the
  // same cycle as the merged event word
  logic [1:0]            out_count_q;
  logic [PARTITIONS-1:0] record_room;
  logic [PARTITIONS-1:0] eligible;
  logic [PARTITIONS-1:0] record_pass;

  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      eligible[k]    = head_valid[k] && !head_frame_end[k] && out_count_q != 2'd2;
      record_pass[k] = head_valid[k] && head_frame_end[k] && record_room[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin grant
  // ---------------------------------------------------------------------------

  logic [1:0] last_q;
  logic [1:0] grant;
  logic       event_pass;

  always_comb begin
    grant      = last_q;
    event_pass = 1'b0;
    for (int i = 1; i <= PARTITIONS; i++) begin
      if (!event_pass && eligible[2'(last_q + 2'(i))]) begin
        grant      = 2'(last_q + 2'(i));
        event_pass = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= 2'd3;
    end else if (event_pass) begin
      last_q <= grant;
    end
  end

  always_comb begin
    pop = record_pass;
    if (event_pass) begin
      pop[grant] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame numbers
  // ---------------------------------------------------------------------------

  // A record names the last frame it closes, so the next frame follows it
  logic [4:0] frame_q [PARTITIONS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < PARTITIONS; k++) begin
        frame_q[k] <= 5'd0;
      end
    end else begin
      for (int k = 0; k < PARTITIONS; k++) begin
        if (record_pass[k]) begin
          frame_q[k] <= head_data[k][36:32] + 5'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Widening
  // ---------------------------------------------------------------------------

  logic [47:0] select_data;
  logic [4:0]  select_frame;
  logic [63:0] wide_word;

  assign select_data  = head_data[grant];
  assign select_frame = frame_q[grant];

  assign wide_word[31:0]  = {1'b0, select_frame, grant, select_data[23:0]};
  assign wide_word[63:32] = head_pair[grant] ? {1'b0, select_frame, grant, select_data[47:24]}
                                             : EMPTY_HALF;

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------

  logic [63:0] out_mem [2];
  logic        out_write_q;
  logic        out_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_write_q <= 1'b0;
      out_read_q  <= 1'b0;
      out_count_q <= 2'd0;
    end else begin
      if (event_pass) begin
        out_write_q <= ~out_write_q;
      end

      if (out_take) begin
        out_read_q <= ~out_read_q;
      end

      out_count_q <= out_count_q + {1'b0, event_pass} - {1'b0, out_take};
    end
  end

  always_ff @(posedge clk) begin
    if (event_pass) begin
      out_mem[out_write_q] <= wide_word;
    end
  end

  assign out_valid = out_count_q != 2'd0;
  assign out_word  = out_mem[out_read_q];

  // Words still queued from before the latest record; a trailer waits for
  // them, so nothing of a frame follows its trailer
  logic [1:0] older_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_q <= 2'd0;
    end else if (record_pass != '0) begin
      older_q <= out_count_q + {1'b0, event_pass} - {1'b0, out_take};
    end else if (out_take && older_q != 2'd0) begin
      older_q <= older_q - 2'd1;
    end
  end

  assign record_flushed = older_q == 2'd0;

  // ---------------------------------------------------------------------------
  // Record FIFOs
  // ---------------------------------------------------------------------------

  // Each FIFO is a ring of 16 entries that turns one entry a cycle, so its
  // flops need no load enable. A record waits in a stage register until its
  // slot comes round, and the head is copied out when it passes the tap.
  // Either wait is at most 16 cycles. Records of one partition are a frame
  // apart, except the full records of a split run, which queue in the
  // receive buffer meanwhile.
  logic [3:0] phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 4'd0;
    end else begin
      phase_q <= phase_q + 4'd1;
    end
  end

  for (genvar k = 0; k < PARTITIONS; k++) begin : g_record
    logic [RECORD_BITS-1:0] ring_q [RECORD_DEPTH];
    logic [RECORD_BITS-1:0] stage_q;
    logic [RECORD_BITS-1:0] head_q;
    logic                   stage_valid_q;
    logic                   head_valid_q;
    logic [3:0]             write_ptr_q;
    logic [3:0]             read_ptr_q;
    logic [4:0]             count_q;
    logic                   insert;
    logic                   fetch;

    // The slot at ring_q[0] is number phase_q and moves to ring_q[15] next
    assign insert = stage_valid_q && phase_q == write_ptr_q;
    assign fetch  = !head_valid_q && count_q != 5'd0 && phase_q == read_ptr_q;

    always_ff @(posedge clk) begin
      for (int i = 0; i < RECORD_DEPTH - 1; i++) begin
        ring_q[i] <= ring_q[i + 1];
      end
      ring_q[RECORD_DEPTH - 1] <= insert ? stage_q : ring_q[0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid_q <= 1'b0;
        head_valid_q  <= 1'b0;
        write_ptr_q   <= 4'd0;
        read_ptr_q    <= 4'd0;
        count_q       <= 5'd0;
      end else begin
        if (record_pass[k]) begin
          stage_valid_q <= 1'b1;
        end else if (insert) begin
          stage_valid_q <= 1'b0;
        end

        if (insert) begin
          write_ptr_q <= write_ptr_q + 4'd1;
        end

        if (fetch) begin
          head_valid_q <= 1'b1;
        end else if (record_pop[k]) begin
          head_valid_q <= 1'b0;
          read_ptr_q   <= read_ptr_q + 4'd1;
        end

        count_q <= count_q + {4'd0, insert} - {4'd0, record_pop[k]};
      end
    end

    // Frames closed, drops and overflow; the record's own frame field is checked below
    always_ff @(posedge clk) begin
      if (record_pass[k]) begin
        stage_q <= {head_data[k][47:40], head_data[k][31:0]};
      end

      if (fetch) begin
        head_q <= ring_q[0];
      end
    end

    assign record_room[k]     = !stage_valid_q && count_q != RECORD_DEPTH[4:0];
    assign record_valid[k]    = head_valid_q;
    assign record_closed[k]   = head_q[39:32];
    assign record_drops[k]    = head_q[31:16];
    assign record_overflow[k] = head_q[15:0];

    assert property (@(posedge clk) disable iff (!rst_n)
      record_pop[k] |-> record_valid[k]);

    // The record names the last frame it closes
    assert property (@(posedge clk) disable iff (!rst_n)
      record_pass[k] |-> head_data[k][39:37] == 3'd0 && head_data[k][47:40] != 8'd0);

    assert property (@(posedge clk) disable iff (!rst_n)
      record_pass[k] |-> head_data[k][36:32] == 5'(frame_q[k] + head_data[k][44:40] - 5'd1));
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
    out_take |-> out_valid);

endmodule

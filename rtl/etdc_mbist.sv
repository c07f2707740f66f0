// =============================================================================
// etdc_mbist.sv    March C- controller for single-port SRAMs
// =============================================================================

module etdc_mbist #(
  parameter int MACROS    = 4,
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 48
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 start,
  output logic                                 busy,
  output logic                                 done,
  output logic [MACROS-1:0]                    fail,

  // Macro BIST pins
  output logic                                 bist_en,
  output logic                                 bist_men,
  output logic                                 bist_wen,
  output logic                                 bist_ren,
  output logic [ADDR_BITS-1:0]                 bist_addr,
  output logic [DATA_BITS-1:0]                 bist_din,
  output logic [DATA_BITS-1:0]                 bist_bm,
  input  logic [MACROS-1:0][DATA_BITS-1:0]     bist_dout
);

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    ENTER,
    MARCH,
    LEAVE,
    TRAIL,
    FINISHED
  } state_t;

  localparam logic [1:0]           GAP_LAST  = 2'd1;
  localparam logic [2:0]           LAST_STEP = 3'd5;
  localparam logic [ADDR_BITS-1:0] LAST_ADDR = '1;

  state_t                 state_q;
  logic   [1:0]           gap_q;
  logic   [2:0]           step_q;
  logic   [ADDR_BITS-1:0] count_q;
  logic                   second_q;
  logic                   start_prev_q;
  logic                   aborted_q;

  logic start_rise;
  logic two_ops;
  logic op_write;
  logic write_one;
  logic read_one;
  logic descending;

  assign start_rise = start & ~start_prev_q;

  // Steps: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign two_ops    = (step_q != 3'd0) && (step_q != LAST_STEP);
  assign op_write   = (step_q == 3'd0) || (second_q && step_q != LAST_STEP);
  assign write_one  = (step_q == 3'd1) || (step_q == 3'd3);
  assign read_one   = (step_q == 3'd2) || (step_q == 3'd4);
  assign descending = (step_q == 3'd3) || (step_q == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      gap_q        <= 2'd0;
      step_q       <= 3'd0;
      count_q      <= '0;
      second_q     <= 1'b0;
      start_prev_q <= 1'b0;
      aborted_q    <= 1'b0;
    end else begin
      start_prev_q <= start;

      if (state_q != IDLE && state_q != FINISHED && !start) begin
        aborted_q <= 1'b1;
      end

      unique case (state_q)
        IDLE: begin
          if (start_rise) begin
            state_q   <= LEAD;
            gap_q     <= 2'd0;
            aborted_q <= 1'b0;
          end
        end

        // data path falls idle before the BIST port takes over
        LEAD: begin
          gap_q <= gap_q + 2'd1;
          if (!start) begin
            state_q <= IDLE;
          end else if (gap_q == GAP_LAST) begin
            state_q <= ENTER;
            gap_q   <= 2'd0;
          end
        end

        ENTER: begin
          gap_q <= gap_q + 2'd1;
          if (!start) begin
            state_q <= LEAVE;
            gap_q   <= 2'd0;
          end else if (gap_q == GAP_LAST) begin
            state_q  <= MARCH;
            gap_q    <= 2'd0;
            step_q   <= 3'd0;
            count_q  <= '0;
            second_q <= 1'b0;
          end
        end

        MARCH: begin
          if (!start) begin
            state_q <= LEAVE;
          end else if (two_ops && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            count_q  <= count_q + 1'b1;
            if (count_q == LAST_ADDR) begin
              step_q <= step_q + 3'd1;
              if (step_q == LAST_STEP) begin
                state_q <= LEAVE;
              end
            end
          end
        end

        // last reads drain through the compare pipeline
        LEAVE: begin
          gap_q <= gap_q + 2'd1;
          if (gap_q == GAP_LAST) begin
            state_q <= TRAIL;
            gap_q   <= 2'd0;
          end
        end

        TRAIL: begin
          gap_q <= gap_q + 2'd1;
          if (gap_q == GAP_LAST) begin
            state_q <= (start && !aborted_q) ? FINISHED : IDLE;
            gap_q   <= 2'd0;
          end
        end

        FINISHED: begin
          if (!start) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state_q != IDLE) && (state_q != FINISHED);
  assign done = (state_q == FINISHED);

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  logic issue;
  logic write_data_q;

  assign issue = (state_q == MARCH) && start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en      <= 1'b0;
      bist_men     <= 1'b0;
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;
      bist_addr    <= '0;
      write_data_q <= 1'b0;
    end else begin
      bist_en      <= (state_q == ENTER) || (state_q == MARCH) || (state_q == LEAVE);
      bist_men     <= issue;
      bist_wen     <= issue && op_write;
      bist_ren     <= issue && !op_write;
      bist_addr    <= descending ? ~count_q : count_q;
      write_data_q <= write_one;
    end
  end

  assign bist_din = {DATA_BITS{write_data_q}};
  assign bist_bm  = '1;

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  // Read data reaches bist_dout two edges after the pin registers: one edge
  // in the macro, one in the read capture register of the wrapper.
  logic [2:0] check_q;
  logic [2:0] expect_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q  <= 3'b000;
      expect_q <= 3'b000;
    end else begin
      check_q  <= {check_q[1:0], issue && !op_write};
      expect_q <= {expect_q[1:0], read_one};
    end
  end

  // The compare of each macro is registered before it reaches the fail flags,
  // because the read capture registers sit in the bank channels, far from
  // this controller. The last result still lands with done.
  logic [MACROS-1:0] mismatch_q;
  logic              check_late_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q   <= '0;
      check_late_q <= 1'b0;
    end else begin
      check_late_q <= check_q[2];
      for (int m = 0; m < MACROS; m++) begin
        mismatch_q[m] <= bist_dout[m] != {DATA_BITS{expect_q[2]}};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (state_q == IDLE && start_rise) begin
          fail[m] <= 1'b0;
        end else if (check_late_q && mismatch_q[m]) begin
          fail[m] <= 1'b1;
        end
      end
    end
  end

endmodule

// =============================================================================
// etdc_skew_bist.sv    Memory test controller stand-in with short march
// =============================================================================

`timescale 1ns/1ps

module etdc_skew_bist #(
  parameter int MARCH_CYCLES = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy,
  output logic done
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    FINISHED,
    LEAVE
  } state_t;

  localparam logic [7:0] LEAVE_LAST = 8'd3;

  state_t     state_q;
  logic       start_q;
  logic [7:0] count_q;

  // A start that falls during the march ends it without done, as an abort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      start_q <= 1'b0;
      count_q <= 8'd0;
    end else begin
      start_q <= start;

      unique case (state_q)
        IDLE: begin
          if (start && !start_q) begin
            state_q <= MARCH;
            count_q <= 8'd0;
          end
        end

        MARCH: begin
          if (!start) begin
            state_q <= LEAVE;
            count_q <= 8'd0;
          end else if (count_q == 8'(MARCH_CYCLES - 1)) begin
            state_q <= FINISHED;
          end else begin
            count_q <= count_q + 8'd1;
          end
        end

        FINISHED: begin
          if (!start) begin
            state_q <= LEAVE;
            count_q <= 8'd0;
          end
        end

        LEAVE: begin
          if (count_q == LEAVE_LAST) begin
            state_q <= IDLE;
          end else begin
            count_q <= count_q + 8'd1;
          end
        end
      endcase
    end
  end

  assign busy = (state_q == MARCH) || (state_q == LEAVE);
  assign done = (state_q == FINISHED);

endmodule

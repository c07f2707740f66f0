// =============================================================================
// etdc_event_tx.sv    Credit-based event port registers
// =============================================================================

module etdc_event_tx #(
  parameter int CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // From the queue
  output logic        send_ready,
  input  logic        send_valid,
  input  logic [47:0] send_data,
  input  logic [1:0]  send_keep,
  input  logic        send_frame_end,

  // Port
  input  logic        credit,
  output logic        evt_valid,
  output logic [47:0] evt_data,
  output logic [1:0]  evt_keep,
  output logic        evt_frame_end
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [CREDIT_BITS-1:0] credits_q;

  assign send_ready = credits_q != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_q <= CREDIT_BITS'(CREDITS);
    end else begin
      credits_q <= credits_q - CREDIT_BITS'(send_valid) + CREDIT_BITS'(credit);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid     <= 1'b0;
      evt_keep      <= 2'b00;
      evt_frame_end <= 1'b0;
    end else begin
      evt_valid     <= send_valid;
      evt_keep      <= send_valid ? send_keep : 2'b00;
      evt_frame_end <= send_valid & send_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid) begin
      evt_data <= send_data;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  credit_bound : assert property (
    @(posedge clk) disable iff (!rst_n)
    credits_q <= CREDIT_BITS'(CREDITS)
  );

  send_needs_credit : assert property (
    @(posedge clk) disable iff (!rst_n)
    !send_valid || send_ready
  );

endmodule

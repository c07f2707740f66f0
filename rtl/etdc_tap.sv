// =============================================================================
// etdc_tap.sv    Test access port with IDCODE, BYPASS and MBIST
// =============================================================================

module etdc_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // MBIST data register
  input  logic [23:0] mbist_status,
  output logic        mbist_request
);

  localparam logic [31:0] IDCODE     = 32'h1E7DC001;
  localparam logic [3:0]  IR_IDCODE  = 4'b0001;
  localparam logic [3:0]  IR_MBIST   = 4'b1000;
  localparam logic [3:0]  IR_CAPTURE = 4'b0001;

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state_q;
  tap_state_t state_next;

  always_comb begin
    unique case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift_q <= IR_CAPTURE;
      ir_q       <= IR_IDCODE;
    end else begin
      unique case (state_q)
        TEST_LOGIC_RESET: ir_q       <= IR_IDCODE;
        CAPTURE_IR:       ir_shift_q <= IR_CAPTURE;
        SHIFT_IR:         ir_shift_q <= {tdi, ir_shift_q[3:1]};
        UPDATE_IR:        ir_q       <= ir_shift_q;
        default:          ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  // One shift register serves all three; its length follows the instruction
  logic [31:0] dr_q;
  logic        select_idcode;
  logic        select_mbist;

  assign select_idcode = ir_q == IR_IDCODE;
  assign select_mbist  = ir_q == IR_MBIST;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_q <= 32'd0;
    end else if (state_q == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_q <= IDCODE;
      end else if (select_mbist) begin
        dr_q <= {8'd0, mbist_status};
      end else begin
        dr_q <= 32'd0;
      end
    end else if (state_q == SHIFT_DR) begin
      if (select_idcode) begin
        dr_q <= {tdi, dr_q[31:1]};
      end else if (select_mbist) begin
        dr_q[23:0] <= {tdi, dr_q[23:1]};
      end else begin
        dr_q[0] <= tdi;
      end
    end
  end

  // Update with bit 0 set asks for a run; the request leaves on the edge
  // that enters Update-DR
  assign mbist_request = state_next == UPDATE_DR && select_mbist && dr_q[0];

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state_q == SHIFT_IR) ? ir_shift_q[0] : dr_q[0];
      tdo_en <= state_q == SHIFT_IR || state_q == SHIFT_DR;
    end
  end

endmodule

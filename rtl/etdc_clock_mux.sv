// =============================================================================
// etdc_clock_mux.sv    Two-input clock multiplexer from the kit
// =============================================================================

// The select may change only while both clocks are low, so a plain mux cell
// serves and no glitch-free switch is needed.

module etdc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule

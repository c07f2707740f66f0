// =============================================================================
// RM_IHPSG13_1P_256x64_c2_bm_bist.sv    Output FIFO SRAM model with fault injection
// =============================================================================

`timescale 1ns/1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic         A_CLK,
  input  logic         A_MEN,
  input  logic         A_WEN,
  input  logic         A_REN,
  input  logic [7:0]   A_ADDR,
  input  logic [63:0]  A_DIN,
  input  logic         A_DLY,
  output logic [63:0]  A_DOUT,
  input  logic [63:0]  A_BM,
  input  logic         A_BIST_CLK,
  input  logic         A_BIST_EN,
  input  logic         A_BIST_MEN,
  input  logic         A_BIST_WEN,
  input  logic         A_BIST_REN,
  input  logic [7:0]   A_BIST_ADDR,
  input  logic [63:0]  A_BIST_DIN,
  input  logic [63:0]  A_BIST_BM
);

  // A_DLY only trims the macro's internal timing.
  logic unused_delay;
  assign unused_delay = A_DLY;

  // A_BIST_EN selects the port, its clock included.
  etdc_sram_core #(
    .ADDR_BITS (8),
    .DATA_BITS (64),
    .FIFO      (1'b1)
  ) u_core (
    .clk  (A_BIST_EN ? A_BIST_CLK  : A_CLK),
    .men  (A_BIST_EN ? A_BIST_MEN  : A_MEN),
    .wen  (A_BIST_EN ? A_BIST_WEN  : A_WEN),
    .ren  (A_BIST_EN ? A_BIST_REN  : A_REN),
    .addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .din  (A_BIST_EN ? A_BIST_DIN  : A_DIN),
    .bm   (A_BIST_EN ? A_BIST_BM   : A_BM),
    .dout (A_DOUT)
  );

endmodule

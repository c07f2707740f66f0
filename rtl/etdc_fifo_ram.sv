// =============================================================================
// etdc_fifo_ram.sv    FIFO SRAM with falling-edge input registers
// =============================================================================

module etdc_fifo_ram (
  input  logic        clk,
  input  logic        rst_n,

  // Functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  // ---------------------------------------------------------------------------
  // Falling-edge input registers
  // ---------------------------------------------------------------------------

  // Every macro input is launched half a cycle before the macro edge, which
  // covers the macro's hold of about 1 ns without delay cells on the pins.
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [63:0] din_q;
  logic [63:0] bm_q;
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [7:0]  bist_addr_q;
  logic [63:0] bist_din_q;
  logic [63:0] bist_bm_q;

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q      <= 1'b0;
      wen_q      <= 1'b0;
      ren_q      <= 1'b0;
      bist_en_q  <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      men_q      <= men;
      wen_q      <= wen;
      ren_q      <= ren;
      bist_en_q  <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  always_ff @(negedge clk) begin
    addr_q      <= addr;
    din_q       <= din;
    bm_q        <= bm;
    bist_addr_q <= bist_addr;
    bist_din_q  <= bist_din;
    bist_bm_q   <= bist_bm;
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  logic [63:0] macro_dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm_q),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (bist_din_q),
    .A_BIST_BM   (bist_bm_q)
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  // Read data settles 5.3 to 5.6 ns after the macro edge, so it is taken at
  // the next rising edge with no logic in front of the register.
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

endmodule

// =============================================================================
// etdc_scan_top_tb.sv    Scan chains of the top netlist
// =============================================================================

`timescale 1ns/1ps

module etdc_scan_top_tb;

  logic        tck;
  logic        core_clk;
  logic        ring_clk;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  etdc_scan_shift #(.CHAINS(20)) u_shift (
    .tck       (tck),
    .core_clk  (core_clk),
    .ring_clk  (ring_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  etdc_top dut (
    .core_clk     (core_clk),
    .ring_clk     (ring_clk),
    .tck          (tck),
    .core_rst_n   (1'b1),
    .ring_rst_n   (1'b1),
    .trst_n       (1'b1),
    .smp_data     ('0),
    .frm_start    (1'b0),
    .rdo_data     (),
    .rdo_valid    (),
    .rdo_ready    (1'b0),
    .ring_din     (1'b0),
    .ring_shift   (1'b0),
    .ring_update  (1'b0),
    .ring_capture (1'b0),
    .ring_dout    (),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (),
    .tdo_en       (),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule

// =============================================================================
// etdc_scan_part_tb.sv    Scan chains of the partition netlist
// =============================================================================

`timescale 1ns/1ps

module etdc_scan_part_tb;

  logic       tck;
  logic       core_clk;
  logic       ring_clk;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  etdc_scan_shift #(.CHAINS(4)) u_shift (
    .tck       (tck),
    .core_clk  (core_clk),
    .ring_clk  (ring_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // The top's clock muxes put tck on both clock pins during shift
  logic core_pin;
  logic ring_pin;

  assign core_pin = test_mode && scan_en ? tck : core_clk;
  assign ring_pin = test_mode && scan_en ? tck : ring_clk;

  etdc_part dut (
    .core_clk      (core_pin),
    .ring_clk      (ring_pin),
    .core_rst_n    (1'b1),
    .ring_rst_n    (1'b1),
    .smp_data      ('0),
    .frm_start     (1'b0),
    .evt_valid     (),
    .evt_data      (),
    .evt_keep      (),
    .evt_frame_end (),
    .evt_credit    (1'b0),
    .pht_count     (),
    .pht_start     (),
    .pht_valid     (),
    .ring_din      (1'b0),
    .ring_shift    (1'b0),
    .ring_update   (1'b0),
    .ring_capture  (1'b0),
    .ring_dout     (),
    .mbist_start   (1'b0),
    .mbist_done    (),
    .mbist_fail    (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule

// =============================================================================
// etdc_xprop_tb.sv    Control outputs known after reset
// =============================================================================

`timescale 1ns/1ps

module etdc_xprop_tb;

  localparam realtime CORE_PERIOD  = 7.14;
  localparam realtime RING_PERIOD  = 50.0;
  localparam realtime TCK_PERIOD   = 40.0;
  localparam int      IDLE_CYCLES  = 300;
  localparam int      FRAME_CYCLES = 300;
  localparam int      SHOWN        = 10;

  logic          core_clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          tck      = 1'b0;
  logic          core_rst_n;
  logic          ring_rst_n;
  logic          trst_n;
  logic          frm_start;
  logic [63:0]   rdo_data;
  logic          rdo_valid;
  logic          ring_dout;
  logic          tdo;
  logic          tdo_en;
  logic [19:0]   scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(TCK_PERIOD / 2)  tck      = ~tck;

  etdc_top dut (
    .core_clk     (core_clk),
    .ring_clk     (ring_clk),
    .tck          (tck),
    .core_rst_n   (core_rst_n),
    .ring_rst_n   (ring_rst_n),
    .trst_n       (trst_n),
    .smp_data     ('0),
    .frm_start    (frm_start),
    .rdo_data     (rdo_data),
    .rdo_valid    (rdo_valid),
    .rdo_ready    (1'b1),
    .ring_din     (1'b0),
    .ring_shift   (1'b0),
    .ring_update  (1'b0),
    .ring_capture (1'b0),
    .ring_dout    (ring_dout),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Watched outputs
  // ===========================================================================

  logic [3:0] evt_valid;
  logic [3:0] evt_frame_end;
  logic [3:0] mbist_done;

  assign evt_valid     = {dut.u_part3.evt_valid, dut.u_part2.evt_valid,
                          dut.u_part1.evt_valid, dut.u_part0.evt_valid};
  assign evt_frame_end = {dut.u_part3.evt_frame_end, dut.u_part2.evt_frame_end,
                          dut.u_part1.evt_frame_end, dut.u_part0.evt_frame_end};
  assign mbist_done    = {dut.u_part3.mbist_done, dut.u_part2.mbist_done,
                          dut.u_part1.mbist_done, dut.u_part0.mbist_done};

  bit core_checked;
  bit ring_checked;
  bit tap_checked;
  int unknown;
  int frame_ends;
  int readout_words;

  function automatic void check(string name, logic [3:0] value, bit active);
    if (active && $isunknown(value)) begin
      if (unknown < SHOWN) $display("%t: %s is %b", $realtime, name, value);
      unknown++;
    end
  endfunction

  always @(negedge core_clk) begin
    check("rdo_valid", {3'b000, rdo_valid}, core_checked);
    check("u_partk.evt_valid", evt_valid, core_checked);
    check("u_partk.evt_frame_end", evt_frame_end, core_checked);
    check("u_partk.mbist_done", mbist_done, core_checked);
    if (core_checked && rdo_valid === 1'b1) readout_words++;
    if (core_checked) frame_ends += $countones(evt_valid & evt_frame_end);
  end

  always @(negedge ring_clk) check("ring_dout", {3'b000, ring_dout}, ring_checked);

  always @(posedge tck) check("tdo_en", {3'b000, tdo_en}, tap_checked);

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // Resets leave in the order of the integration notes: ring, TAP, core
  initial begin
    $timeformat(-9, 2, " ns", 0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;
    frm_start  = 1'b0;
    repeat (40) @(posedge core_clk);

    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_checked = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    tap_checked = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_checked = 1'b1;

    repeat (IDLE_CYCLES) @(negedge core_clk);
    frm_start = 1'b1;
    @(negedge core_clk);
    frm_start = 1'b0;

    // A second start closes frame 0, so every partition sends a record
    repeat (FRAME_CYCLES) @(negedge core_clk);
    frm_start = 1'b1;
    @(negedge core_clk);
    frm_start = 1'b0;
    repeat (100) @(negedge core_clk);

    $display("frame-end records seen at the partition pins %0d, readout words %0d", frame_ends, readout_words);
    if (unknown) $fatal(1, "XPROP FAIL: %0d unknown samples", unknown);
    if (frame_ends < 4) $fatal(1, "XPROP FAIL: %0d of 4 partitions sent a frame-end record", frame_ends);
    $display("XPROP PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #((IDLE_CYCLES + FRAME_CYCLES + 400) * CORE_PERIOD + 1000.0);
    $fatal(1, "XPROP FAIL: time-out");
  end

endmodule

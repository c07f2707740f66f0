// =============================================================================
// etdc_mbist_diff_tb.sv    MBIST controller against release 1.5's, random resets
// =============================================================================
//
// Both controllers take the same requests, core resets and TAP resets, at
// random times that are not aligned to either clock, each with its own
// stand-ins for the five memory test controllers. Every output but reset
// ended must agree at every edge: the starts, the data path hold, the
// ignored count and status bits 0 to 21. Reset ended may differ only where
// the current controller replaces a result that a core reset cleared (the
// older one then holds neither done nor aborted) or where a request ignored
// in a core reset cleared it (both then hold start ignored). After every
// quiet spell, a request that has reached the core since the last TAP reset
// must leave a status with which the poll of the interface specification,
// section 6.4, step 5, ends. The same check on the older controller is
// counted, not judged.

`timescale 1ns/1ps

module etdc_mbist_diff_tb;

  localparam realtime CORE_PERIOD  = 7.14;
  localparam realtime TCK_PERIOD   = 40.0;
  localparam int      MARCH_CYCLES = 48;
  localparam int      EVENTS       = 6000;
  localparam int      QUIET_CYCLES = 400;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic tap_rst_n;
  logic tck_rst_n;
  logic request;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2)  tck = ~tck;

  // Outputs of the current controller (index 0) and of release 1.5's (index 1)
  logic [22:0]     status [2];
  logic            path_active [2];
  logic [7:0]      ignored_count [2];
  logic [3:0]      part_start [2];
  logic [3:0]      part_done [2];
  logic [3:0]      part_busy [2];
  logic            fifo_start [2];
  logic            fifo_busy [2];
  logic            fifo_done [2];
  logic [3:0][3:0] part_fail;
  logic [1:0]      fifo_fail;

  etdc_mbist_ctrl dut (
    .tck (tck), .tck_rst_n (tck_rst_n), .request (request), .status (status[0]),
    .clk (clk), .rst_n (rst_n), .tap_rst_n (tap_rst_n), .path_active (path_active[0]),
    .ignored_count (ignored_count[0]), .part_start (part_start[0]), .part_done (part_done[0]),
    .part_fail (part_fail), .fifo_start (fifo_start[0]), .fifo_busy (fifo_busy[0]),
    .fifo_done (fifo_done[0]), .fifo_fail (fifo_fail)
  );

  etdc_mbist_ctrl_1_5 ref_dut (
    .tck (tck), .tck_rst_n (tck_rst_n), .request (request), .status (status[1]),
    .clk (clk), .rst_n (rst_n), .tap_rst_n (tap_rst_n), .path_active (path_active[1]),
    .ignored_count (ignored_count[1]), .part_start (part_start[1]), .part_done (part_done[1]),
    .part_fail (part_fail), .fifo_start (fifo_start[1]), .fifo_busy (fifo_busy[1]),
    .fifo_done (fifo_done[1]), .fifo_fail (fifo_fail)
  );

  for (genvar d = 0; d < 2; d++) begin : g_side
    for (genvar k = 0; k < 4; k++) begin : g_part
      etdc_skew_bist #(.MARCH_CYCLES(MARCH_CYCLES)) u_bist (
        .clk (clk), .rst_n (rst_n), .start (part_start[d][k]), .busy (part_busy[d][k]),
        .done (part_done[d][k])
      );
    end
    etdc_skew_bist #(.MARCH_CYCLES(MARCH_CYCLES)) u_fifo_bist (
      .clk (clk), .rst_n (rst_n), .start (fifo_start[d]), .busy (fifo_busy[d]), .done (fifo_done[d])
    );
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  int errors;
  int reset_ended_replaced;
  int reset_ended_cleared;
  int polls_checked;
  int old_polls_hung;
  int runs_started;
  int core_resets;
  int tap_resets;
  int requests;

  function automatic void report_error(string text);
    if (errors < 20) $display("ERROR t=%0t: %s", $realtime, text);
    errors++;
  endfunction

  always @(negedge clk) begin
    if (part_start[0] !== part_start[1] || fifo_start[0] !== fifo_start[1]
        || path_active[0] !== path_active[1] || ignored_count[0] !== ignored_count[1]) begin
      report_error($sformatf("core outputs differ: start %h/%h, FIFO start %b/%b, path %b/%b, ignored %0d/%0d",
                             part_start[0], part_start[1], fifo_start[0], fifo_start[1], path_active[0],
                             path_active[1], ignored_count[0], ignored_count[1]));
    end
    if (dut.reset_ended_q !== ref_dut.reset_ended_q) begin
      if (dut.reset_ended_q === 1'b1 && ref_dut.done_q === 1'b0 && ref_dut.aborted_q === 1'b0) begin
        // replaced a cleared result
      end else if (dut.reset_ended_q === 1'b0 && dut.ignored_q === 1'b1 && ref_dut.ignored_q === 1'b1) begin
        // cleared by a request ignored in a core reset
      end else begin
        report_error($sformatf("reset ended %b/%b with done %b, aborted %b, start ignored %b of release 1.5's",
                               dut.reset_ended_q, ref_dut.reset_ended_q, ref_dut.done_q, ref_dut.aborted_q,
                               ref_dut.ignored_q));
      end
    end
  end

  // Each spell in which reset ended differs is counted once
  int differ_was;
  always @(negedge clk) begin
    int differ;
    differ = dut.reset_ended_q === ref_dut.reset_ended_q ? 0 : dut.reset_ended_q === 1'b1 ? 1 : 2;
    if (differ == 1 && differ_was != 1) reset_ended_replaced++;
    if (differ == 2 && differ_was != 2) reset_ended_cleared++;
    differ_was = differ;
  end

  always @(negedge tck) begin
    if (status[0][21:0] !== status[1][21:0]) begin
      report_error($sformatf("status differs: %06h against release 1.5's %06h", status[0], status[1]));
    end
  end

  always @(posedge clk) begin
    if (dut.start_q === 1'b1) runs_started++;
  end

  function automatic bit poll_ends(logic [22:0] value);
    return value[0] === 1'b0 && (value[1] === 1'b1 || value[2] === 1'b1 || value[3] === 1'b1 || value[22] === 1'b1);
  endfunction

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  bit requested_since_tap;

  always @(posedge clk) begin
    if (dut.request_q === 1'b1) requested_since_tap = 1'b1;
  end

  task automatic reset_all();
    tck_rst_n = 1'b0;
    tap_rst_n = 1'b0;
    rst_n     = 1'b0;
    request   = 1'b0;
    repeat (4) @(negedge tck);
    tck_rst_n = 1'b1;
    @(negedge clk);
    tap_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    requested_since_tap = 1'b0;
  endtask

  // A delay of a random part of a core cycle, so that falls meet every phase
  task automatic random_phase();
    #($urandom_range(0, 713) * 0.01);
  endtask

  task automatic pulse_request();
    @(negedge tck);
    request = 1'b1;
    @(negedge tck);
    request = 1'b0;
    requests++;
  endtask

  // The core reset is released at a falling edge of core_clk, as the top's
  // synchronizer releases it
  task automatic core_reset(int cycles);
    random_phase();
    rst_n = 1'b0;
    core_resets++;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic tap_reset(int cycles);
    random_phase();
    tap_rst_n = 1'b0;
    tck_rst_n = 1'b0;
    requested_since_tap = 1'b0;
    tap_resets++;
    repeat (cycles) @(negedge clk);
    @(negedge tck);
    tck_rst_n = 1'b1;
    @(negedge clk);
    tap_rst_n = 1'b1;
  endtask

  // Waits for QUIET_CYCLES with no input, then reads the status of both as a
  // capture does
  task automatic quiet_check();
    repeat (QUIET_CYCLES) @(negedge clk);
    @(posedge tck);
    if (requested_since_tap) begin
      polls_checked++;
      if (!poll_ends(status[0])) begin
        report_error($sformatf("the poll never ends: status %06h after a request", status[0]));
      end
      if (!poll_ends(status[1])) old_polls_hung++;
    end
  endtask

  initial begin
    int unsigned seed;
    int          choice;
    int          wait_cycles;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    part_fail = 16'h0000;
    fifo_fail = 2'b00;
    differ_was = 0;
    reset_all();

    // Each event is a request, a wait, a core reset, a TAP reset or a quiet
    // spell with its check. Waits are drawn so that resets meet every edge
    // of a run and of its end, which lasts about 70 core cycles with the
    // stand-ins.
    for (int e = 0; e < EVENTS; e++) begin
      choice = $urandom_range(0, 99);
      part_fail = $urandom();
      fifo_fail = $urandom();
      if (choice < 30) begin
        pulse_request();
      end else if (choice < 60) begin
        wait_cycles = $urandom_range(0, 120);
        repeat (wait_cycles) @(negedge clk);
      end else if (choice < 78) begin
        fork
          core_reset($urandom_range(1, 40));
        join_none
        wait_cycles = $urandom_range(0, 60);
        repeat (wait_cycles) @(negedge clk);
      end else if (choice < 86) begin
        fork
          tap_reset($urandom_range(1, 30));
        join_none
        wait_cycles = $urandom_range(0, 60);
        repeat (wait_cycles) @(negedge clk);
      end else begin
        wait fork;
        quiet_check();
      end
    end
    wait fork;
    quiet_check();

    $display("events %0d: requests %0d, runs started %0d, core resets %0d, TAP resets %0d", EVENTS, requests,
             runs_started, core_resets, tap_resets);
    $display("reset ended set where release 1.5 left no flag: %0d, cleared by an ignored request: %0d",
             reset_ended_replaced, reset_ended_cleared);
    $display("polls checked %0d, of which release 1.5's would never end: %0d", polls_checked, old_polls_hung);
    if (errors != 0) begin
      $error("%0d errors", errors);
      $display("RESET DIFF FAIL");
    end else if (polls_checked == 0 || reset_ended_replaced == 0 || old_polls_hung == 0) begin
      $error("the random events did not reach the cases that tell the controllers apart");
      $display("RESET DIFF FAIL");
    end else begin
      $display("RESET DIFF PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200ms;
    $error("time-out");
    $display("RESET DIFF FAIL");
    $finish;
  end

endmodule

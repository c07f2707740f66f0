// =============================================================================
// etdc_scan_shift.sv    Scan shift and capture sequencer
// =============================================================================

`timescale 1ns/1ps

module etdc_scan_shift #(
  parameter int CHAINS = 4
) (
  output logic              tck,
  output logic              core_clk,
  output logic              ring_clk,
  output logic              test_mode,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime TCK_PERIOD  = 40.0;
  localparam realtime CORE_PERIOD = 7.14;
  localparam int      SHOWN       = 5;

  int length  [CHAINS];
  int latency [CHAINS];
  int misses  [CHAINS];
  int unknown [CHAINS];
  int changed [CHAINS];
  int longest;
  int chains;

  // Shifting writes the queue banks with whatever the chains hold, so the
  // models' check of the staging rule is off.
  initial etdc_queue_watch::checking = 1'b0;

  // ===========================================================================
  // Chain table
  // ===========================================================================

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "SCAN FAIL: +chains missing or not %0d", CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("latency_%0d=%%d", chain), latency[chain]) ||
          length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: no length or latency for chain %0d", chain);
      end
      if (latency[chain] > longest) longest = latency[chain];
    end

    // Watchdog
    #((6 * longest + 100) * TCK_PERIOD);
    $fatal(1, "SCAN FAIL: time-out");
  end

  // ===========================================================================
  // Patterns
  // ===========================================================================

  // Alternating bits fill the chain, then a single one walks through zeros,
  // so a chain that is one flop too long or too short is caught.
  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < longest) return logic'((cycle + chain) % 2);
    return logic'(cycle == longest + 4 + chain % 4);
  endfunction

  function automatic int pattern_cycles();
    return 2 * longest + 8;
  endfunction

  // ===========================================================================
  // Shift
  // ===========================================================================

  // Each cycle drives scan_in and samples scan_out while tck is low, before
  // the rising edge, and keeps scan_in steady over the falling edge, which
  // clocks the SRAM input registers.
  task automatic shift_cycle(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    scan_in = bits;
    #(TCK_PERIOD / 8);
    seen = scan_out;
    #(TCK_PERIOD / 8);
    tck = 1'b1;
    #(TCK_PERIOD / 2);
    tck = 1'b0;
    #(TCK_PERIOD / 4);
  endtask

  function automatic void miss(int chain, string what);
    if (misses[chain] < SHOWN) $display("chain %0d: %s", chain, what);
    misses[chain]++;
  endfunction

  // Bit n of a run leaves chain c at cycle n + latency[c]. A load ends in
  // ones, which leave every SRAM in write-through, so its read data is known
  // at the capture.
  task automatic shift_run(input string name, input int cycles, input bit end_in_ones, input bit captured);
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] seen;
    logic              expected;
    int                total;

    total = end_in_ones ? cycles + longest + 4 : cycles;
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = cycle < cycles ? pattern_bit(chain, cycle) : 1'b1;
      end
      shift_cycle(bits, seen);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < latency[chain]) begin
          if (captured && $isunknown(seen[chain])) begin
            if (unknown[chain] < SHOWN) $display("chain %0d: captured bit %0d is unknown", chain, cycle);
            unknown[chain]++;
          end
          if (captured && seen[chain] === 1'b0) changed[chain]++;
          continue;
        end
        expected = cycle - latency[chain] < cycles ? pattern_bit(chain, cycle - latency[chain]) : 1'b1;
        if (seen[chain] !== expected) begin
          miss(chain, $sformatf("%s cycle %0d: scan_out %b, expected %b", name, cycle, seen[chain], expected));
        end
      end
    end
  endtask

  // ===========================================================================
  // Launch and capture
  // ===========================================================================

  task automatic capture_pulses();
    scan_en = 1'b0;
    #(TCK_PERIOD / 2);
    repeat (2) begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
    #(TCK_PERIOD / 2);
    scan_en = 1'b1;
    #(TCK_PERIOD / 2);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int failed;

  initial begin
    tck       = 1'b0;
    core_clk  = 1'b0;
    ring_clk  = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b0;
    scan_in   = '0;
    foreach (misses[chain]) misses[chain] = 0;
    foreach (unknown[chain]) unknown[chain] = 0;
    foreach (changed[chain]) changed[chain] = 0;
    #(TCK_PERIOD);

    scan_en = 1'b1;
    #(TCK_PERIOD / 2);
    shift_run("load", pattern_cycles(), 1'b1, 1'b0);

    capture_pulses();

    shift_run("unload", pattern_cycles(), 1'b0, 1'b1);

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  latency %5d  misses %5d  captured zeros %5d  unknown %5d%s",
               chain, length[chain], latency[chain], misses[chain], changed[chain], unknown[chain],
               misses[chain] || unknown[chain] ? "  FAIL" : "");
      if (misses[chain] || unknown[chain]) failed++;
    end
    if (failed) $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule

// =============================================================================
// etdc_reset_skew_tb.sv    MBIST flags when a reset reaches one flop late
// =============================================================================

`timescale 1ns/1ps

module etdc_reset_skew_tb;

  localparam realtime CORE_PERIOD   = 7.14;
  localparam realtime TCK_PERIOD    = 40.0;
  localparam realtime RELEASE_AFTER = 1.0;
  localparam int      MARCH_CYCLES  = 48;
  localparam int      INTO_RUN      = 20;
  localparam int      RESET_CYCLES  = 20;
  localparam int      SETTLE_CYCLES = 40;
  localparam int      WAIT_LIMIT    = 400;
  localparam real     LEADS [4]     = '{0.9, 0.5, 0.2, 0.05};
  localparam realtime LAGS_NS [2]   = '{0.05, 0.36};
  localparam realtime HOLD_BEFORE   = 0.2;
  localparam realtime CLEAR_AFTER   = 0.3;

  // Fail bits of a first run, to tell them from those of a later one
  localparam logic [3:0][3:0] FIRST_PART_FAIL = 16'hA5C3;
  localparam logic [1:0]      FIRST_FIFO_FAIL = 2'b10;
  localparam logic [17:0]     FIRST_FAIL      = {FIRST_FIFO_FAIL, FIRST_PART_FAIL};

  logic            clk = 1'b0;
  logic            tck = 1'b0;
  logic            rst_n;
  logic            tap_rst_n;
  logic            tck_rst_n;
  logic            request;
  logic [22:0]     status;
  logic            path_active;
  logic [7:0]      ignored_count;
  logic [3:0]      part_start;
  logic [3:0]      part_done;
  logic            fifo_start;
  logic            fifo_busy;
  logic            fifo_done;
  logic [3:0]      part_busy;
  logic [3:0][3:0] part_fail = '0;
  logic [1:0]      fifo_fail = 2'b00;

  // The edge at which a request reaches the core is the one after this
  // signal rises. NO_REQUEST_REG builds for a controller whose core side
  // reads the synchronizer's pulse.
`ifdef NO_REQUEST_REG
  wire request_arrives = dut.request_core;
`else
  wire request_arrives = dut.request_q;
`endif

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2)  tck = ~tck;

  etdc_mbist_ctrl dut (
    .tck           (tck),
    .tck_rst_n     (tck_rst_n),
    .request       (request),
    .status        (status),
    .clk           (clk),
    .rst_n         (rst_n),
    .tap_rst_n     (tap_rst_n),
    .path_active   (path_active),
    .ignored_count (ignored_count),
    .part_start    (part_start),
    .part_done     (part_done),
    .part_fail     (part_fail),
    .fifo_start    (fifo_start),
    .fifo_busy     (fifo_busy),
    .fifo_done     (fifo_done),
    .fifo_fail     (fifo_fail)
  );

  // ===========================================================================
  // Controller stand-ins
  // ===========================================================================

  for (genvar k = 0; k < 4; k++) begin : g_part
    etdc_skew_bist #(.MARCH_CYCLES(MARCH_CYCLES)) u_bist (
      .clk   (clk),
      .rst_n (rst_n),
      .start (part_start[k]),
      .busy  (part_busy[k]),
      .done  (part_done[k])
    );
  end

  etdc_skew_bist #(.MARCH_CYCLES(MARCH_CYCLES)) u_fifo_bist (
    .clk   (clk),
    .rst_n (rst_n),
    .start (fifo_start),
    .busy  (fifo_busy),
    .done  (fifo_done)
  );

  // ===========================================================================
  // Errors
  // ===========================================================================

  int errors;
  int runs;
  int failed_runs;

  function automatic void report_error(string trial, string text);
    $display("ERROR %s: %s", trial, text);
    errors++;
  endfunction

  // ===========================================================================
  // Delayed flops
  // ===========================================================================

  typedef enum int {
    NO_FLOP,
    RUN,
    ABORTED,
    FINISHED,
    RUN_OPEN,
    RESET_ENDED,
    IGNORED,
    IGNORED_COUNT,
    TAP_LEVEL,
    CORE_LEVEL,
    DONE,
    FAIL,
    START,
    REQUEST_LAST,
    REQUEST_MIDDLE,
    HELD
  } flop_t;

  // A late flop is forced to its own value from the reset's fall until just
  // after the edge. The released variable keeps that value until its next
  // assignment, so the flop misses exactly that edge, as if the fall reached
  // its D pin after it. Each case holds a flop only where its D before the
  // fall equals its Q, so the hold is exact. A synchronizer is held whole,
  // which equals holding its first stage while both stages agree.
  logic        held_bit;
  logic [7:0]  held_count;
  logic [1:0]  held_stages;
  logic [17:0] held_fail;

  function automatic string flop_name(flop_t flop);
    case (flop)
      RUN:           return "run_q";
      ABORTED:       return "aborted_q";
      FINISHED:      return "finished_q";
      RUN_OPEN:      return "run_open_q";
      RESET_ENDED:   return "reset_ended_q";
      IGNORED:       return "ignored_q";
      IGNORED_COUNT: return "ignored_count";
      TAP_LEVEL:     return "u_tap_level first stage";
      CORE_LEVEL:    return "u_core_level first stage";
      DONE:          return "done_q";
      FAIL:          return "fail_q";
      START:         return "start_q";
      REQUEST_LAST:  return "u_request last stage";
      REQUEST_MIDDLE: return "u_request middle stage";
      HELD:          return "held_q";
      default:       return "none";
    endcase
  endfunction

  task automatic hold(flop_t flop);
    case (flop)
      RUN:           begin held_bit   = dut.run_q;         force dut.run_q         = held_bit;   end
      ABORTED:       begin held_bit   = dut.aborted_q;     force dut.aborted_q     = held_bit;   end
      FINISHED:      begin held_bit   = dut.finished_q;    force dut.finished_q    = held_bit;   end
      RUN_OPEN:      begin held_bit   = dut.run_open_q;    force dut.run_open_q    = held_bit;   end
      RESET_ENDED:   begin held_bit   = dut.reset_ended_q; force dut.reset_ended_q = held_bit;   end
      IGNORED:       begin held_bit   = dut.ignored_q;     force dut.ignored_q     = held_bit;   end
      IGNORED_COUNT: begin held_count = dut.ignored_count; force dut.ignored_count = held_count; end
      DONE:          begin held_bit   = dut.done_q;        force dut.done_q        = held_bit;   end
      FAIL:          begin held_fail  = dut.fail_q;        force dut.fail_q        = held_fail;  end
      // NO_START_REG builds for a controller whose run flops read the request
`ifndef NO_START_REG
      START:         begin held_bit   = dut.start_q;       force dut.start_q       = held_bit;   end
`endif
      // NO_HELD_REG builds for a controller whose mark does not read the
      // core's result (release 1.5 and earlier)
`ifndef NO_HELD_REG
      HELD:          begin held_bit   = dut.held_q;        force dut.held_q        = held_bit;   end
`endif
      // NO_LEVEL_SYNC builds for a controller without level synchronizers
`ifndef NO_LEVEL_SYNC
      TAP_LEVEL:     begin held_stages = dut.u_tap_level.stage_q;  force dut.u_tap_level.stage_q = held_stages;  end
      CORE_LEVEL:    begin held_stages = dut.u_core_level.stage_q; force dut.u_core_level.stage_q = held_stages; end
`endif
      default: ;
    endcase
`ifndef NO_LEVEL_SYNC
    if ((flop == TAP_LEVEL || flop == CORE_LEVEL) && held_stages[1] != held_stages[0]) begin
      report_error(flop_name(flop), $sformatf("held while its stages read %b", held_stages));
    end
`endif
  endtask

  task automatic let_go(flop_t flop);
    case (flop)
      RUN:           release dut.run_q;
      ABORTED:       release dut.aborted_q;
      FINISHED:      release dut.finished_q;
      RUN_OPEN:      release dut.run_open_q;
      RESET_ENDED:   release dut.reset_ended_q;
      IGNORED:       release dut.ignored_q;
      IGNORED_COUNT: release dut.ignored_count;
      DONE:          release dut.done_q;
      FAIL:          release dut.fail_q;
`ifndef NO_START_REG
      START:         release dut.start_q;
`endif
`ifndef NO_HELD_REG
      HELD:          release dut.held_q;
`endif
`ifndef NO_LEVEL_SYNC
      TAP_LEVEL:     release dut.u_tap_level.stage_q;
      CORE_LEVEL:    release dut.u_core_level.stage_q;
`endif
      default: ;
    endcase
  endtask

  // Called at a rising edge: the reset falls LEAD of a cycle before the next
  task automatic late_edge(bit tap_side, flop_t flop, real lead);
    #((1.0 - lead) * CORE_PERIOD);
    if (tap_side) begin
      tap_rst_n = 1'b0;
      tck_rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
    end
    hold(flop);

    @(posedge clk);
    #(RELEASE_AFTER);
    let_go(flop);
  endtask

  // Called at a rising edge: the reset falls LAG of a cycle after the next
  // edge, and the flop is held across that edge. It then misses the value
  // that the other flops take at that edge, as if the fall had reached its D
  // pin before the edge. A flop is held only where its D without the request
  // equals its Q, so the hold is exact.
  task automatic early_edge(bit tap_side, flop_t flop, real lag);
    #(CORE_PERIOD - HOLD_BEFORE);
    hold(flop);
    @(posedge clk);
    #(lag * CORE_PERIOD);
    if (tap_side) begin
      tap_rst_n = 1'b0;
      tck_rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
    end
    #(RELEASE_AFTER - lag * CORE_PERIOD);
    let_go(flop);
  endtask

  // Called at a rising edge: the reset falls LEAD of a cycle before the next
  // edge and reaches one of the flops that it clears only CLEAR_AFTER after
  // that edge. The flop keeps its value across the edge and is then cleared.
  // It is used where the flop's D at that edge equals its Q, so the hold is
  // exact. For a synchronizer stage the other stages are cleared at the fall.
  logic [2:0] late_stages;

  task automatic late_clear(bit tap_side, flop_t flop, real lead);
    #((1.0 - lead) * CORE_PERIOD);
    if (tap_side) begin
      tap_rst_n = 1'b0;
      tck_rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
    end
    case (flop)
      DONE: begin held_bit = dut.done_q; force dut.done_q = held_bit; end
      FAIL: begin held_fail = dut.fail_q; force dut.fail_q = held_fail; end
      REQUEST_LAST: begin
        late_stages = {dut.u_request.stage_q[2], 2'b00};
        force dut.u_request.stage_q = late_stages;
      end
      REQUEST_MIDDLE: begin
        late_stages = {1'b0, dut.u_request.stage_q[1], 1'b0};
        force dut.u_request.stage_q = late_stages;
      end
      default: ;
    endcase

    @(posedge clk);
    #(CLEAR_AFTER);
    case (flop)
      DONE: force dut.done_q = 1'b0;
      FAIL: force dut.fail_q = '0;
      REQUEST_LAST, REQUEST_MIDDLE: force dut.u_request.stage_q = 3'b000;
      default: ;
    endcase
    #(RELEASE_AFTER - CLEAR_AFTER);
    case (flop)
      DONE: release dut.done_q;
      FAIL: release dut.fail_q;
      REQUEST_LAST, REQUEST_MIDDLE: release dut.u_request.stage_q;
      default: ;
    endcase
  endtask

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  // Resets leave as in the top: TAP first, then core, each at its own clock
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
  endtask

  // Returns as the request rises, which then falls a tck cycle later
  task automatic pulse_request();
    @(negedge tck);
    request = 1'b1;
    request <= #(TCK_PERIOD) 1'b0;
  endtask

  task automatic release_resets();
    repeat (RESET_CYCLES) @(negedge clk);
    @(negedge tck);
    tck_rst_n = 1'b1;
    @(negedge clk);
    tap_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    repeat (4) @(negedge tck);
  endtask

  // Request a run and stop in the middle of its march, at a rising edge
  task automatic start_run(string trial, output bit started);
    pulse_request();
    started = 1'b0;
    for (int cycle = 0; cycle < WAIT_LIMIT && !started; cycle++) begin
      @(posedge clk);
      started = dut.run_q;
    end
    if (!started) begin
      report_error(trial, "the run did not start");
      return;
    end
    repeat (INTO_RUN) @(posedge clk);
  endtask

  // Status fields as the TAP reads them
  logic busy;
  logic done;
  logic ignored;
  logic aborted;
  logic reset_ended;

  task automatic read_status();
    @(posedge tck);
    busy        = status[0];
    done        = status[1];
    ignored     = status[2];
    aborted     = status[3];
    reset_ended = status[22];
  endtask

  function automatic string status_text();
    return $sformatf("busy %b done %b aborted %b reset ended %b start ignored %b",
                     busy, done, aborted, reset_ended, ignored);
  endfunction

  function automatic void check_poll_ends(string trial);
    if (busy === 1'b0 && done !== 1'b1 && aborted !== 1'b1 && reset_ended !== 1'b1 && ignored !== 1'b1) begin
      report_error(trial, {"the poll never ends, ", status_text()});
    end
  endfunction

  function automatic string trial_name(string name, flop_t flop, real lead);
    return $sformatf("%s, late %s, fall %.2f ns before the edge", name, flop_name(flop), lead * CORE_PERIOD);
  endfunction

  // A complete run that ends with done and fail bits of its own, so that a
  // later run starts with done set
  task automatic first_run(string trial, output bit finished);
    bit started;
    finished = 1'b0;
    part_fail = FIRST_PART_FAIL;
    fifo_fail = FIRST_FIFO_FAIL;
    start_run(trial, started);
    if (!started) return;
    for (int poll = 0; poll < WAIT_LIMIT && !finished; poll++) begin
      read_status();
      finished = busy === 1'b0 && done === 1'b1;
    end
    part_fail = '0;
    fifo_fail = 2'b00;
    if (!finished) begin
      report_error(trial, {"the first run did not end with done, ", status_text()});
    end else if (aborted !== 1'b0 || status[21:4] !== FIRST_FAIL) begin
      report_error(trial, $sformatf("the first run reads %s, fail %h", status_text(), status[21:4]));
      finished = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case 1: TAP reset during a run
  // ---------------------------------------------------------------------------

  task automatic abort_case(flop_t flop, real lead);
    string trial = trial_name("abort", flop, lead);
    bit    started;

    reset_all();
    start_run(trial, started);
    if (!started) return;

    late_edge(1'b1, flop, lead);
    release_resets();
    read_status();

    if (busy !== 1'b0) report_error(trial, {"busy stays set after the abort, ", status_text()});
    if (aborted !== 1'b1) report_error(trial, {"aborted reads 0 after the abort, ", status_text()});
    if (done !== 1'b0) report_error(trial, {"done is set by an aborted run, ", status_text()});
    check_poll_ends(trial);
  endtask

  // ---------------------------------------------------------------------------
  // Case 2: core reset during a run
  // ---------------------------------------------------------------------------

  // AFTER_DONE runs a complete run first, so that done is set when the run
  // that the core reset ends starts.
  task automatic core_reset_case(flop_t flop, real lead, bit after_done);
    string trial = trial_name(after_done ? "core reset after a complete run" : "core reset", flop, lead);
    bit    started;
    bit    finished;

    reset_all();
    if (after_done) begin
      first_run(trial, finished);
      if (!finished) return;
    end
    start_run(trial, started);
    if (!started) return;

    late_edge(1'b0, flop, lead);
    release_resets();
    read_status();

    if (busy !== 1'b0) report_error(trial, {"busy stays set after the core reset, ", status_text()});
    if (reset_ended !== 1'b1) report_error(trial, {"reset ended reads 0 after a core reset during a run, ", status_text()});
    check_poll_ends(trial);
  endtask

  // ---------------------------------------------------------------------------
  // Case 3: request at the edge of a core reset
  // ---------------------------------------------------------------------------

  // A positive LEAD is a fall before the edge at which the request reaches
  // the core, a negative one a fall after it.
  task automatic request_case(flop_t flop, real lead);
    string      trial;
    bit         arrived;
    logic [7:0] count_before;
    int         rise;

    if (lead > 0.0) begin
      trial = trial_name("request at reset", flop, lead);
    end else begin
      trial = $sformatf("request at reset, late %s, fall %.2f ns after the edge", flop_name(flop),
                        -lead * CORE_PERIOD);
    end
    reset_all();
    count_before = ignored_count;

    // The request is sampled at the edge after the one that raises it
    pulse_request();
    arrived = 1'b0;
    fork
      begin
        @(posedge request_arrives);
        arrived = 1'b1;
      end
      repeat (WAIT_LIMIT) @(posedge clk);
    join_any
    disable fork;
    if (!arrived) begin
      report_error(trial, "the request did not reach the core");
      return;
    end

    if (lead > 0.0) begin
      late_edge(1'b0, flop, lead);
    end else begin
      early_edge(1'b0, flop, -lead);
    end
    release_resets();
    read_status();

    rise = int'(ignored_count) - int'(count_before);
    if (rise < 0 || rise > 1) begin
      report_error(trial, $sformatf("the ignored count moved by %0d", rise));
    end else if (ignored !== (rise == 1)) begin
      report_error(trial, $sformatf("start ignored reads %b and the ignored count rose by %0d", ignored, rise));
    end
    check_poll_ends(trial);
  endtask

  // ---------------------------------------------------------------------------
  // Case 4: TAP reset at the edge at which a second request reaches the core
  // ---------------------------------------------------------------------------

  // A first run ends with done and fail bits of its own. A second request
  // reaches the core at edge S, the first edge at which the request's
  // destination is high, and trst_n falls just before or just after S. The
  // interface specification, section 6.5, allows two outcomes: no run, with
  // done and the first run's fail bits, or an aborted run with done 0.
  task automatic tap_request_case(flop_t flop, real offset);
    string trial;
    bit    arrived;
    bit    finished;

    if (offset < 0.0) begin
      trial = trial_name("TAP reset at a request", flop, -offset);
    end else begin
      trial = $sformatf("TAP reset at a request, early %s, fall %.2f ns after the edge", flop_name(flop),
                        offset * CORE_PERIOD);
    end

    reset_all();
    first_run(trial, finished);
    if (!finished) return;

    pulse_request();
    arrived = 1'b0;
    fork
      begin
        @(posedge request_arrives);
        arrived = 1'b1;
      end
      repeat (WAIT_LIMIT) @(posedge clk);
    join_any
    disable fork;
    if (!arrived) begin
      report_error(trial, "the second request did not reach the core");
      return;
    end

    if (offset < 0.0) begin
      late_edge(1'b1, flop, -offset);
    end else begin
      early_edge(1'b1, flop, offset);
    end
    release_resets();
    read_status();

    if (busy !== 1'b0) begin
      report_error(trial, {"busy stays set after the TAP reset, ", status_text()});
    end else if (done === 1'b1 && aborted === 1'b0) begin
      if (status[21:4] !== FIRST_FAIL) begin
        report_error(trial, $sformatf("no run, but the fail bits read %h, the first run's %h", status[21:4],
                                      FIRST_FAIL));
      end
    end else if (!(done === 1'b0 && aborted === 1'b1)) begin
      report_error(trial, {"neither no run (done, aborted 0) nor an aborted run (aborted, done 0), ",
                           status_text()});
    end
    if (reset_ended !== 1'b0 || ignored !== 1'b0) begin
      report_error(trial, {"a flag that the TAP reset clears is set, ", status_text()});
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case 5: core reset at the start of a run that follows a complete run
  // ---------------------------------------------------------------------------

  // A first run ends with done. A second request reaches the core at edge
  // S - 1 and starts its run at S, and the core reset falls LEAD of a cycle
  // before S - 1 or S (BEFORE_START). The fall lies inside the run's span for
  // reset ended in the interface specification, section 6.4, one edge either
  // way included.
  task automatic core_start_case(flop_t flop, real lead, bit before_start);
    string trial;
    bit    arrived;
    bit    finished;

    trial = $sformatf("core reset at a start, late %s, fall %.2f ns before edge %s", flop_name(flop),
                      lead * CORE_PERIOD, before_start ? "S" : "S - 1");
    reset_all();
    first_run(trial, finished);
    if (!finished) return;

    pulse_request();
    arrived = 1'b0;
    fork
      begin
        @(posedge request_arrives);
        arrived = 1'b1;
      end
      repeat (WAIT_LIMIT) @(posedge clk);
    join_any
    disable fork;
    if (!arrived) begin
      report_error(trial, "the second request did not reach the core");
      return;
    end
    if (before_start) begin
      @(posedge clk);
    end

    late_clear(1'b0, flop, lead);
    release_resets();
    read_status();

    if (busy !== 1'b0) report_error(trial, {"busy stays set after the core reset, ", status_text()});
    if (reset_ended !== 1'b1) begin
      report_error(trial, {"reset ended reads 0 after a core reset at the start of a run, ", status_text()});
    end
    if (ignored !== 1'b0) report_error(trial, {"start ignored is set, ", status_text()});
    check_poll_ends(trial);
  endtask

  // ---------------------------------------------------------------------------
  // Case 6: TAP reset with no run requested
  // ---------------------------------------------------------------------------

  // A first run ends with done, which leaves the request synchronizer's stages
  // at 1. A TAP reset then falls with no request in flight, and one stage
  // takes the fall an edge later than the others. No run may start, so the
  // data path must stay free and the poll must read the first run's result.
  bit start_seen;
  bit path_held_seen;
  bit watch_starts;

  always @(posedge clk) begin
    if (watch_starts) begin
      if (part_start != '0 || fifo_start) start_seen = 1'b1;
      if (!path_active) path_held_seen = 1'b1;
    end
  end

  task automatic tap_idle_case(flop_t flop, real lead);
    string trial = trial_name("TAP reset with no request", flop, lead);
    bit    finished;

    reset_all();
    first_run(trial, finished);
    if (!finished) return;

    repeat (SETTLE_CYCLES) @(posedge clk);
    start_seen     = 1'b0;
    path_held_seen = 1'b0;
    watch_starts   = 1'b1;
    late_clear(1'b1, flop, lead);
    release_resets();
    read_status();
    watch_starts = 1'b0;

    if (start_seen) report_error(trial, "a run started with no request");
    if (path_held_seen) report_error(trial, "the data path was held with no request");
    if (busy !== 1'b0 || done !== 1'b1 || aborted !== 1'b0) begin
      report_error(trial, {"the first run's result is not kept, ", status_text()});
    end else if (status[21:4] !== FIRST_FAIL) begin
      report_error(trial, $sformatf("the fail bits read %h, the first run's %h", status[21:4], FIRST_FAIL));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case 7: requests that the core turns away
  // ---------------------------------------------------------------------------

  // The request is placed on the core side for exactly one edge, which stands
  // in for the crossing. A request during a run must leave the run marked,
  // and one between done and the controllers' release must leave done and
  // the mark, so that a later core reset, which clears done, reads reset
  // ended in both cases.
  task automatic core_request();
`ifdef NO_REQUEST_REG
    force dut.request_core = 1'b1;
    @(posedge clk);
    #(CLEAR_AFTER);
    force dut.request_core = 1'b0;
    #(RELEASE_AFTER - CLEAR_AFTER);
    release dut.request_core;
`else
    force dut.request_q = 1'b1;
    @(posedge clk);
    #(CLEAR_AFTER);
    force dut.request_q = 1'b0;
    #(RELEASE_AFTER - CLEAR_AFTER);
    release dut.request_q;
`endif
  endtask

  task automatic turned_away_case(bit during_run);
    string trial = during_run ? "request turned away during a run" : "request turned away after done";
    bit    started;

    reset_all();
    if (during_run) begin
      start_run(trial, started);
      if (!started) return;
      #(RELEASE_AFTER);
      core_request();
      repeat (INTO_RUN) @(posedge clk);
    end else begin
      start_run(trial, started);
      if (!started) return;
      @(posedge dut.done_q);
      #(RELEASE_AFTER);
      if (dut.run_q !== 1'b0 || dut.settled !== 1'b0) begin
        report_error(trial, "the request does not meet the edges between done and the release");
      end
      core_request();
      repeat (SETTLE_CYCLES) @(posedge clk);
      if (dut.run_q !== 1'b0) report_error(trial, "a run started after done");
    end

    @(negedge clk);
    rst_n = 1'b0;
    release_resets();
    read_status();

    if (busy !== 1'b0) report_error(trial, {"busy stays set after the core reset, ", status_text()});
    if (reset_ended !== 1'b1) begin
      report_error(trial, {"reset ended reads 0 after a core reset, ", status_text()});
    end
    if (ignored !== 1'b0) report_error(trial, {"start ignored is set, ", status_text()});
    check_poll_ends(trial);
  endtask

  // ---------------------------------------------------------------------------
  // Case 8: core reset after the result of a run
  // ---------------------------------------------------------------------------

  // The core holds a result that a core reset clears: done after a complete
  // run (AFTER_DONE), aborted after a TAP reset during a run (AFTER_ABORT), or
  // done when a TAP reset follows a complete run (AFTER_TAP_RESET). The core
  // reset falls LEAD of a cycle before the edge that follows CYCLES rising
  // edges after done is set, or after the TAP reset has left the core domain,
  // before or long after the TAP can have read the result. The result is then
  // gone, and reset ended must read 1 in its place, so that the poll ends.
  typedef enum int {AFTER_DONE, AFTER_ABORT, AFTER_TAP_RESET} result_t;

  function automatic string result_name(result_t kind);
    case (kind)
      AFTER_DONE:  return "done";
      AFTER_ABORT: return "an abort";
      default:     return "a TAP reset after done";
    endcase
  endfunction

  task automatic tap_reset_alone();
    @(negedge clk);
    tap_rst_n = 1'b0;
    tck_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    @(negedge tck);
    tck_rst_n = 1'b1;
    @(negedge clk);
    tap_rst_n = 1'b1;
  endtask

  task automatic result_reset_case(result_t kind, int cycles, flop_t flop, real lead);
    string trial;
    bit    started;
    bit    finished;

    trial = $sformatf("core reset %0d edges after %s, late %s, fall %.2f ns before the edge", cycles,
                      result_name(kind), flop_name(flop), lead * CORE_PERIOD);
    reset_all();
    if (kind == AFTER_TAP_RESET) begin
      first_run(trial, finished);
      if (!finished) return;
      tap_reset_alone();
    end else begin
      start_run(trial, started);
      if (!started) return;
      if (kind == AFTER_ABORT) begin
        tap_reset_alone();
        if (dut.aborted_q !== 1'b1) report_error(trial, "the TAP reset did not abort the run");
      end else begin
        @(posedge dut.done_q);
      end
    end
    repeat (cycles) @(posedge clk);

    late_edge(1'b0, flop, lead);
    release_resets();
    read_status();

    if (busy !== 1'b0) report_error(trial, {"busy stays set after the core reset, ", status_text()});
    if (done !== 1'b0 || aborted !== 1'b0) report_error(trial, {"a result outlives the core reset, ", status_text()});
    if (reset_ended !== 1'b1) begin
      report_error(trial, {"reset ended reads 0 after a core reset cleared the result, ", status_text()});
    end
    if (ignored !== 1'b0) report_error(trial, {"start ignored is set, ", status_text()});
    check_poll_ends(trial);
  endtask

  // ---------------------------------------------------------------------------
  // Case 9: request during a core reset after reset ended
  // ---------------------------------------------------------------------------

  // A core reset ends a run and sets reset ended. A request then reaches the
  // core while the reset is still held. It is ignored, and start ignored alone
  // must tell how it ended.
  task automatic ignored_after_reset_case();
    string trial = "request ignored in a core reset that ended a run";
    bit    started;

    reset_all();
    start_run(trial, started);
    if (!started) return;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    repeat (4) @(negedge tck);
    read_status();
    if (reset_ended !== 1'b1) report_error(trial, {"reset ended reads 0 during the core reset, ", status_text()});
    pulse_request();
    @(posedge request_arrives);
    release_resets();
    read_status();

    if (ignored !== 1'b1) report_error(trial, {"start ignored reads 0, ", status_text()});
    if (reset_ended !== 1'b0) report_error(trial, {"reset ended stays set beside start ignored, ", status_text()});
    check_poll_ends(trial);
  endtask

  // ---------------------------------------------------------------------------
  // Force check
  // ---------------------------------------------------------------------------

  // The emulation relies on a released variable keeping the forced value
  // until its next assignment, so the simulator is checked for it first.
  logic [3:0] tick_q;
  logic [3:0] held_tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_q <= 4'd0;
    end else begin
      tick_q <= tick_q + 4'd1;
    end
  end

  task automatic force_check();
    @(posedge clk);
    #(CORE_PERIOD / 2);
    held_tick = tick_q;
    force tick_q = held_tick;
    @(posedge clk);
    #(RELEASE_AFTER);
    release tick_q;
    if (tick_q !== held_tick) begin
      report_error("force check", $sformatf("released flop reads %0d, held %0d", tick_q, held_tick));
    end
    @(posedge clk);
    #(RELEASE_AFTER);
    if (tick_q !== held_tick + 4'd1) begin
      report_error("force check", $sformatf("flop reads %0d an edge after release, expected %0d", tick_q,
                                            held_tick + 4'd1));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  flop_t abort_flops[$]   = '{NO_FLOP, RUN, ABORTED, FINISHED};
  flop_t reset_flops[$]   = '{NO_FLOP, RUN_OPEN, RESET_ENDED};
  flop_t request_flops[$] = '{NO_FLOP, IGNORED, IGNORED_COUNT};
  flop_t tap_request_flops[$] = '{NO_FLOP, DONE, RUN, ABORTED, FAIL};
  flop_t core_start_flops[$]  = '{NO_FLOP, DONE, FAIL};
  flop_t tap_idle_flops[$]    = '{NO_FLOP, REQUEST_LAST, REQUEST_MIDDLE};
  bit    turned_away[2]       = '{1'b1, 1'b0};
  flop_t result_flops[$]      = '{NO_FLOP, RUN_OPEN, RESET_ENDED, DONE};
  int    DONE_CYCLES[7]       = '{0, 1, 2, 3, 8, 16, 100};
  int    ABORT_CYCLES[5]      = '{1, 2, 3, 8, 40};
  int    TAP_RESET_CYCLES[3]  = '{1, 2, 8};
  int    failed_before;
  int    errors_before;

  task automatic run_case(string name, flop_t flops[$]);
    int case_runs = 0;
    int case_failed = 0;
    int errors_before;

    foreach (flops[f]) begin
      foreach (LEADS[l]) begin
        errors_before = errors;
        case (name)
          "abort":      abort_case(flops[f], LEADS[l]);
          "core reset": core_reset_case(flops[f], LEADS[l], 1'b0);
          "core reset after a complete run": core_reset_case(flops[f], LEADS[l], 1'b1);
          "TAP reset at a request": tap_request_case(flops[f], -LEADS[l]);
          "core reset at a second request": core_start_case(flops[f], LEADS[l], 1'b0);
          "core reset at a start": core_start_case(flops[f], LEADS[l], 1'b1);
          "TAP reset with no request": tap_idle_case(flops[f], LEADS[l]);
          default:      request_case(flops[f], LEADS[l]);
        endcase
        case_runs++;
        if (errors != errors_before) case_failed++;
      end
      // Falls just after the edge, with no flop held
      if (flops[f] == NO_FLOP && (name == "request at reset" || name == "TAP reset at a request")) begin
        foreach (LAGS_NS[l]) begin
          errors_before = errors;
          if (name == "TAP reset at a request") begin
            tap_request_case(flops[f], LAGS_NS[l] / CORE_PERIOD);
          end else begin
            request_case(flops[f], -LAGS_NS[l] / CORE_PERIOD);
          end
          case_runs++;
          if (errors != errors_before) case_failed++;
        end
      end
      if (name == "TAP reset at a request" && flops[f] != NO_FLOP) begin
        foreach (LAGS_NS[l]) begin
          errors_before = errors;
          tap_request_case(flops[f], LAGS_NS[l] / CORE_PERIOD);
          case_runs++;
          if (errors != errors_before) case_failed++;
        end
      end
    end
    $display("%s: %0d runs, %0d failed", name, case_runs, case_failed);
    runs        += case_runs;
    failed_runs += case_failed;
  endtask

  task automatic result_case(result_t kind);
    int case_runs = 0;
    int case_failed = 0;
    int errors_before;
    int cycles[$];

    case (kind)
      AFTER_DONE:  cycles = DONE_CYCLES;
      AFTER_ABORT: cycles = ABORT_CYCLES;
      default:     cycles = TAP_RESET_CYCLES;
    endcase
    foreach (cycles[c]) begin
      foreach (result_flops[f]) begin
        foreach (LEADS[l]) begin
          errors_before = errors;
          result_reset_case(kind, cycles[c], result_flops[f], LEADS[l]);
          case_runs++;
          if (errors != errors_before) case_failed++;
        end
      end
    end
    $display("core reset after %s: %0d runs, %0d failed", result_name(kind), case_runs, case_failed);
    runs        += case_runs;
    failed_runs += case_failed;
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
`ifndef NO_LEVEL_SYNC
    abort_flops.push_back(TAP_LEVEL);
    reset_flops.push_back(CORE_LEVEL);
    request_flops.push_back(CORE_LEVEL);
`endif
`ifndef NO_START_REG
    tap_request_flops.push_back(START);
`endif
`ifndef NO_LEVEL_SYNC
    result_flops.push_back(CORE_LEVEL);
`endif
`ifndef NO_HELD_REG
    result_flops.push_back(HELD);
`endif

    reset_all();
    force_check();
    if (errors) begin
      $error("force and release do not hold a flop over an edge");
      $display("RESET SKEW FAIL");
      $finish;
    end

    run_case("abort", abort_flops);
    run_case("core reset", reset_flops);
    run_case("core reset after a complete run", reset_flops);
    run_case("request at reset", request_flops);
    run_case("TAP reset at a request", tap_request_flops);
    run_case("core reset at a second request", core_start_flops);
    run_case("core reset at a start", core_start_flops);
    run_case("TAP reset with no request", tap_idle_flops);

    failed_before = failed_runs;
    foreach (turned_away[t]) begin
      errors_before = errors;
      turned_away_case(turned_away[t]);
      runs++;
      if (errors != errors_before) failed_runs++;
    end
    $display("requests turned away: %0d runs, %0d failed", turned_away.size(), failed_runs - failed_before);

    result_case(AFTER_DONE);
    result_case(AFTER_ABORT);
    result_case(AFTER_TAP_RESET);

    failed_before = failed_runs;
    errors_before = errors;
    ignored_after_reset_case();
    runs++;
    if (errors != errors_before) failed_runs++;
    $display("request ignored after reset ended: 1 run, %0d failed", failed_runs - failed_before);

    if (errors) begin
      $error("%0d errors in %0d of %0d runs", errors, failed_runs, runs);
      $display("RESET SKEW FAIL");
    end else begin
      $display("RESET SKEW PASS: %0d runs", runs);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $error("time-out");
    $display("RESET SKEW FAIL");
    $finish;
  end

endmodule

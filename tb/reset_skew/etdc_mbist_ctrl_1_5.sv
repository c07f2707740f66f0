// =============================================================================
// etdc_mbist_ctrl_1_5.sv    Release 1.5's MBIST controller, for the differential bench
// =============================================================================
//
// Generated: git show 3ad87f4:rtl/etdc_mbist_ctrl.sv with the module renamed to
// etdc_mbist_ctrl_1_5 (Makefile, target reset-diff-copy). Do not edit.


module etdc_mbist_ctrl_1_5 (
  // TAP side
  input  logic            tck,
  input  logic            tck_rst_n,
  input  logic            request,
  output logic [22:0]     status,

  // Core side
  input  logic            clk,
  input  logic            rst_n,
  input  logic            tap_rst_n,
  output logic            path_active,
  output logic [7:0]      ignored_count,

  // Partition controllers
  output logic [3:0]      part_start,
  input  logic [3:0]      part_done,
  input  logic [3:0][3:0] part_fail,

  // Output FIFO controller
  output logic            fifo_start,
  input  logic            fifo_busy,
  input  logic            fifo_done,
  input  logic [1:0]      fifo_fail
);

  localparam int PARTITIONS = 4;

  // ---------------------------------------------------------------------------
  // Request crossing
  // ---------------------------------------------------------------------------

  // Both ends are reset by the TAP reset, so a TAP reset alone can't
  // leave a toggle that reads as a request
  logic request_core;

  etdc_pulse_sync u_request (
    .src_clk   (tck),
    .src_rst_n (tck_rst_n),
    .src_pulse (request),
    .dst_clk   (clk),
    .dst_rst_n (tap_rst_n),
    .dst_pulse (request_core)
  );

  // The pulse is the difference of two synchronizer flops, which a TAP reset
  // can clear one at a time. The core side reads this one flop instead.
  logic request_q;

  always_ff @(posedge clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request_core;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset levels
  // ---------------------------------------------------------------------------

  // Each reset is asserted asynchronously, so flops of the other reset never
  // read it directly: they could see its assertion at different edges. Each
  // side reads the other's level through a synchronizer on its own reset.
  logic core_held;
  logic tap_held;

  etdc_bit_sync u_core_level (
    .clk   (clk),
    .rst_n (tap_rst_n),
    .d     (!rst_n),
    .q     (core_held)
  );

  etdc_bit_sync u_tap_level (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (!tap_rst_n),
    .q     (tap_held)
  );

  // Core-side copy of the release of core_held, so that the start reads no
  // flop of the TAP reset but the request. Both leave the reset on the same
  // edge because the core reset is released synchronously.
  logic [1:0] core_free_q;
  logic       core_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_free_q <= 2'b00;
    end else begin
      core_free_q <= {core_free_q[0], 1'b1};
    end
  end

  assign core_free = core_free_q[1];

  // ---------------------------------------------------------------------------
  // Starts during a core reset
  // ---------------------------------------------------------------------------

  // These flags sit on the TAP reset because the core reset is exactly the
  // condition they record
  logic ignored_q;

  always_ff @(posedge clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ignored_q     <= 1'b0;
      ignored_count <= 8'd0;
    end else if (request_q) begin
      ignored_q <= core_held;
      if (core_held && ignored_count != 8'hFF) begin
        ignored_count <= ignored_count + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Partition routes
  // ---------------------------------------------------------------------------

  logic                        run_q;
  logic [PARTITIONS-1:0]       start_out_q;
  logic [PARTITIONS-1:0]       start_route_q;
  logic [PARTITIONS-1:0]       done_route_q;
  logic [PARTITIONS-1:0]       done_in_q;
  logic [PARTITIONS-1:0][3:0]  fail_route_q;
  logic [PARTITIONS-1:0][3:0]  fail_in_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_out_q   <= '0;
      start_route_q <= '0;
      done_route_q  <= '0;
      done_in_q     <= '0;
      fail_route_q  <= '0;
      fail_in_q     <= '0;
    end else begin
      start_out_q   <= {PARTITIONS{run_q}};
      start_route_q <= start_out_q;
      done_route_q  <= part_done;
      done_in_q     <= done_route_q;
      fail_route_q  <= part_fail;
      fail_in_q     <= fail_route_q;
    end
  end

  assign part_start = start_route_q;

  // ---------------------------------------------------------------------------
  // Output FIFO controller
  // ---------------------------------------------------------------------------

  // The FIFO controller starts through as many registers as a partition's
  // controller, and the data path is held exactly as a partition holds its
  // own, so all five leave the run on the same edge, after an abort as well
  logic [2:0] fifo_start_q;
  logic       path_active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_start_q  <= 3'b000;
      path_active_q <= 1'b1;
    end else begin
      fifo_start_q  <= {fifo_start_q[1:0], run_q};
      path_active_q <= !(fifo_start_q[2] || fifo_busy);
    end
  end

  assign fifo_start  = fifo_start_q[2];
  assign path_active = path_active_q;

  // ---------------------------------------------------------------------------
  // Run sequencing
  // ---------------------------------------------------------------------------

  logic        done_q;
  logic        aborted_q;
  logic [17:0] fail_q;
  logic        finished_q;
  logic        start_q;
  logic        settled;
  logic        accept;
  logic        start_run;
  logic        finished;
  logic        abort;

  // A new run waits until every controller has dropped its done flag. A
  // request is not started while the synchronized core reset is still seen,
  // because it is then counted as ignored.
  assign settled  = !run_q && path_active_q && !fifo_done && done_in_q == '0;
  assign accept   = request_q && settled && core_free;
  assign finished = run_q && fifo_done && done_in_q == '1;
  assign abort    = run_q && tap_held;

  // The request comes from a flop that the TAP reset clears. Only this flop,
  // on the core reset, reads it, so every flop of the run takes the start from
  // it at the same edge, one edge after the request reaches the core.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= accept;
    end
  end

  assign start_run = start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q      <= 1'b0;
      aborted_q  <= 1'b0;
      fail_q     <= '0;
      finished_q <= 1'b0;
    end else begin
      finished_q <= finished && !abort;

      if (start_run) begin
        run_q     <= 1'b1;
        aborted_q <= 1'b0;
        fail_q    <= '0;
      end else if (abort) begin
        run_q     <= 1'b0;
        aborted_q <= 1'b1;
      end else if (finished) begin
        run_q  <= 1'b0;
        fail_q <= {fifo_fail, fail_in_q[3], fail_in_q[2], fail_in_q[1], fail_in_q[0]};
      end
    end
  end

  // Done rises an edge after the fail bits, so the TAP never sees done with
  // stale fail bits through the separate synchronizers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else if (start_run) begin
      done_q <= 1'b0;
    end else if (finished_q) begin
      done_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Runs ended by a core reset
  // ---------------------------------------------------------------------------

  // The mark below reads the core through this one flop. It is 1 for a cycle
  // when a request is turned away with no run in progress, and in the cycle
  // after done is set.
  logic close_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_q <= 1'b0;
    end else begin
      close_q <= (request_q && core_free && !settled && !run_q) || (finished_q && !start_run);
    end
  end

  // A core reset clears the run and every flag above, so a flag on the TAP
  // reset marks a run from the edge at which its request reaches the core
  // until done is set. It outlives the core reset and marks the run as ended
  // without a result, also when the reset clears the start before the run
  // begins. Done, a TAP reset and a request that the core turns away between
  // runs clear the mark.
  logic run_open_q;
  logic reset_ended_q;

  always_ff @(posedge clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      run_open_q    <= 1'b0;
      reset_ended_q <= 1'b0;
    end else if (core_held) begin
      run_open_q <= 1'b0;
      if (run_open_q) begin
        reset_ended_q <= 1'b1;
      end
    end else if (request_q) begin
      run_open_q    <= 1'b1;
      reset_ended_q <= 1'b0;
    end else if (close_q) begin
      run_open_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Status crossing
  // ---------------------------------------------------------------------------

  logic [22:0] status_core;
  logic        busy_q;

  // Each synchronizer must be fed by one core register, so busy is
  // registered before it crosses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= run_q || !path_active_q;
    end
  end

  assign status_core = {reset_ended_q, fail_q, aborted_q, ignored_q, done_q, busy_q};

  for (genvar b = 0; b < 23; b++) begin : g_status
    etdc_bit_sync u_sync (
      .clk   (tck),
      .rst_n (tck_rst_n),
      .d     (status_core[b]),
      .q     (status[b])
    );
  end

endmodule

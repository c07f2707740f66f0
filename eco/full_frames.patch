diff -ruN a/rtl/etdc_frame_ctrl.sv b/rtl/etdc_frame_ctrl.sv
--- a/rtl/etdc_frame_ctrl.sv
+++ b/rtl/etdc_frame_ctrl.sv
@@ -9,6 +9,7 @@
 
   input  logic       frm_start,
   output logic [3:0] part_frm_start,
+  output logic       frame_start,
 
   output logic [7:0] starts_ignored,
   output logic [7:0] frames_forced
@@ -80,6 +81,7 @@
   end
 
   assign part_frm_start = route_q;
+  assign frame_start    = start_q;
 
   // ---------------------------------------------------------------------------
   // Status counters
diff -ruN a/rtl/etdc_full_frames.sv b/rtl/etdc_full_frames.sv
--- a/rtl/etdc_full_frames.sv
+++ b/rtl/etdc_full_frames.sv
@@ -0,0 +1,101 @@
+// =============================================================================
+// etdc_full_frames.sv    Count of frames with a full output FIFO
+// =============================================================================
+
+module etdc_full_frames (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       status_rst_n,
+
+  input  logic       fifo_full,
+  input  logic       frame_start,
+
+  output logic [7:0] full_frames
+);
+
+  // ---------------------------------------------------------------------------
+  // Full cycles
+  // ---------------------------------------------------------------------------
+
+  // The FIFO lies across the die from the ring slice, so its full flag is
+  // registered twice on the way and the frame start by the same two cycles,
+  // so that a full cycle stays paired with the start of its own cycle. The
+  // decision to count is registered again before it reaches the count.
+  logic full_far_q;
+  logic full_q;
+  logic start_far_q;
+  logic start_q;
+  logic count_q;
+  logic count_high_q;
+
+  // armed_q is set while the open frame has not yet been full. It is cleared
+  // by a BIST run with the data path, so no frame is open after one.
+  logic armed_q;
+
+  // count_high_q repeats count_q for the upper half of the count, so that
+  // each copy drives four bits of the spread-out count.
+  //
+  // The next count and the saturation flag are registered from the count,
+  // which changes at most once in a frame. Their paths from the count are
+  // timed over two cycles (constraints of the change), because a count
+  // follows the previous one by at least a frame of 256 cycles, as the
+  // assertion below checks.
+  logic [7:0] next_q;
+  logic       saturated_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      full_far_q   <= 1'b0;
+      full_q       <= 1'b0;
+      start_far_q  <= 1'b0;
+      start_q      <= 1'b0;
+      armed_q      <= 1'b0;
+      count_q      <= 1'b0;
+      count_high_q <= 1'b0;
+    end else begin
+      full_far_q   <= fifo_full;
+      full_q       <= full_far_q;
+      start_far_q  <= frame_start;
+      start_q      <= start_far_q;
+      count_q      <= full_q && (start_q || armed_q) && !saturated_q;
+      count_high_q <= full_q && (start_q || armed_q) && !saturated_q;
+
+      if (start_q) begin
+        armed_q <= !full_q;
+      end else if (full_q) begin
+        armed_q <= 1'b0;
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Count
+  // ---------------------------------------------------------------------------
+
+  always_ff @(posedge clk or negedge status_rst_n) begin
+    if (!status_rst_n) begin
+      full_frames <= 8'd0;
+      next_q      <= 8'd0;
+      saturated_q <= 1'b0;
+    end else begin
+      next_q      <= full_frames + 8'd1;
+      saturated_q <= full_frames == 8'hFF;
+
+      if (count_q) begin
+        full_frames[3:0] <= next_q[3:0];
+      end
+
+      if (count_high_q) begin
+        full_frames[7:4] <= next_q[7:4];
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Checks
+  // ---------------------------------------------------------------------------
+
+  assert property (@(posedge clk) disable iff (!rst_n || !status_rst_n)
+    count_q |-> !$past(count_q, 1) && !$past(count_q, 2) && !$past(count_q, 3));
+
+endmodule
diff -ruN a/rtl/etdc_out_fifo.sv b/rtl/etdc_out_fifo.sv
--- a/rtl/etdc_out_fifo.sv
+++ b/rtl/etdc_out_fifo.sv
@@ -11,6 +11,7 @@
   input  logic        write,
   input  logic [63:0] write_data,
   output logic [9:0]  free,
+  output logic        full,
 
   // Read side
   output logic        head_valid,
@@ -69,6 +70,10 @@
 
   assign free = free_q;
 
+  // The stored count never passes 512, so its top bit alone marks a full
+  // FIFO, the same cycles as a free count of 0.
+  assign full = stored_q[9];
+
   // ---------------------------------------------------------------------------
   // SRAM requests
   // ---------------------------------------------------------------------------
@@ -232,4 +237,7 @@
   assert property (@(posedge clk) disable iff (!rst_n)
     pop |-> head_valid);
 
+  assert property (@(posedge clk) disable iff (!rst_n)
+    full == (free_q == 10'd0));
+
 endmodule
diff -ruN a/rtl/etdc_top.sv b/rtl/etdc_top.sv
--- a/rtl/etdc_top.sv
+++ b/rtl/etdc_top.sv
@@ -265,6 +265,7 @@
 
   logic [7:0] starts_ignored;
   logic [7:0] frames_forced;
+  logic       frame_start;
 
   etdc_frame_ctrl u_frame_ctrl (
     .clk            (core_tree),
@@ -272,6 +273,7 @@
     .status_rst_n   (core_rst_sync_n),
     .frm_start      (frm_start),
     .part_frm_start (part_frm_start),
+    .frame_start    (frame_start),
     .starts_ignored (starts_ignored),
     .frames_forced  (frames_forced)
   );
@@ -387,6 +389,7 @@
   logic        fifo_write;
   logic [63:0] fifo_write_data;
   logic [9:0]  fifo_free;
+  logic        fifo_full;
   logic        fifo_head_valid;
   logic [63:0] fifo_head_data;
   logic        fifo_pop;
@@ -419,6 +422,7 @@
     .write       (fifo_write),
     .write_data  (fifo_write_data),
     .free        (fifo_free),
+    .full        (fifo_full),
     .head_valid  (fifo_head_valid),
     .head_data   (fifo_head_data),
     .pop         (fifo_pop),
@@ -428,6 +432,18 @@
     .mbist_fail  (fifo_mbist_fail)
   );
 
+  // Frames in which the FIFO was full, for the top slice
+  logic [7:0] full_frames;
+
+  etdc_full_frames u_full_frames (
+    .clk          (core_tree),
+    .rst_n        (data_rst_n),
+    .status_rst_n (core_rst_sync_n),
+    .fifo_full    (fifo_full),
+    .frame_start  (frame_start),
+    .full_frames  (full_frames)
+  );
+
   etdc_readout u_readout (
     .clk        (core_tree),
     .rst_n      (data_rst_n),
@@ -494,7 +510,7 @@
     .ring_dout       (ring_chain[0]),
     .core_clk        (core_tree),
     .core_ring_rst_n (core_ring_rst_n),
-    .status          ({8'd0, mbist_ignored, frames_forced, starts_ignored}),
+    .status          ({full_frames, mbist_ignored, frames_forced, starts_ignored}),
     .config_core     ()
   );
 
diff -ruN a/tb/etdc_tb.sv b/tb/etdc_tb.sv
--- a/tb/etdc_tb.sv
+++ b/tb/etdc_tb.sv
@@ -22,6 +22,8 @@
   localparam int WRITE_EDGE   = 7;
   localparam int FIFO_WAIT    = 600;
 
+  localparam string CASE_DIR = "build/eco/src/tests/cases";
+
   localparam logic [31:0] IDCODE     = 32'h1E7D_C001;
   localparam logic [31:0] EMPTY_HALF = 32'h8000_0000;
   localparam logic [3:0]  IR_IDCODE  = 4'b0001;
@@ -38,6 +40,7 @@
   localparam int OP_HOLD_HIGH    = 8'h07;
   localparam int OP_RING_PASS    = 8'h10;
   localparam int OP_RING_UPDATE  = 8'h11;
+  localparam int OP_RING_RELEASE = 8'h12;
   localparam int OP_TAP_CHECK    = 8'h20;
   localparam int OP_TAP_RESET    = 8'h21;
   localparam int OP_MBIST_RUN    = 8'h22;
@@ -62,7 +65,9 @@
   localparam int NEED_OVERFLOW   = 8;
   localparam int NEED_LONG       = 16;
   localparam int NEED_SPLIT      = 32;
+  localparam int NEED_RUN_255    = 64;
   localparam int SPLIT_FRAMES    = 510;
+  localparam int RECORD_FRAMES   = 255;
 
   localparam int MEASURE_WORKLOAD = 0;
   localparam int MEASURE_SINGLE   = 1;
@@ -224,6 +229,7 @@
   int          carry_recv [4];
   int          carry_ovf  [4];
   int          merged_run [4];
+  int          ended_run  [4];
   bit          stall_since_intensity;
   longint      last_stall_cycle;
 
@@ -260,6 +266,7 @@
   int          resume_step;
   int          pause_quarter;
   longint      core_edges = 0;
+  longint      release_edge;
   longint      update_dr_edge;
   longint      pause_until;
   longint      fault_edge;
@@ -342,6 +349,7 @@
       carry_recv[k]  = 0;
       carry_ovf[k]   = 0;
       merged_run[k]  = 0;
+      ended_run[k]   = 0;
       drop_tally[k]  = 0;
     end
   endfunction
@@ -626,11 +634,18 @@
       drop_tally[k]  = sat(drop_tally[k] + rep_drop[k], 16'hFFFF);
       if (rep_merged[k])
         seen_mask |= NEED_MERGE;
+
+      // A record of 255 frames written at a frame end leaves that frame a record of its own
+      if (!rep_merged[k] && ended_run[k] == RECORD_FRAMES)
+        seen_mask |= NEED_RUN_255;
+      ended_run[k] = 0;
+
       // A merged run ends at the trailer that carries its counts
       merged_run[k] = rep_merged[k] ? merged_run[k] + 1 : 0;
       if (rep_merged[k] && (rep_drop[k] != 0 || rep_ovf[k] != 0)) begin
         if (merged_run[k] >= SPLIT_FRAMES)
           seen_mask |= NEED_SPLIT;
+        ended_run[k]  = merged_run[k];
         merged_run[k] = 0;
       end
       if (rep_drop[k] != 0)
@@ -752,11 +767,12 @@
   // Ring access
   // ---------------------------------------------------------------------------
 
-  task automatic ring_pass(input logic [31:0] arg);
+  task automatic ring_pass(input logic [31:0] arg, input bit at_release = 1'b0);
     logic [RING_BITS-1:0] write_image;
     logic [RING_BITS-1:0] expect_image;
     logic [RING_BITS-1:0] mask_image;
     logic [RING_BITS-1:0] readback;
+    longint snapshot_edge;
     int flags;
     int bits;
     int mismatches;
@@ -806,9 +822,22 @@
       if ((flags & PASS_FILL_MBIST) != 0)
         expect_image[384 + 16 +: 8] = mbist_ignored_tally[7:0];
       ring_capture = 1'b1;
+
+      // The request crosses in three core edges, and the third takes the snapshot.
+      @(posedge ring_clk);
+      snapshot_edge = core_edges + 3;
       @(negedge ring_clk);
       ring_capture = 1'b0;
       repeat (4) @(negedge ring_clk);
+
+      // Snapshot in the first cycles that act after a core reset
+      if (at_release) begin
+        $display("NOTE release capture: snapshot at core edge %0d, first edge after the core reset %0d",
+                 snapshot_edge, release_edge);
+        if (release_edge < 0 || snapshot_edge < release_edge || snapshot_edge > release_edge + 2)
+          error($sformatf("capture snapshot at core edge %0d misses the core reset release at edge %0d",
+                          snapshot_edge, release_edge));
+      end
     end
 
     for (int i = 0; i < bits; i++) begin
@@ -986,10 +1015,12 @@
                       status));
   endtask
 
+  // The MBIST-starts-ignored count of the top slice is on the TAP reset as well
   task automatic tap_reset_pulse();
-    trst_n            = 1'b0;
-    tap_state         = TLR;
-    mbist_reset_ended = 1'b0;
+    trst_n              = 1'b0;
+    tap_state           = TLR;
+    mbist_reset_ended   = 1'b0;
+    mbist_ignored_tally = 0;
     repeat (2) @(negedge tck);
     trst_n = 1'b1;
     @(negedge tck);
@@ -1199,13 +1230,19 @@
         first_drop_step = -1;
         fill_start_ns   = $realtime + period_ns / 2.0 + WRITE_EDGE * period_ns;
       end
-      OP_RING_PASS, OP_RING_UPDATE: begin
-        if (ring_busy)
+      OP_RING_PASS, OP_RING_RELEASE, OP_RING_UPDATE: begin
+        if (ring_busy) begin
           error("ring access while the previous one is still running");
-        else if (code == OP_RING_PASS)
+        end else if (code == OP_RING_PASS) begin
           fork ring_pass(arg); join_none
-        else
+        end else if (code == OP_RING_RELEASE) begin
+          if (!in_reset)
+            error("release capture issued outside a core reset");
+          release_edge = -1;
+          fork ring_pass(arg, 1'b1); join_none
+        end else begin
           fork ring_update_pulse(); join_none
+        end
         #0;
       end
       OP_TAP_CHECK, OP_TAP_RESET, OP_MBIST_RUN, OP_MBIST_ABORT, OP_MBIST_RESET, OP_MBIST_LATE, OP_MBIST_IGNORE: begin
@@ -1311,8 +1348,10 @@
     reset_now  = line[13];
     if (reset_now && !in_reset)
       segment_live = 1'b0;
-    if (!reset_now && in_reset)
+    if (!reset_now && in_reset) begin
       start_segment();
+      release_edge = core_edges + 3;
+    end
     in_reset   = reset_now;
     core_rst_n = !reset_now;
     frm_start  = line[11];
@@ -1356,7 +1395,7 @@
         error($sformatf("partition %0d ends with %0d events received of %0d kept in merged frames",
                         k, carry_recv[k], carry_kept[k]));
     if ((require_mask & ~seen_mask) != 0)
-      error($sformatf("run did not reach its purpose: needed %0h, seen %0h (1 drops, 2 merged records, 4 merged intensity, 8 overflow, 16 over 127 frames covered, 32 a merged run of 510 frames)",
+      error($sformatf("run did not reach its purpose: needed %0h, seen %0h (1 drops, 2 merged records, 4 merged intensity, 8 overflow, 16 over 127 frames covered, 32 a merged run of 510 frames, 64 a merged run of 255 frames before a frame of its own)",
                       require_mask, seen_mask));
     if (fill_armed) begin
       if (first_drop_step < 0 || first_drop_step >= MAX_STEPS) begin
@@ -1414,6 +1453,7 @@
     mbist_finished      = 1'b0;
     mbist_aborting      = 1'b0;
     mbist_reset_ended   = 1'b0;
+    release_edge        = -1;
     verbose             = $test$plusargs("verbose");
     if (!$value$plusargs("max_errors=%d", max_errors))
       max_errors = 10;
@@ -1441,12 +1481,12 @@
       $display("BENCH FAIL: no +test=NAME given");
       $finish;
     end
-    $readmemh("tests/cases/quarters.hex", quarter_table);
-    $readmemh("tests/cases/results.hex", result_table);
-    $readmemh("tests/cases/ring.hex", ring_table);
-    path = $sformatf("tests/cases/%s.steps.hex", test_name);
+    $readmemh({CASE_DIR, "/quarters.hex"}, quarter_table);
+    $readmemh({CASE_DIR, "/results.hex"}, result_table);
+    $readmemh({CASE_DIR, "/ring.hex"}, ring_table);
+    path = $sformatf("%s/%s.steps.hex", CASE_DIR, test_name);
     $readmemh(path, step_lines);
-    path = $sformatf("tests/cases/%s.ops.hex", test_name);
+    path = $sformatf("%s/%s.ops.hex", CASE_DIR, test_name);
     $readmemh(path, op_lines);
     line_index = -1;
     if (!next_line()) begin
diff -ruN a/model/etdc_model.py b/model/etdc_model.py
--- a/model/etdc_model.py
+++ b/model/etdc_model.py
@@ -381,6 +381,169 @@
 
 
 # ------------------------------------------------------------------------------
+# Full-frame count
+# ------------------------------------------------------------------------------
+
+FIFO_WORDS     = 512
+FILL_STEPS     = 560     # stall steps in which one saturated partition fills an empty FIFO
+FILL_EARLIEST  = 480
+FILL_LEAD      = 60      # steps from the frame start to the stall
+FULL_AT_START  = 6
+LEVEL_MARGIN   = 16
+QUEUE_WORDS    = 1040    # queue and receive buffer of one partition
+DRAIN_STEPS    = 600 + FIFO_WORDS + 6 + PARTITIONS * QUEUE_WORDS
+FRAME_DRAIN    = FRAMING_WORDS + 16
+
+
+def full_frame_bounds(ready, reset, breaks, starts, kept):
+    """Lowest and highest full-frame count that the block can show at each step.
+
+    The count can't be followed cycle by cycle without the FIFO, so each frame
+    is classed from the stalls. The level grows by at most one word for each
+    step with ready low. The block has drained once ready has stayed high
+    without a saturated partition for long enough to read every word that the
+    queues, the FIFO and the framing of the frames since can hold. A frame is
+    full when a stall fills the FIFO inside it as below, or when it starts
+    while a filled FIFO is still stalled. A frame is never full when the bound
+    of the level stays below 512 words. Any other frame may or may not count,
+    and widens the bounds.
+
+    A stall fills the FIFO when the block has drained at the frame start, the
+    stall begins FILL_LEAD steps after it and lasts FILL_STEPS steps, one
+    partition keeps six events in every window of it, and no frame starts
+    before its end. No record of an earlier frame then slows the merge, and no
+    intensity record or trailer holds back the merged words just short of full.
+
+    ready, reset and starts hold one flag a step, breaks the steps at which a
+    memory test run hands back, and kept the four kept-event counts of a step.
+    """
+    length = len(ready)
+    breaks = set(breaks)
+    heavy = [max(counts) >= KEEP_SLOTS for counts in kept]
+
+    # Bound of the FIFO level, and drained steps
+    level = [0] * length
+    drained = [True] * length
+    bound = 0
+    calm = True
+    framed = 0
+    run_first = None
+    run_generated = 0
+    for s in range(length):
+        if reset[s] or s in breaks:
+            bound = 0
+            calm = True
+            framed = 0
+            run_first = None
+        if reset[s]:
+            continue
+        framed += starts[s]
+        if not ready[s] or heavy[s]:
+            if not ready[s]:
+                bound = min(bound + 1, FIFO_WORDS)
+            calm = False
+            run_first = None
+        else:
+            if run_first is None:
+                run_first = s
+                run_generated = 0
+            run_generated += sum(kept[s])
+            if not calm and s - run_first >= DRAIN_STEPS + FRAME_DRAIN * framed + run_generated:
+                bound = 0
+                calm = True
+                framed = 0
+        level[s] = bound
+        drained[s] = calm
+
+    # Frames and stalls, by segment
+    frames = []
+    current = None
+    for s in range(length):
+        if reset[s] or s in breaks:
+            if current is not None:
+                frames.append((current, s - 1))
+                current = None
+        if reset[s]:
+            continue
+        if starts[s]:
+            if current is not None:
+                frames.append((current, s - 1))
+            current = s
+    if current is not None:
+        frames.append((current, length - 1))
+    frame_of = {}
+    for first, last in frames:
+        frame_of[first] = last
+
+    def segment_clear(first, last):
+        return not any(reset[s] or s in breaks for s in range(first + 1, last + 1))
+
+    fills = []
+    s = 0
+    while s < length:
+        if ready[s] or reset[s]:
+            s += 1
+            continue
+        first = s
+        while s < length and not ready[s] and not reset[s]:
+            s += 1
+        last = s - 1
+        full_from = first + FILL_STEPS
+        if last < full_from:
+            continue
+        opened = [f for f, _ in frames if f <= first and frame_of[f] >= first]
+        if not opened:
+            continue
+        start = opened[0]
+        if (first - start == FILL_LEAD and frame_of[start] >= full_from
+                and segment_clear(start, last) and drained[start] and all(ready[start:first])
+                and any(all(kept[t][k] >= KEEP_SLOTS for t in range(first - 10, full_from + 1))
+                        for k in range(PARTITIONS))):
+            fills.append((start, first, last))
+
+    # Count windows: (first step the increment may show, last step it may be missing, sure)
+    windows = []
+    for first, last in frames:
+        window = None
+        for start, stall, stall_end in fills:
+            if start == first:
+                window = (stall + FILL_EARLIEST, stall + FILL_STEPS, True)
+            elif stall + FILL_STEPS < first <= stall_end - 4:
+                window = (first, first + FULL_AT_START, True)
+        if window is None:
+            top = max(level[max(first - 2, 0):min(last + 7, length)])
+            if top + LEVEL_MARGIN < FIFO_WORDS:
+                continue
+            window = (first, last + FULL_AT_START, False)
+        windows.append(window)
+
+    # Bounds per step, cleared by each core reset
+    epoch = [0] * length
+    for s in range(1, length):
+        epoch[s] = epoch[s - 1] + int(bool(reset[s]) and not reset[s - 1])
+    rises = [0] * (length + 1)
+    sures = [0] * (length + 1)
+    for first, end, certain in windows:
+        rises[first] += 1
+        if certain and end + 1 < length and epoch[end + 1] == epoch[first]:
+            sures[end + 1] += 1
+    low = [0] * length
+    high = [0] * length
+    sure = 0
+    seen = 0
+    for s in range(length):
+        if reset[s]:
+            sure = 0
+            seen = 0
+            continue
+        sure += sures[s]
+        seen += rises[s]
+        low[s] = min(sure, STATUS_MAX)
+        high[s] = min(seen, STATUS_MAX)
+    return low, high
+
+
+# ------------------------------------------------------------------------------
 # Whole block
 # ------------------------------------------------------------------------------
 
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -37,6 +37,7 @@
 OP_HOLD_HIGH    = 0x07
 OP_RING_PASS    = 0x10
 OP_RING_UPDATE  = 0x11
+OP_RING_RELEASE = 0x12
 OP_TAP_CHECK    = 0x20
 OP_TAP_RESET    = 0x21
 OP_MBIST_RUN    = 0x22
@@ -69,6 +70,7 @@
 NEED_OVERFLOW   = 0x08
 NEED_LONG       = 0x10
 NEED_SPLIT      = 0x20
+NEED_RUN_255    = 0x40
 
 # Measurements
 MEASURE_WORKLOAD = 0
@@ -136,6 +138,12 @@
 
 FULL_MASK   = (1 << RING_BITS) - 1
 STATUS_MASK = chain_image(0xFFFF, [((1 << 48) - 1) << 48] * 4)
+PART_STATUS = chain_image(0, [((1 << 48) - 1) << 48] * 4)
+
+# Bench clock edges in ps, for a capture timed to a core reset release
+CORE_PS       = 7140
+RING_FALL_PS  = 3300
+RING_PS       = 50000
 
 # ------------------------------------------------------------------------------
 # Channel shapes
@@ -180,6 +188,7 @@
         self.quiet = []
         self.captures = []
         self.short_captures = set()
+        self.partial_captures = set()
         self.extend(8)
         for step in range(8):
             self.reset[step] = 1
@@ -297,12 +306,15 @@
     # Ring and test access
     # --------------------------------------------------------------------------
 
-    def ring_pass(self, step, write_config, capture=False, flags=0):
+    def ring_pass(self, step, write_config, capture=False, flags=0, partial=False, code=OP_RING_PASS):
+        """partial leaves out the partition status, which a stall makes unknown."""
         write = RING.add(chain_image(0, [partition_slice(write_config, k) for k in range(4)]))
         if capture:
             flags |= PASS_CAPTURE | PASS_FILL_DROPS | PASS_FILL_MBIST
             self.captures.append(step)
-        self.op(step, OP_RING_PASS, (flags << 24) | (write & 0xFF))
+            if partial:
+                self.partial_captures.add(step)
+        self.op(step, code, (flags << 24) | (write & 0xFF))
         if flags & PASS_SHORT:
             self.short_captures.add(step)
             return step + int((96 + 12) * RING_STEPS) + 20
@@ -314,10 +326,30 @@
         self.configure(step + 10, config)
         return step + 30
 
-    def ring_reset(self, step, write_config, capture=False, flags=0):
+    def ring_reset(self, step, write_config, capture=False, flags=0, partial=False):
         self.keep_dark(step - 6, step + 10)
         self.configure(step, m.Config())
-        return self.ring_pass(step, write_config, capture, PASS_RESET | flags)
+        return self.ring_pass(step, write_config, capture, PASS_RESET | flags, partial)
+
+    def release_capture(self, step, length):
+        """Core reset of about length steps whose release meets the core snapshot of a capture.
+
+        The capture is requested at step + 4. The reset is stretched until the third core edge
+        after its release, the first that may act, is the edge that takes the snapshot. The
+        partition status is left out, because the bench's drop tallies restart only at the release.
+        """
+        request = step + 4
+        fall = CORE_PS * (request + 1)
+        if (fall - RING_FALL_PS) % RING_PS == 0:
+            raise SystemExit(f"{self.name}: capture request at step {request} meets a ring edge")
+        ring_fall = RING_FALL_PS + RING_PS * max(0, (fall - RING_FALL_PS) // RING_PS + 1)
+        rise = ring_fall + RING_PS // 2
+        snapshot = (rise - CORE_PS // 2) // CORE_PS + 1 + 3
+        length = snapshot - 4 - step
+        if length < request - step + 2:
+            raise SystemExit(f"{self.name}: release capture at step {step} can't be aligned")
+        self.ring_pass(request, m.Config(), capture=True, partial=True, code=OP_RING_RELEASE)
+        return core_reset(self, step, length)
 
     def ring_reset_inside(self, step, write_config, flags):
         """Ring reset inside a capture or an update handshake, then a capture."""
@@ -399,6 +431,9 @@
         steps = [m.Step(captured[s], self.request[s], self.reset[s]) for s in range(self.length)]
         results, segments = m.BlockModel().run(steps, configs, self.breaks)
         self.segments = segments
+        self.full_low, self.full_high = m.full_frame_bounds(
+            self.ready, self.reset, self.breaks, [int(r.first_of_frame) for r in results],
+            [[len(r.results[k].kept) for k in range(4)] for r in results])
         self.resolve_captures(results, configs)
 
         # Step line: [10:0] repeat count, [11] frm_start, [12] rdo_ready, [13] core reset, [14] first
@@ -439,7 +474,7 @@
             resolved[step] = (RING.add(expected), RING.add(mask))
         ops = []
         for step, code, arg in self.ops:
-            if code == OP_RING_PASS and step in resolved:
+            if code in (OP_RING_PASS, OP_RING_RELEASE) and step in resolved:
                 expect, mask = resolved[step]
                 if expect > 255 or mask > 255:
                     raise SystemExit("ring table index past 255")
@@ -473,16 +508,36 @@
             window += 1
         return control.ignored, control.forced
 
+    def full_frames_at(self, first, last):
+        """Full-frame count of a capture whose snapshot falls between two steps."""
+        bounds = {(self.full_low[s], self.full_high[s]) for s in range(first, last + 1)}
+        if len(bounds) != 1 or len(set(next(iter(bounds)))) != 1:
+            raise SystemExit(f"{self.name}: full-frame count {sorted(bounds)} not known between steps "
+                             f"{first} and {last}")
+        return next(iter(bounds))[0]
+
     def capture_image(self, step, results, configs):
-        early = self.status_at(step - 24, results)
+        # A capture requested in a core reset, or just before a memory test run hands back,
+        # takes its snapshot after it.
+        first = step - 24
+        for s in range(step - 24, step + 61):
+            if self.reset[s]:
+                first = s + 1
+            elif s in self.breaks:
+                first = s
+        early = self.status_at(first, results)
         late = self.status_at(step + 60, results)
-        if early[1:] != late[1:]:
+        partial = step in self.partial_captures
+        if early[3:] != late[3:] or (not partial and early[1:] != late[1:]):
             raise SystemExit(f"{self.name}: status moves around the capture at step {step}")
         known, overflow, closed, ignored, forced = late
+        full = self.full_frames_at(first, step + 60)
         config = configs[step + 40]
         slices = [partition_slice(config, k, overflow[k], 0, closed[k]) for k in range(4)]
-        expected = chain_image(ignored | (forced << 8), slices)
+        expected = chain_image(ignored | (forced << 8) | (full << 24), slices)
         mask = FULL_MASK if known else FULL_MASK & ~STATUS_MASK
+        if partial:
+            mask &= ~PART_STATUS
         if step in self.short_captures:
             mask &= (1 << 48) - 1
         return expected, mask
@@ -747,11 +802,92 @@
             run.saturate(step, k)
     for i in range(count):
         run.put(first + i * frame + 100, 24 + i % 8, pulses((9, 3)))
-    run.op(first, OP_REQUIRE, NEED_DROPS | NEED_OVERFLOW)
-    run.op(last + 40, OP_END, 6000)
+    run.op(first, OP_REQUIRE, NEED_DROPS | NEED_OVERFLOW | NEED_RUN_255)
+    end = full_frame_stalls(run, last)
+    run.op(end + 40, OP_END, 6000)
     return run
 
 
+def fill_stall(run, start, k, length):
+    """Saturated partition k from the frame start and a stall from FILL_LEAD steps after it."""
+    for step in range(start + 4, start + m.FILL_LEAD + length):
+        run.saturate(step, k)
+    run.stall(start + m.FILL_LEAD, length)
+    return start + m.FILL_LEAD + length
+
+
+def marked_frames(run, first, frame, count):
+    """Frames with one event each. The event word repeats only after 800 frames, so a late event is never
+    taken for one of a frame 32 earlier."""
+    for i in range(count):
+        run.start(first + i * frame)
+        run.put(first + i * frame + 20 + (7 * i) % 200, 24 + i % 8, pulses((9, 3)))
+    return first + count * frame
+
+
+# The readout resumes this many windows before the frame start that ends
+# partition 1's pending record of 255 frames. A trace of the queue showed the
+# record written in the cycle of that frame end for this offset.
+RECORD_LEAD = 37
+
+# Windows with ready high after a stall, enough for the queues to drain
+DRAIN_WAIT  = m.DRAIN_STEPS + 222
+
+
+def full_frame_stalls(run, base):
+    """Full-frame count: filled and unfilled frames, saturation, a core reset and a ring reset."""
+    # A frame whose stall fills the FIFO, then one whose shorter stall can't.
+    # Each starts once the queues have drained, the first from the saturated
+    # frames above.
+    a_full = base + 3500
+    run.start(a_full)
+    stall_end = fill_stall(run, a_full, 1, 641)
+    a_short = stall_end + DRAIN_WAIT
+    run.start(a_short)
+    for step in range(a_short + 4, a_short + 400):
+        run.saturate(step, 2)
+    run.stall(a_short + 50, 300)
+    run.ring_pass(a_short + 500, m.Config(), capture=True, partial=True)
+
+    # A stall of 257 frames: the count saturates, and partition 1 holds one
+    # record of 255 frames pending until the readout resumes. Overflow in the
+    # last two frames puts counts into both records that follow.
+    long_first = a_short + 400 + DRAIN_WAIT
+    run.start(long_first)
+    for step in range(long_first + 4, long_first + 700):
+        run.saturate(step, 1)
+    run.put(long_first + 800, 25, pulses((9, 3)))
+    first = long_first + 1024
+    frame = 256
+    starts = [first + i * frame for i in range(300)]
+    marked_frames(run, first, frame, 300)
+    resume = starts[256] - RECORD_LEAD
+    run.stall(long_first + m.FILL_LEAD, resume - long_first - m.FILL_LEAD)
+    for i in (254, 255):
+        run.saturate(starts[i] + 150, 1)
+    run.ring_pass(starts[100] + 120, m.Config(), capture=True, partial=True)
+    run.ring_pass(starts[255] + 20, m.Config(), capture=True, partial=True)
+
+    # Saturated count after the recovery, then a core reset in mid-traffic
+    # whose release meets a capture
+    settled = starts[-1] + 6000
+    run.start(settled)
+    run.ring_pass(settled + 100, m.Config(), capture=True, partial=True)
+    reset_at = settled + 3300
+    for step in range(settled + 3200, reset_at - 3):
+        run.saturate(step, 0)
+    after = run.release_capture(reset_at, 12)
+
+    # A filled frame, then a ring reset alone and a later capture
+    stall_end = fill_stall(run, after, 3, 641)
+    done = run.ring_reset(after + PASS_STEPS, m.Config(), capture=True, partial=True)
+    run.start(stall_end + DRAIN_WAIT)
+    done = run.ring_pass(max(done, stall_end + DRAIN_WAIT + 300) + 10, m.Config(), capture=True)
+    closing = done + 20
+    run.start(closing)
+    return closing
+
+
 # The readout resumes 41 windows before the frame start that closes the
 # 510th frame of partition 0's merged run. That frame end then falls into
 # the cycle of the partition's first full-record write, which a trace of
@@ -1042,9 +1178,25 @@
     run.start(begin + frame)
     begin = reset_ended_run(begin + frame + 150, OP_MBIST_LATE, late=1)
     run.start(begin + frame)
-
     run.clear_captures()
-    run.op(begin + frame + 50, OP_END, 6000)
+
+    # A full FIFO when a run starts: the count keeps its frame, and the first
+    # frame after the run counts again
+    filled = begin + frame
+    fill_stall(run, filled, 2, 1500)
+    run.ring_pass(filled + m.FILL_STEPS + 100, m.Config(), capture=True, partial=True)
+    request = filled + 1500
+    run.op(request, OP_MBIST_RUN, pause_quarter)
+    resume = request + 600
+    run.op(resume, OP_RESUME)
+    run.breaks.append(resume)
+    run.start(resume)
+    run.ring_pass(resume + 20, m.Config(), capture=True, partial=True)
+    stall_end = fill_stall(run, resume, 2, 641)
+    done = run.ring_pass(resume + 20 + PASS_STEPS, m.Config(), capture=True, partial=True)
+    closing = max(done, stall_end + DRAIN_WAIT) + 20
+    run.start(closing)
+    run.op(closing + 40, OP_END, 6000)
     return run
 
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -330,3 +330,79 @@
     assert words[0] == m.event_word(first, second)
     assert words[1] == m.event_word(third)
     assert len(words) == 2 + m.FRAMING_WORDS
+
+
+# ------------------------------------------------------------------------------
+# Full-frame count
+# ------------------------------------------------------------------------------
+
+def stall_steps(length, reset_steps=4):
+    ready = [1] * length
+    reset = [1] * reset_steps + [0] * (length - reset_steps)
+    starts = [0] * length
+    kept = [[0] * 4 for _ in range(length)]
+    return ready, reset, starts, kept
+
+
+def fill(ready, starts, kept, first, stall, frame_length):
+    starts[first] = 1
+    for s in range(first + 4, first + m.FILL_LEAD + stall):
+        kept[s][1] = m.KEEP_SLOTS
+    for s in range(first + m.FILL_LEAD, first + m.FILL_LEAD + stall):
+        ready[s] = 0
+    starts[first + frame_length] = 1
+
+
+def test_full_frames_stay_zero_without_stalls():
+    ready, reset, starts, kept = stall_steps(3000)
+    starts[10] = starts[1000] = 1
+    for s in range(20, 900):
+        kept[s] = [6, 6, 6, 6]
+    low, high = m.full_frame_bounds(ready, reset, [], starts, kept)
+    assert set(low) == set(high) == {0}
+
+
+def test_full_frames_count_a_filled_frame_once():
+    ready, reset, starts, kept = stall_steps(8000)
+    fill(ready, starts, kept, 100, 700, 6800)
+    low, high = m.full_frame_bounds(ready, reset, [], starts, kept)
+    first = 100 + m.FILL_LEAD
+    assert (low[first + m.FILL_EARLIEST - 1], high[first + m.FILL_EARLIEST - 1]) == (0, 0)
+    assert (low[first + m.FILL_STEPS + 1], high[first + m.FILL_STEPS + 1]) == (1, 1)
+    assert (low[7999], high[7999]) == (1, 1)
+
+
+def test_full_frames_frame_before_the_drain_is_unknown():
+    ready, reset, starts, kept = stall_steps(4000)
+    fill(ready, starts, kept, 100, 700, 1500)
+    low, high = m.full_frame_bounds(ready, reset, [], starts, kept)
+    assert (low[3999], high[3999]) == (1, 2)
+
+
+def test_full_frames_short_stall_is_never_full():
+    ready, reset, starts, kept = stall_steps(2000)
+    fill(ready, starts, kept, 100, 300, 1000)
+    low, high = m.full_frame_bounds(ready, reset, [], starts, kept)
+    assert set(low) == set(high) == {0}
+
+
+def test_full_frames_stall_too_close_to_a_start_is_unknown():
+    ready, reset, starts, kept = stall_steps(2000)
+    fill(ready, starts, kept, 100, 700, 400)
+    low, high = m.full_frame_bounds(ready, reset, [], starts, kept)
+    assert low[1999] < high[1999]
+
+
+def test_full_frames_saturate_and_clear_at_a_core_reset_only():
+    length = 80000
+    ready, reset, starts, kept = stall_steps(length)
+    fill(ready, starts, kept, 100, 70000, 1100)
+    for s in range(1200, 70000, 256):
+        starts[s] = 1
+    low, high = m.full_frame_bounds(ready, reset, [70500], starts, kept)
+    assert (low[69000], high[69000]) == (255, 255)
+    assert (low[75000], high[75000]) == (255, 255)
+    for s in range(76000, 76010):
+        reset[s] = 1
+    low, high = m.full_frame_bounds(ready, reset, [70500], starts, kept)
+    assert (low[76010], high[76010]) == (0, 0)
--- a/design.json
+++ b/design.json
@@ -25,6 +25,7 @@
     "rtl/etdc_trailer.sv",
     "rtl/etdc_fifo_arb.sv",
     "rtl/etdc_out_fifo.sv",
+    "rtl/etdc_full_frames.sv",
     "rtl/etdc_readout.sv",
     "rtl/etdc_tap.sv",
     "rtl/etdc_mbist_ctrl.sv",
@@ -45,7 +46,7 @@
     "top": "etdc_tb",
     "files": ["tb/etdc_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["build/eco/src/tests/cases"],
     "seconds": 10,
     "plusargs": [
       "+test=workload",

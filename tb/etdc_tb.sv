// =============================================================================
// etdc_tb.sv    Self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module etdc_tb;

  // ---------------------------------------------------------------------------
  // Sizes and codes
  // ---------------------------------------------------------------------------

  localparam int MAX_LINES    = 16384;
  localparam int MAX_STEPS    = 262144;
  localparam int MAX_OPS      = 256;
  localparam int TABLE_SIZE   = 8192;
  localparam int RING_IMAGES  = 256;
  localparam int MAX_FRAMES   = 1024;
  localparam int RING_BITS    = 416;
  localparam int INDEX_BITS   = 13;
  localparam int QUIET_CYCLES = 16;
  localparam int WRITE_EDGE   = 7;
  localparam int FIFO_WAIT    = 600;

  localparam string CASE_DIR = "tests/cases";

  localparam logic [31:0] IDCODE     = 32'h1E7D_C001;
  localparam logic [31:0] EMPTY_HALF = 32'h8000_0000;
  localparam logic [3:0]  IR_IDCODE  = 4'b0001;
  localparam logic [3:0]  IR_MBIST   = 4'b1000;
  localparam logic [3:0]  IR_BYPASS  = 4'b1111;
  localparam logic [3:0]  IR_UNUSED  = 4'b0110;

  localparam int OP_END          = 8'h01;
  localparam int OP_REQUIRE      = 8'h02;
  localparam int OP_NO_DROPS     = 8'h03;
  localparam int OP_MEASURE_ON   = 8'h04;
  localparam int OP_MEASURE_OFF  = 8'h05;
  localparam int OP_FILL_START   = 8'h06;
  localparam int OP_HOLD_HIGH    = 8'h07;
  localparam int OP_GAPLESS      = 8'h08;
  localparam int OP_RING_PASS    = 8'h10;
  localparam int OP_RING_UPDATE  = 8'h11;
  localparam int OP_RING_RELEASE = 8'h12;
  localparam int OP_TAP_CHECK    = 8'h20;
  localparam int OP_TAP_RESET    = 8'h21;
  localparam int OP_MBIST_RUN    = 8'h22;
  localparam int OP_MBIST_ABORT  = 8'h23;
  localparam int OP_MBIST_IGNORE = 8'h24;
  localparam int OP_RESUME       = 8'h25;
  localparam int OP_MBIST_RESET  = 8'h26;
  localparam int OP_MBIST_LATE   = 8'h27;
  localparam int OP_MBIST_POLL   = 8'h28;
  localparam int OP_MBIST_TURNED = 8'h29;

  localparam int PASS_CAPTURE    = 8'h01;
  localparam int PASS_ECHO       = 8'h02;
  localparam int PASS_FILL_DROPS = 8'h04;
  localparam int PASS_FILL_MBIST = 8'h08;
  localparam int PASS_RESET      = 8'h10;
  localparam int PASS_SHORT      = 8'h20;
  localparam int PASS_IN_CAPTURE = 8'h40;
  localparam int PASS_IN_UPDATE  = 8'h80;

  localparam int NEED_DROPS      = 1;
  localparam int NEED_MERGE      = 2;
  localparam int NEED_COVERED    = 4;
  localparam int NEED_OVERFLOW   = 8;
  localparam int NEED_LONG       = 16;
  localparam int NEED_SPLIT      = 32;
  localparam int NEED_RUN_255    = 64;
  localparam int NEED_HELD       = 128;
  localparam int SPLIT_FRAMES    = 510;
  localparam int RECORD_FRAMES   = 255;

  localparam int MEASURE_WORKLOAD = 0;
  localparam int MEASURE_SINGLE   = 1;
  localparam int MEASURE_SPARSE   = 2;

  // How a memory test run is ended
  localparam int END_DONE       = 0;
  localparam int END_TAP_RESET  = 1;
  localparam int END_CORE_RESET = 2;
  localparam int END_LATE_RESET = 3;
  localparam int END_POLL_RESET = 4;
  localparam int END_TURNED     = 5;
  localparam int RESET_ENDED    = 22;
  localparam int FIRST_FAIL     = 4;

  // Core edges of a memory test run, counted from the edge at which it starts
  localparam int RUN_START_EDGE = 5;
  localparam int MARCH_EDGE     = 8;
  localparam int DONE_EDGE      = 2577;
  localparam int RELEASE_EDGE   = 2581;
  // A request that reaches the core here is turned away without a flag
  localparam int TURNED_EDGE    = 2582;
  // Polls that the host makes after a core reset has been released
  localparam int POLLS_AFTER    = 6;

  // Core edges of an aborted run, counted from the last one before trst_n falls
  localparam int ABORT_RELEASE_EDGE = 13;

  // TAP controller states
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PAU_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PAU_IR, EX2_IR, UPD_IR
  } tap_state_t;

  typedef struct packed {
    logic [23:0] step;
    logic [15:0] frame;
    logic [31:0] word;
  } expected_t;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  logic          core_clk     = 1'b0;
  logic          ring_clk     = 1'b0;
  logic          tck          = 1'b0;
  logic          core_rst_n   = 1'b1;
  logic          ring_rst_n   = 1'b1;
  logic          trst_n       = 1'b1;
  logic [1023:0] smp_data     = '0;
  logic          frm_start    = 1'b0;
  wire  [63:0]   rdo_data;
  wire           rdo_valid;
  logic          rdo_ready    = 1'b0;
  logic          ring_din     = 1'b0;
  logic          ring_shift   = 1'b0;
  logic          ring_update  = 1'b0;
  logic          ring_capture = 1'b0;
  wire           ring_dout;
  logic          tms          = 1'b1;
  logic          tdi          = 1'b0;
  wire           tdo;
  wire           tdo_en;
  logic          test_mode    = 1'b0;
  logic          scan_en      = 1'b0;
  logic [19:0]   scan_in      = '0;
  wire  [19:0]   scan_out;

  etdc_top dut (
    .core_clk     (core_clk),
    .ring_clk     (ring_clk),
    .tck          (tck),
    .core_rst_n   (core_rst_n),
    .ring_rst_n   (ring_rst_n),
    .trst_n       (trst_n),
    .smp_data     (smp_data),
    .frm_start    (frm_start),
    .rdo_data     (rdo_data),
    .rdo_valid    (rdo_valid),
    .rdo_ready    (rdo_ready),
    .ring_din     (ring_din),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .ring_dout    (ring_dout),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Case tables
  // ---------------------------------------------------------------------------

  logic [255:0]           quarter_table [TABLE_SIZE];
  logic [99:0]            result_table  [TABLE_SIZE];
  logic [RING_BITS-1:0]   ring_table    [RING_IMAGES];
  logic [127:0]           step_lines    [MAX_LINES];
  logic [63:0]            op_lines      [MAX_OPS];
  real                    step_time     [MAX_STEPS];
  logic [31:0]            step_held     [MAX_STEPS];

  string test_name;
  real   period_ns;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  // step stream
  int          step;
  int          line_index;
  int          line_left;
  logic [127:0] line;
  int          op_index;
  longint      cycle;
  longint      cycle_limit;
  bit          draining;
  longint      drain_limit;
  int          errors = 0;
  int          max_errors;
  bit          running = 1'b1;
  bit          ready_d1;
  bit          in_reset;

  // segment and frames
  bit          segment_live;
  int          frame_count;
  int          frame_first [MAX_FRAMES];
  bit          frame_closed [MAX_FRAMES];
  bit          trailer_done [MAX_FRAMES];
  int          kept_count [4][MAX_FRAMES];
  int          recv_count [4][MAX_FRAMES];
  int          ovf_model  [4][MAX_FRAMES];
  int          photons    [MAX_FRAMES][32];
  logic [31:0] frame_held [MAX_FRAMES];
  logic [31:0] held_mask;
  expected_t   expected_events [4][$];
  bit          single_open [4];
  int          single_frame [4];

  // intensity and trailer parsing
  int          next_intensity;
  int          next_trailer;
  bit          int_active;
  int          int_word;
  int          int_covered;
  int          int_expect [32];
  logic [31:0] int_held;
  bit          int_open;
  logic [31:0] int_seen [32];
  bit          trl_active;
  int          trl_word;
  int          trl_frame;
  int          held_words;
  bit          held_same;
  int          rep_ovf  [4];
  int          rep_drop [4];
  bit          rep_merged [4];
  int          carry_kept [4];
  int          carry_recv [4];
  int          carry_ovf  [4];
  int          merged_run [4];
  int          ended_run  [4];
  bit          stall_since_intensity;
  longint      last_stall_cycle;

  // words owed in a row after a stall
  int          owed_words;
  int          owed_left;
  int          owed_misses;

  // tallies and requirements
  int          drop_tally [4];
  int          mbist_ignored_tally;
  int          require_mask;
  int          seen_mask;
  bit          no_drops;

  // measurements
  bit          measure_on [3];
  longint      measure_cycles [3];
  longint      measure_events [3];
  longint      measure_framing [3];
  int          measure_trailers [3];
  bit          fill_armed;
  real         fill_start_ns;
  int          first_drop_step;

  // ring and TAP
  bit          ring_busy;
  bit          tap_busy;
  tap_state_t  tap_state;
  bit          mbist_requested;
  bit          mbist_busy_seen;
  bit          mbist_finished;
  bit          mbist_aborting;
  bit          mbist_reset_ended;
  bit          mbist_held;
  bit          verbose;
  bit          paused;
  longint      quiet_from;
  longint      busy_seen_cycle;
  int          resume_step;
  int          pause_quarter;
  longint      core_edges = 0;
  longint      release_edge;
  longint      update_dr_edge;
  longint      pause_until;
  longint      fault_edge;
  bit          resume_released;
  int          fault_kind;
  int          fault_macro;
  int          late_edges;
  real         tck_stretch = 0.0;
  real         core_edge_ns = 0.0;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  task automatic finish_fail();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH FAIL: %0d error(s) in %s", errors, test_name);
    $finish;
  endtask

  function automatic void error(string message);
    $display("ERROR [%s] cycle %0d step %0d t=%0.2f ns: %s", test_name, cycle, step, $realtime, message);
    errors = errors + 1;
  endfunction

  function automatic int sat(int value, int limit);
    return value > limit ? limit : value;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.14;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // Rising core edges, numbered from 1
  initial
    forever @(posedge core_clk) begin
      core_edges++;
      core_edge_ns = $realtime;
    end

  // A positive tck_stretch lengthens the next low phase of tck once, to place a TAP edge in a
  // chosen core cycle.
  initial begin
    #11.1;
    forever begin
      #20.0 tck = ~tck;
      if (!tck && tck_stretch > 0.0) begin
        #(tck_stretch);
        tck_stretch = 0.0;
      end
    end
  end

  // The resets start high and fall at 0.5 ns, ahead of every clock edge, so the asynchronous
  // resets act at once whatever state the flops power up in.
  initial begin
    #0.5;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;
    #19.5;
    ring_rst_n = 1'b1;
    trst_n     = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Segments
  // ---------------------------------------------------------------------------

  function automatic void start_segment();
    frame_count    = 0;
    next_intensity = 0;
    next_trailer   = 0;
    int_active     = 1'b0;
    int_open       = 1'b0;
    trl_active     = 1'b0;
    held_words     = -1;
    segment_live   = 1'b1;
    for (int k = 0; k < 4; k++) begin
      expected_events[k].delete();
      single_open[k] = 1'b0;
      carry_kept[k]  = 0;
      carry_recv[k]  = 0;
      carry_ovf[k]   = 0;
      merged_run[k]  = 0;
      ended_run[k]   = 0;
      drop_tally[k]  = 0;
    end
  endfunction

  function automatic void open_frame();
    int f;
    if (verbose)
      $display("TRACE cycle %0d step %0d opens frame %0d", cycle, step, frame_count);
    if (frame_count > 0)
      frame_closed[frame_count - 1] = 1'b1;
    if (frame_count >= MAX_FRAMES) begin
      error("too many frames in one segment");
      return;
    end
    f = frame_count;
    frame_first[f]  = step;
    frame_closed[f] = 1'b0;
    trailer_done[f] = 1'b0;
    frame_held[f]   = held_mask;
    for (int k = 0; k < 4; k++) begin
      kept_count[k][f] = 0;
      recv_count[k][f] = 0;
      ovf_model[k][f]  = 0;
    end
    for (int c = 0; c < 32; c++)
      photons[f][c] = 0;
    frame_count++;
  endfunction

  // Expected events of one window, from the model's result of each partition.
  function automatic void expect_window(logic [127:0] fields);
    int        f;
    int        coarse;
    logic [99:0] result;
    expected_t entry;
    f = frame_count - 1;
    coarse = (step - frame_first[f]) & 16'hFFFF;
    frame_held[f] &= held_mask;
    for (int k = 0; k < 4; k++) begin
      result = result_table[fields[68 + INDEX_BITS * k +: INDEX_BITS]];
      for (int slot = 0; slot < int'(result[3:0]); slot++) begin
        entry.step  = step[23:0];
        entry.frame = f[15:0];
        entry.word  = {1'b0, f[4:0], k[1:0], result[12 + 8 * slot +: 8], coarse[15:0]};
        expected_events[k].push_back(entry);
      end
      kept_count[k][f] += int'(result[3:0]);
      ovf_model[k][f] = sat(ovf_model[k][f] + int'(result[11:4]), 16'hFFFF);
      for (int i = 0; i < 8; i++)
        photons[f][8 * k + i] = sat(photons[f][8 * k + i] + int'(result[60 + 5 * i +: 5]), 21'h1F_FFFF);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Readout checks
  // ---------------------------------------------------------------------------

  function automatic void note_drop(expected_t entry);
    if (fill_armed && (first_drop_step < 0 || int'(entry.step) < first_drop_step))
      first_drop_step = int'(entry.step);
  endfunction

  // A word that matches nothing leaves the queue as it was, so later words are still checked.
  function automatic int match_event(int k, logic [31:0] word);
    expected_t entry;
    int        found;
    found = -1;
    for (int i = 0; i < expected_events[k].size() && found < 0; i++)
      if (expected_events[k][i].word == word)
        found = i;
    if (found < 0) begin
      error($sformatf("event %08h of partition %0d is not among the kept events that remain", word, k));
      return -1;
    end
    for (int i = 0; i < found; i++) begin
      entry = expected_events[k].pop_front();
      note_drop(entry);
    end
    entry = expected_events[k].pop_front();
    if (trailer_done[entry.frame])
      error($sformatf("event %08h of frame %0d after its trailer", word, entry.frame));
    recv_count[k][entry.frame]++;
    return int'(entry.frame);
  endfunction

  // Directed check: a channel held high on every phase has no leading edge, whatever its enable did.
  function automatic void check_held(int k, logic [31:0] half);
    int channel;
    int f;
    int at;
    channel = 8 * k + int'(half[23:21]);
    f = frame_count - 1;
    while (f >= 0 && f >= frame_count - 32 && f[4:0] != half[30:26])
      f--;
    if (f < 0 || f < frame_count - 32)
      return;
    at = frame_first[f] + int'(half[15:0]);
    if (at < MAX_STEPS && step_held[at][channel])
      error($sformatf("channel %0d is held high but reports an edge at phase %0d of step %0d (event %08h)",
                      channel, half[20:16], at, half));
  endfunction

  function automatic void check_event_word(logic [31:0] half0, logic [31:0] half1);
    int  k;
    int  f0;
    int  f1;
    bit  single;
    k = int'(half0[25:24]);
    single = half1[31];
    if (single && half1 != EMPTY_HALF)
      error($sformatf("event word with a control half %08h beside event %08h", half1, half0));
    if (!single && half1[25:24] != half0[25:24])
      error($sformatf("event word mixes partitions: %08h %08h", half0, half1));
    if (!single && half1[30:26] != half0[30:26])
      error($sformatf("event word mixes frames: %08h %08h", half0, half1));
    check_held(k, half0);
    if (!single)
      check_held(k, half1);
    f0 = match_event(k, half0);
    if (!single)
      f1 = match_event(k, half1);
    if (f0 >= 0 && single_open[k] && single_frame[k] == f0)
      error($sformatf("partition %0d sent a half-full word inside frame %0d", k, f0));
    single_open[k]  = single;
    single_frame[k] = f0;
    if (held_words >= 0) begin
      held_words++;
      held_same &= f0 == next_trailer;
    end
    for (int i = 0; i < 3; i++)
      if (measure_on[i])
        measure_events[i] += single ? 1 : 2;
  endfunction

  function automatic void check_count_half(logic [31:0] half, int channel);
    logic [31:0] expected;
    if (int_open) begin
      int_seen[channel] = half;
      return;
    end
    expected = {1'b1, 3'd2, channel[4:0], 2'b00, int_expect[channel][20:0]};
    if (half != expected)
      error($sformatf("intensity count of channel %0d is %08h, expected %08h (frames %0d..%0d)",
                      channel, half, expected, next_intensity, next_intensity + int_covered - 1));
    if (int_held[channel] && half[20:0] != 0)
      error($sformatf("channel %0d is held high in frames %0d..%0d but counts %0d photons",
                      channel, next_intensity, next_intensity + int_covered - 1, half[20:0]));
  endfunction

  // Expected counts of the next covered frames, and the channels held high in all of them
  function automatic void expect_counts(int covered);
    for (int c = 0; c < 32; c++)
      int_expect[c] = 0;
    int_held = '1;
    for (int f = next_intensity; f < next_intensity + covered; f++) begin
      if (f >= frame_count || !frame_closed[f]) begin
        error($sformatf("intensity record covers frame %0d, which is not closed", f));
        int_held = '0;
      end else begin
        for (int c = 0; c < 32; c++)
          int_expect[c] = sat(int_expect[c] + photons[f][c], 21'h1F_FFFF);
        int_held &= frame_held[f];
      end
    end
  endfunction

  // A header with the flag for more than 127 frames takes its count from the record's last half, so the
  // counts of such a record are held until then.
  function automatic void resolve_covered(int covered);
    int_open = 1'b0;
    if (covered <= 127) begin
      error($sformatf("intensity record from frame %0d flags more than 127 frames but its last half counts %0d",
                      next_intensity, covered));
      covered = 127;
    end
    int_covered = covered;
    seen_mask |= NEED_LONG;
    if (verbose)
      $display("TRACE cycle %0d intensity record of frames %0d..%0d", cycle, next_intensity,
               next_intensity + int_covered - 1);
    expect_counts(int_covered);
    for (int c = 0; c < 32; c++)
      check_count_half(int_seen[c], c);
  endfunction

  function automatic void intensity_header(logic [31:0] half0, logic [31:0] half1);
    int first;
    if (int_active)
      error("intensity header inside an intensity record");
    first = int'(half0[27:23]);
    int_covered = int'(half0[22:16]);
    int_open = half0[15];
    if (half0[14:0] != 0)
      error($sformatf("intensity header %08h has reserved bits set", half0));
    if (int_open && int_covered != 127)
      error($sformatf("intensity header %08h flags more than 127 frames but counts %0d", half0, int_covered));
    if (first != (next_intensity & 31))
      error($sformatf("intensity record starts at frame %0d, expected %0d", first, next_intensity & 31));
    if (int_covered < 1)
      error("intensity record covers no frame");
    if (int_covered > 1 && !stall_since_intensity)
      error($sformatf("intensity record covers %0d frames though the readout never stalled", int_covered));
    if (int_covered > 1)
      seen_mask |= NEED_COVERED;
    // A header can wait out a stall in the output FIFO, while the next record merges behind it
    stall_since_intensity = cycle - last_stall_cycle < FIFO_WAIT;
    if (verbose && !int_open)
      $display("TRACE cycle %0d intensity record of frames %0d..%0d", cycle, next_intensity,
               next_intensity + int_covered - 1);
    if (!int_open)
      expect_counts(int_covered);
    check_count_half(half1, 0);
    held_words = -1;
    int_active = 1'b1;
    int_word   = 1;
  endfunction

  function automatic void intensity_counts(logic [31:0] half0, logic [31:0] half1);
    if (!int_active) begin
      error($sformatf("intensity count %08h outside a record", half0));
      return;
    end
    check_count_half(half0, 2 * int_word - 1);
    if (int_word < 16) begin
      check_count_half(half1, 2 * int_word);
    end else if (half1[31:24] != 8'hE0) begin
      error($sformatf("intensity record ends with %08h, expected a frames-covered half", half1));
    end else if (int_open) begin
      resolve_covered(int'(half1[23:0]));
    end else if (int'(half1[23:0]) != int_covered) begin
      error($sformatf("intensity record ends with %0d frames covered, its header counts %0d",
                      half1[23:0], int_covered));
    end
    int_word++;
    if (int_word == 17) begin
      int_open   = 1'b0;
      int_active = 1'b0;
      next_intensity += int_covered;
      held_words = 0;
      held_same  = 1'b1;
    end
  endfunction

  function automatic void trailer_half(logic [31:0] half, int partition, int kind);
    if (half[31] != 1'b1 || int'(half[30:28]) != kind || int'(half[27:26]) != partition
        || half[24:16] != 0)
      error($sformatf("trailer half %08h is not a type %0d half of partition %0d", half, kind, partition));
    if (kind == 4) begin
      rep_ovf[partition]    = int'(half[15:0]);
      rep_merged[partition] = half[25];
    end else begin
      rep_drop[partition] = int'(half[15:0]);
      if (half[25] != rep_merged[partition])
        error($sformatf("merged bits of partition %0d disagree", partition));
    end
  endfunction

  function automatic void trailer_header(logic [31:0] half0, logic [31:0] half1);
    expected_t entry;
    if (trl_active)
      error("trailer header inside a trailer");
    if (int'(half0[27:23]) != (next_trailer & 31) || half0[22:0] != 0)
      error($sformatf("trailer header %08h, expected frame %0d", half0, next_trailer & 31));
    if (next_trailer >= frame_count || !frame_closed[next_trailer])
      error($sformatf("trailer of frame %0d, which is not closed", next_trailer));
    if (next_intensity <= next_trailer)
      error($sformatf("trailer of frame %0d before its intensity record", next_trailer));
    // The words of a frame that the merge still held when its last record passed come between its intensity
    // record and its trailer
    if (held_words >= 1 && held_words <= 2 && held_same)
      seen_mask |= NEED_HELD;
    held_words = -1;
    trl_frame  = next_trailer;
    trl_active = 1'b1;
    trl_word   = 1;
    trailer_half(half1, 0, 4);
    for (int k = 0; k < 4; k++)
      while (expected_events[k].size() > 0 && int'(expected_events[k][0].frame) <= trl_frame) begin
        entry = expected_events[k].pop_front();
        note_drop(entry);
      end
    for (int i = 0; i < 3; i++)
      if (measure_on[i])
        measure_trailers[i]++;
  endfunction

  function automatic void trailer_end();
    int f;
    f = trl_frame;
    for (int k = 0; k < 4; k++) begin
      carry_kept[k] += kept_count[k][f];
      carry_recv[k] += recv_count[k][f];
      carry_ovf[k]   = sat(carry_ovf[k] + ovf_model[k][f], 16'hFFFF);
      drop_tally[k]  = sat(drop_tally[k] + rep_drop[k], 16'hFFFF);
      if (rep_merged[k])
        seen_mask |= NEED_MERGE;

      // A record of 255 frames written at a frame end leaves that frame a record of its own
      if (!rep_merged[k] && ended_run[k] == RECORD_FRAMES)
        seen_mask |= NEED_RUN_255;
      ended_run[k] = 0;

      // A merged run ends at the trailer that carries its counts
      merged_run[k] = rep_merged[k] ? merged_run[k] + 1 : 0;
      if (rep_merged[k] && (rep_drop[k] != 0 || rep_ovf[k] != 0)) begin
        if (merged_run[k] >= SPLIT_FRAMES)
          seen_mask |= NEED_SPLIT;
        ended_run[k]  = merged_run[k];
        merged_run[k] = 0;
      end
      if (rep_drop[k] != 0)
        seen_mask |= NEED_DROPS;
      if (rep_ovf[k] != 0)
        seen_mask |= NEED_OVERFLOW;
      if (no_drops && rep_drop[k] != 0)
        error($sformatf("frame %0d partition %0d dropped %0d events where none may drop", f, k, rep_drop[k]));
      if (!rep_merged[k] || rep_drop[k] != 0 || rep_ovf[k] != 0) begin
        if (carry_recv[k] + rep_drop[k] != carry_kept[k])
          error($sformatf("frame %0d partition %0d: received %0d + dropped %0d, model kept %0d",
                          f, k, carry_recv[k], rep_drop[k], carry_kept[k]));
        if (rep_ovf[k] != carry_ovf[k])
          error($sformatf("frame %0d partition %0d: overflow %0d, model %0d", f, k, rep_ovf[k], carry_ovf[k]));
        carry_kept[k] = 0;
        carry_recv[k] = 0;
        carry_ovf[k]  = 0;
      end
    end
    if (verbose)
      $display("TRACE cycle %0d trailer of frame %0d: overflow %0d %0d %0d %0d, drops %0d %0d %0d %0d, merged %0b%0b%0b%0b",
               cycle, f, rep_ovf[0], rep_ovf[1], rep_ovf[2], rep_ovf[3], rep_drop[0], rep_drop[1], rep_drop[2],
               rep_drop[3], rep_merged[0], rep_merged[1], rep_merged[2], rep_merged[3]);
    trailer_done[f] = 1'b1;
    trl_active = 1'b0;
    next_trailer++;
  endfunction

  function automatic void trailer_counts(logic [31:0] half0, logic [31:0] half1);
    if (!trl_active) begin
      error($sformatf("trailer half %08h outside a trailer", half0));
      return;
    end
    trailer_half(half0, trl_word - 1, 5);
    if (trl_word < 4)
      trailer_half(half1, trl_word, 4);
    else if (half1 != EMPTY_HALF)
      error($sformatf("trailer ends with %08h, expected an empty half", half1));
    trl_word++;
    if (trl_word == 5)
      trailer_end();
  endfunction

  function automatic void check_word(logic [63:0] word);
    logic [31:0] half0;
    logic [31:0] half1;
    half0 = word[31:0];
    half1 = word[63:32];
    if (!segment_live) begin
      error($sformatf("readout word %016h while the data path must be quiet", word));
      return;
    end
    if (!half0[31]) begin
      check_event_word(half0, half1);
      return;
    end
    for (int i = 0; i < 3; i++)
      if (measure_on[i])
        measure_framing[i]++;
    case (int'(half0[30:28]))
      1:       intensity_header(half0, half1);
      2:       intensity_counts(half0, half1);
      3:       trailer_header(half0, half1);
      5:       trailer_counts(half0, half1);
      default: error($sformatf("readout word %016h starts with a bad control half", word));
    endcase
  endfunction

  // While the design owes words, every cycle after one with rdo_ready high must give one.
  function automatic void check_owed();
    if (owed_left == 0 || !ready_d1 || in_reset)
      return;
    if (rdo_valid) begin
      owed_left--;
      if (owed_left == 0 && owed_misses != 0)
        $display("NOTE %0d ready cycles gave no word before the %0d owed words were read", owed_misses,
                 owed_words);
    end else begin
      if (owed_misses == 0)
        error($sformatf("no word in a ready cycle, with %0d of the %0d words owed after the stall unread",
                        owed_left, owed_words));
      owed_misses++;
    end
  endfunction

  function automatic void sample_readout();
    if (in_reset && rdo_valid)
      error("rdo_valid high during a core reset");
    if (rdo_valid && !ready_d1)
      error("rdo_valid high though rdo_ready was low in the cycle before");
    check_owed();
    if (rdo_valid && !in_reset)
      check_word(rdo_data);
    if (paused && cycle >= quiet_from && rdo_valid)
      error("readout word during a memory test");
  endfunction

  // ---------------------------------------------------------------------------
  // Measurements
  // ---------------------------------------------------------------------------

  function automatic void measure_end(int id);
    longint useful;
    real    figure;
    longint floor_events;
    measure_on[id] = 1'b0;
    useful = measure_cycles[id] - measure_framing[id];
    figure = useful > 0 ? real'(measure_events[id]) / real'(useful) : 0.0;
    case (id)
      MEASURE_WORKLOAD: begin
        $display("FIGURE readout_events_per_cycle %0.4f", figure);
        $display("NOTE workload window: %0d cycles, %0d framing, %0d events, %0d trailers",
                 measure_cycles[id], measure_framing[id], measure_events[id], measure_trailers[id]);
        if (useful < 4096)
          error($sformatf("workload window has only %0d cycles without framing words", useful));
        // Each frame end costs up to four record words in the merge and four half-full words.
        floor_events = 2 * useful - 12 * (measure_trailers[id] + 1);
        if (measure_events[id] < floor_events)
          error($sformatf("workload delivered %0d events, at least %0d expected", measure_events[id], floor_events));
      end
      MEASURE_SINGLE: begin
        $display("FIGURE single_partition_events_per_cycle %0.4f", figure);
        if (measure_events[id] != 2 * useful)
          error($sformatf("one saturated partition delivered %0d events in %0d cycles", measure_events[id], useful));
      end
      MEASURE_SPARSE: begin
        $display("FIGURE sparse_events_per_cycle %0.4f", figure);
        if (figure < 1.95)
          error($sformatf("sparse traffic left at %0.4f events a cycle", figure));
      end
      default:
        error($sformatf("unknown measurement %0d", id));
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Ring access
  // ---------------------------------------------------------------------------

  task automatic ring_pass(input logic [31:0] arg, input bit at_release = 1'b0);
    logic [RING_BITS-1:0] write_image;
    logic [RING_BITS-1:0] expect_image;
    logic [RING_BITS-1:0] mask_image;
    logic [RING_BITS-1:0] readback;
    longint snapshot_edge;
    int flags;
    int bits;
    int mismatches;
    ring_busy    = 1'b1;
    flags        = int'(arg[31:24]);
    write_image  = ring_table[arg[7:0]];
    expect_image = ring_table[arg[15:8]];
    mask_image   = ring_table[arg[23:16]];
    bits         = (flags & PASS_SHORT) != 0 ? 96 : RING_BITS;
    readback     = '0;

    // Release is two flops behind ring_rst_n, so the third edge is the first that may act.
    if ((flags & PASS_RESET) != 0) begin

      // The reset comes after the core has taken its snapshot and before the ring loads it.
      if ((flags & PASS_IN_CAPTURE) != 0) begin
        @(negedge ring_clk);
        ring_capture = 1'b1;
        @(negedge ring_clk);
        ring_capture = 1'b0;
        @(negedge ring_clk);
      end

      // The core copies load at the third core edge after the update edge at the earliest, 14 ns
      // later, so a reset 5 ns after that edge always meets the handshake in flight.
      if ((flags & PASS_IN_UPDATE) != 0) begin
        @(negedge ring_clk);
        ring_update = 1'b1;
        @(posedge ring_clk);
        #5.0;
        ring_update = 1'b0;
      end
      ring_rst_n = 1'b0;
      repeat (3) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (2) @(negedge ring_clk);
    end else begin
      @(negedge ring_clk);
    end

    if ((flags & PASS_CAPTURE) != 0) begin
      if (mask_image[288 + 48 +: 48] != 0 && (next_trailer != closed_frames() || trl_active))
        error("ring capture while frame trailers are still due");
      for (int k = 0; k < 4; k++)
        if ((flags & PASS_FILL_DROPS) != 0)
          expect_image[288 - 96 * k + 64 +: 16] = drop_tally[k][15:0];
      if ((flags & PASS_FILL_MBIST) != 0)
        expect_image[384 + 16 +: 8] = mbist_ignored_tally[7:0];
      ring_capture = 1'b1;

      // The request crosses in three core edges, and the third takes the snapshot.
      @(posedge ring_clk);
      snapshot_edge = core_edges + 3;
      @(negedge ring_clk);
      ring_capture = 1'b0;
      repeat (4) @(negedge ring_clk);

      // Snapshot in the first cycles that act after a core reset
      if (at_release) begin
        $display("NOTE release capture: snapshot at core edge %0d, first edge after the core reset %0d",
                 snapshot_edge, release_edge);
        if (release_edge < 0 || snapshot_edge < release_edge || snapshot_edge > release_edge + 2)
          error($sformatf("capture snapshot at core edge %0d misses the core reset release at edge %0d",
                          snapshot_edge, release_edge));
      end
    end

    for (int i = 0; i < bits; i++) begin
      readback[i] = ring_dout;
      ring_din    = write_image[i];
      ring_shift  = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_din   = 1'b0;

    if ((flags & (PASS_CAPTURE | PASS_ECHO)) != 0) begin
      mismatches = 0;
      for (int i = 0; i < bits; i++)
        if (mask_image[i] && readback[i] != expect_image[i]) begin
          if (mismatches < 4)
            error($sformatf("ring read back bit %0d (%s bit %0d) is %0b, expected %0b", i,
                            i >= 384 ? "top" : $sformatf("partition %0d", 3 - i / 96),
                            i >= 384 ? i - 384 : i % 96, readback[i], expect_image[i]));
          mismatches++;
        end
    end
    ring_busy = 1'b0;
  endtask

  task automatic ring_update_pulse();
    ring_busy = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_busy = 1'b0;
  endtask

  function automatic int closed_frames();
    int count;
    count = 0;
    for (int f = 0; f < frame_count; f++)
      if (frame_closed[f])
        count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // TAP access
  // ---------------------------------------------------------------------------

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TLR:     return mode ? TLR    : RTI;
      RTI:     return mode ? SEL_DR : RTI;
      SEL_DR:  return mode ? SEL_IR : CAP_DR;
      CAP_DR:  return mode ? EX1_DR : SH_DR;
      SH_DR:   return mode ? EX1_DR : SH_DR;
      EX1_DR:  return mode ? UPD_DR : PAU_DR;
      PAU_DR:  return mode ? EX2_DR : PAU_DR;
      EX2_DR:  return mode ? UPD_DR : SH_DR;
      UPD_DR:  return mode ? SEL_DR : RTI;
      SEL_IR:  return mode ? TLR    : CAP_IR;
      CAP_IR:  return mode ? EX1_IR : SH_IR;
      SH_IR:   return mode ? EX1_IR : SH_IR;
      EX1_IR:  return mode ? UPD_IR : PAU_IR;
      PAU_IR:  return mode ? EX2_IR : PAU_IR;
      EX2_IR:  return mode ? UPD_IR : SH_IR;
      default: return mode ? SEL_DR : RTI;
    endcase
  endfunction

  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    bit shifting;
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled  = tdo;
    shifting = (tap_state == SH_DR || tap_state == SH_IR);
    if (tdo_en !== shifting)
      error($sformatf("tdo_en is %0b in TAP state %s", tdo_en, tap_state.name()));
    tap_state = tap_next(tap_state, mode);
    if (tap_state == UPD_DR)
      update_dr_edge = core_edges;
  endtask

  task automatic tap_idle();
    logic unused;
    if (tap_state == TLR)
      tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_scan_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    tap_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, value[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_scan_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic unused;
    captured = '0;
    tap_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, value[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Same scans with a stop in Pause-DR or Pause-IR after the first bits.
  task automatic tap_scan_paused(input bit instruction, input int length, input int first_bits,
                                 input logic [31:0] value, output logic [31:0] captured);
    logic unused;
    captured = '0;
    tap_idle();
    tap_step(1'b1, 1'b0, unused);
    if (instruction)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < first_bits; i++)
      tap_step(i == first_bits - 1, value[i], captured[i]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = first_bits; i < length; i++)
      tap_step(i == length - 1, value[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_wait(input int count);
    logic unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_check_ir(input logic [3:0] value);
    logic [3:0] captured;
    tap_scan_ir(value, captured);
    if (captured != 4'b0001)
      error($sformatf("IR captured %04b, expected 0001", captured));
  endtask

  task automatic tap_check_idcode();
    logic [31:0] captured;
    tap_scan_dr(32, 32'h0, captured);
    if (captured != IDCODE)
      error($sformatf("IDCODE read %08h, expected %08h", captured, IDCODE));
  endtask

  task automatic tap_check_bypass();
    logic [31:0] captured;
    logic [31:0] pattern;
    pattern = 32'h0000_01A5;
    tap_scan_dr(9, pattern, captured);
    if (captured[8:0] != {pattern[7:0], 1'b0})
      error($sformatf("BYPASS returned %03h for %03h", captured[8:0], pattern[8:0]));
  endtask

  task automatic tap_read_status(output logic [23:0] status);
    logic [31:0] captured;
    tap_scan_dr(24, 32'h0, captured);
    status = captured[23:0];
    if (status[23])
      error($sformatf("memory test register reads %06h with bit 23 set", status));
    if (status[RESET_ENDED] && !mbist_reset_ended)
      error($sformatf("memory test register reads %06h with reset ended set, though no core reset ended a run",
                      status));
  endtask

  // The MBIST-starts-ignored count of the top slice is on the TAP reset as well
  task automatic tap_reset_pulse();
    trst_n              = 1'b0;
    tap_state           = TLR;
    mbist_reset_ended   = 1'b0;
    mbist_ignored_tally = 0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    @(negedge tck);
  endtask

  task automatic tap_check(input logic [31:0] arg);
    logic        unused;
    logic [23:0] status;
    logic [31:0] captured;
    tap_busy = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    if (tap_state != TLR)
      error("TAP not in Test-Logic-Reset after five TMS-high clocks");
    tap_check_idcode();
    tap_check_ir(IR_BYPASS);
    tap_check_bypass();
    tap_check_ir(IR_UNUSED);
    tap_check_bypass();
    tap_check_ir(IR_MBIST);
    tap_read_status(status);
    if (arg[0] && status != 0)
      error($sformatf("memory test register reads %06h before any run", status));
    tap_scan_paused(1'b1, 4, 2, {28'h0, IR_IDCODE}, captured);
    if (captured[3:0] != 4'b0001)
      error($sformatf("IR captured %04b through Pause-IR, expected 0001", captured[3:0]));
    tap_scan_paused(1'b0, 32, 11, 32'h0, captured);
    if (captured != IDCODE)
      error($sformatf("IDCODE read %08h through Pause-DR, expected %08h", captured, IDCODE));
    tap_check_idcode();
    tap_busy = 1'b0;
  endtask

  // Reset ended must read 0 after a TAP reset.
  task automatic tap_reset_access();
    logic [23:0] status;
    tap_busy = 1'b1;
    tap_reset_pulse();
    tap_check_idcode();
    tap_check_ir(IR_MBIST);
    tap_read_status(status);
    tap_busy = 1'b0;
  endtask

  task automatic mbist_request();
    logic [31:0] captured;
    tap_check_ir(IR_MBIST);
    tap_scan_dr(24, 32'h1, captured);
  endtask

  task automatic mbist_run(input int ending);
    logic [23:0] status;
    logic [23:0] expected;
    longint      start_edge;
    bit          ended;
    int          idle_polls;
    tap_busy = 1'b1;
    if (in_reset)
      error("memory test started while the core is in reset");
    expected = 24'h2;
    if (fault_kind != 0)
      expected[FIRST_FAIL + fault_macro] = 1'b1;
    mbist_request();
    mbist_held = 1'b1;

    // A complete or aborted run hands back at the release edge, whose frame start must open frame 0.
    // A late reset falls in the cycle before done is set, or late_edges cycles after that one.
    start_edge = update_dr_edge + RUN_START_EDGE;
    fault_edge = start_edge + MARCH_EDGE;
    resume_released = ending == END_DONE || ending == END_TAP_RESET || ending == END_TURNED;
    if (ending == END_DONE || ending == END_TURNED)
      pause_until = start_edge + RELEASE_EDGE;
    else if (ending == END_LATE_RESET || ending == END_POLL_RESET)
      pause_until = start_edge + DONE_EDGE + late_edges;
    else
      pause_until = -1;
    mbist_requested = 1'b1;
    if (ending == END_POLL_RESET || ending == END_TURNED) begin
      mbist_poll_end(ending, start_edge, expected);
      mbist_finished = 1'b1;
      tap_busy = 1'b0;
      return;
    end
    ended = 1'b0;
    idle_polls = 0;
    for (int poll = 0; poll < 80 && !ended; poll++) begin
      tap_read_status(status);
      if (status[0]) begin
        if (status[RESET_ENDED] && mbist_reset_ended)
          error($sformatf("memory test status %06h, reset ended still set while the run is busy", status));
        mbist_busy_seen   = 1'b1;
        mbist_reset_ended = 1'b0;
        if (ending == END_TAP_RESET) begin
          tap_wait(40);
          mbist_aborting = 1'b1;
          pause_until    = core_edges + ABORT_RELEASE_EDGE;
          tap_reset_pulse();
          tap_check_ir(IR_MBIST);
          tap_read_status(status);
          if (status[0] || !status[3])
            error($sformatf("memory test status %06h after a TAP reset, expected aborted and idle", status));
          ended = 1'b1;
        end else if (ending == END_CORE_RESET) begin
          mbist_reset_run();
          ended = 1'b1;
        end else if (ending == END_LATE_RESET) begin
          mbist_reset_check();
          ended = 1'b1;
        end
      end else if (mbist_busy_seen) begin
        if (status != expected)
          error($sformatf("memory test ended with status %06h, expected %06h", status, expected));
        ended = 1'b1;
      end else begin
        idle_polls++;
        if (idle_polls > 2) begin
          error("memory test did not start");
          ended = 1'b1;
        end
      end
    end
    if (!ended)
      error("memory test did not finish");
    mbist_finished = 1'b1;
    tap_busy = 1'b0;
  endtask

  // The host polls back to back as the interface specification, section 6.4, step 5, says, while a
  // core reset falls after the run's result is set and before the host can have read it. With
  // END_POLL_RESET it falls in the cycle that ends at edge S + 2,577 + late_edges. With END_TURNED
  // a second request reaches the core at edge A = S + 2,582, before the controllers have dropped
  // their done flags, so it is turned away, and the reset falls in the cycle that ends at edge
  // A + late_edges. The poll must end within POLLS_AFTER polls after the reset is released, with
  // the run's done and fail bits or with reset ended alone.
  function automatic string aim_text(input int ending, input int edges);
    if (ending == END_TURNED)
      return $sformatf("A + %0d", edges);
    return $sformatf("S + %0d", DONE_EDGE + edges);
  endfunction

  task automatic mbist_poll_end(input int ending, input longint start_edge, input logic [23:0] expected);
    logic [23:0] status;
    logic [31:0] captured;
    longint      fall_edge;
    longint      aim_edge;
    longint      target;
    real         stretch;
    bit          busy_seen;
    bit          released;
    bit          ended;
    int          after;

    busy_seen = 1'b0;
    for (int poll = 0; poll < 3 && !busy_seen; poll++) begin
      tap_read_status(status);
      busy_seen = status[0];
    end
    if (!busy_seen) begin
      error("memory test did not start");
      return;
    end
    mbist_busy_seen   = 1'b1;
    mbist_reset_ended = 1'b0;

    // The core reset is seen at the falling edge of core_clk in whose cycle it falls
    fall_edge = -1;
    released  = 1'b0;
    ended     = 1'b0;
    after     = 0;
    fork
      begin
        wait (in_reset);
        fall_edge = core_edges + 1;
        wait (!in_reset);
        released = 1'b1;
      end
    join_none

    if (ending == END_TURNED) begin
      // The request's scan enters Update-DR at the rising edge of tck of its 28th step. The low
      // phase after the next falling edge is stretched so that this edge falls in the middle of
      // the core cycle after the edge four before A.
      aim_edge = start_edge + TURNED_EDGE + late_edges;
      target   = start_edge + TURNED_EDGE - RUN_START_EDGE + 1;
      @(posedge tck);
      stretch = core_edge_ns + real'(target - core_edges) * period_ns + period_ns / 2.0
                - ($realtime + 28.0 * 40.0);
      if (stretch < 0.0) begin
        error($sformatf("second memory test request can't reach the core at edge S + %0d", TURNED_EDGE));
        return;
      end
      tck_stretch = stretch;
      tap_scan_dr(24, 32'h1, captured);
      // One tck in Run-Test/Idle: the first capture after the request then reads the status as it
      // stood about 13 core edges after A, and done of the first run once the reset falls later
      tap_wait(1);
      if (update_dr_edge + RUN_START_EDGE - 1 != start_edge + TURNED_EDGE)
        error($sformatf("second memory test request reached the core at edge S + %0d, not S + %0d",
                        update_dr_edge + RUN_START_EDGE - 1 - start_edge, TURNED_EDGE));
    end else begin
      aim_edge = start_edge + DONE_EDGE + late_edges;
    end

    for (int poll = 0; poll < 100 && !ended && after <= POLLS_AFTER; poll++) begin
      if (released)
        after++;
      tap_read_status(status);
      ended = !status[0] && (status[1] || status[2] || status[3] || status[RESET_ENDED]);
    end
    if (fall_edge != aim_edge)
      error($sformatf("core reset fell in the cycle that ends at edge S + %0d, not S + %0d",
                      fall_edge - start_edge, aim_edge - start_edge));
    if (!ended) begin
      error($sformatf("the poll did not end: status %06h %0d polls after a core reset in the cycle that ends at %s",
                      status, POLLS_AFTER, aim_text(ending, late_edges)));
    end else if (status[1] ? status != expected : status != (24'h1 << RESET_ENDED)) begin
      error($sformatf("the poll ended with status %06h, expected %06h or %06h, core reset in the cycle that ends at %s",
                      status, expected, 24'h1 << RESET_ENDED, aim_text(ending, late_edges)));
    end else if (verbose) begin
      $display("NOTE poll ended with status %06h, core reset in the cycle that ends at %s", status,
               aim_text(ending, late_edges));
    end
    if (!released) begin
      wait (!in_reset);
      tap_wait(4);
    end
    mbist_reset_ended = 1'b1;
  endtask

  // The run is left busy for 160 tck, about 900 core cycles. Ending the pause then hands the core
  // back to the step stream, which resumes in a core reset.
  task automatic mbist_reset_run();
    logic [23:0] status;
    tap_wait(160);
    tap_read_status(status);
    if (!status[0] || status[1] || status[3])
      error($sformatf("memory test status %06h just before its core reset, expected busy", status));
    mbist_finished = 1'b1;
    mbist_reset_check();
  endtask

  task automatic mbist_reset_check();
    logic [23:0] status;
    wait (in_reset);
    wait (!in_reset);
    tap_wait(4);
    mbist_reset_ended = 1'b1;
    tap_read_status(status);
    if (status != (24'h1 << RESET_ENDED))
      error($sformatf("memory test status %06h after a core reset ended the run, expected %06h",
                      status, 24'h1 << RESET_ENDED));
  endtask

  // The core reset clears every bit but start ignored and reset ended. A request ignored in a core
  // reset clears reset ended, so start ignored alone must tell how it ended.
  task automatic mbist_ignored();
    logic [23:0] status;
    logic [23:0] expected;
    tap_busy = 1'b1;
    if (!in_reset)
      error("ignored memory test start issued outside a core reset");
    mbist_request();
    mbist_reset_ended = 1'b0;
    tap_wait(8);
    tap_read_status(status);
    expected = 24'h4;
    if (status != expected)
      error($sformatf("memory test status %06h after a start in core reset, expected %06h", status, expected));
    mbist_ignored_tally++;
    tap_busy = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Step stream
  // ---------------------------------------------------------------------------

  function automatic bit next_line();
    line_index++;
    if (line_index >= MAX_LINES)
      return 1'b0;
    line      = step_lines[line_index];
    line_left = int'(line[10:0]);
    return line_left != 0;
  endfunction

  function automatic void drive_quarters(logic [127:0] fields);
    for (int k = 0; k < 4; k++)
      smp_data[256 * k +: 256] = quarter_table[fields[16 + INDEX_BITS * k +: INDEX_BITS]];
  endfunction

  function automatic int find_resume(int from);
    for (int i = from; i < MAX_OPS; i++)
      if (op_lines[i][31:24] == OP_RESUME)
        return int'(op_lines[i][23:0]);
    error("memory test op has no resume step");
    return step;
  endfunction

  task automatic dispatch(input int code, input logic [31:0] arg);
    case (code)
      OP_END: begin
        draining    = 1'b1;
        drain_limit = cycle + longint'(arg);
      end
      OP_REQUIRE:     require_mask |= int'(arg);
      OP_NO_DROPS:    no_drops = 1'b1;
      OP_HOLD_HIGH:   held_mask = arg;
      OP_GAPLESS: begin
        owed_words  = int'(arg);
        owed_left   = int'(arg);
        owed_misses = 0;
        if (owed_words == 0)
          error("no words owed after the stall");
      end
      OP_MEASURE_ON: begin
        measure_on[arg]       = 1'b1;
        measure_cycles[arg]   = 0;
        measure_events[arg]   = 0;
        measure_framing[arg]  = 0;
        measure_trailers[arg] = 0;
      end
      OP_MEASURE_OFF: measure_end(int'(arg));
      OP_FILL_START: begin
        fill_armed      = 1'b1;
        first_drop_step = -1;
        fill_start_ns   = $realtime + period_ns / 2.0 + WRITE_EDGE * period_ns;
      end
      OP_RING_PASS, OP_RING_RELEASE, OP_RING_UPDATE: begin
        if (ring_busy) begin
          error("ring access while the previous one is still running");
        end else if (code == OP_RING_PASS) begin
          fork ring_pass(arg); join_none
        end else if (code == OP_RING_RELEASE) begin
          if (!in_reset)
            error("release capture issued outside a core reset");
          release_edge = -1;
          fork ring_pass(arg, 1'b1); join_none
        end else begin
          fork ring_update_pulse(); join_none
        end
        #0;
      end
      OP_TAP_CHECK, OP_TAP_RESET, OP_MBIST_RUN, OP_MBIST_ABORT, OP_MBIST_RESET, OP_MBIST_LATE, OP_MBIST_IGNORE,
      OP_MBIST_POLL, OP_MBIST_TURNED: begin
        if (tap_busy) begin
          error("TAP access while the previous one is still running");
        end else begin
          tap_busy = 1'b1;
          case (code)
            OP_TAP_CHECK:    fork tap_check(arg); join_none
            OP_TAP_RESET:    fork tap_reset_access(); join_none
            OP_MBIST_IGNORE: fork mbist_ignored(); join_none
            default: begin
              // A run's argument: [15:0] pause quarter, [19:16] fault kind, [23:20] late reset
              // cycles, [28:24] faulty macro. For OP_MBIST_POLL and OP_MBIST_TURNED, [23:16] is the
              // edge of the core reset, after done or after the turned-away request.
              resume_step     = find_resume(op_index);
              pause_quarter   = int'(arg[15:0]);
              fault_kind      = int'(arg[19:16]);
              late_edges      = int'(arg[23:20]);
              fault_macro     = int'(arg[28:24]);
              if (code == OP_MBIST_POLL || code == OP_MBIST_TURNED) begin
                fault_kind  = 0;
                late_edges  = int'(arg[23:16]);
                fault_macro = 0;
              end
              mbist_requested = 1'b0;
              mbist_busy_seen = 1'b0;
              mbist_finished  = 1'b0;
              mbist_aborting  = 1'b0;
              busy_seen_cycle = -1;
              case (code)
                OP_MBIST_RUN:   fork mbist_run(END_DONE); join_none
                OP_MBIST_ABORT: fork mbist_run(END_TAP_RESET); join_none
                OP_MBIST_LATE:  fork mbist_run(END_LATE_RESET); join_none
                OP_MBIST_POLL:  fork mbist_run(END_POLL_RESET); join_none
                OP_MBIST_TURNED: fork mbist_run(END_TURNED); join_none
                default:        fork mbist_run(END_CORE_RESET); join_none
              endcase
            end
          endcase
        end
        #0;
      end
      OP_RESUME:
        error("memory test request was not issued before its resume step");
      default:
        error($sformatf("unknown op %02h", code));
    endcase
  endtask

  task automatic run_ops();
    while (op_index < MAX_OPS && op_lines[op_index] != 0 && int'(op_lines[op_index][23:0]) == step) begin
      dispatch(int'(op_lines[op_index][31:24]), op_lines[op_index][63:32]);
      op_index++;
    end
  endtask

  function automatic void skip_to(int target);
    while (step < target) begin
      line_left--;
      step++;
      if (line_left == 0 && !next_line()) begin
        error("step stream ended inside a memory test pause");
        return;
      end
    end
    while (op_index < MAX_OPS && op_lines[op_index] != 0 && int'(op_lines[op_index][23:0]) < target) begin
      error($sformatf("op %02h at step %0d skipped by a memory test pause",
                      op_lines[op_index][31:24], op_lines[op_index][23:0]));
      op_index++;
    end
    if (op_index < MAX_OPS && op_lines[op_index][31:24] == OP_RESUME)
      op_index++;
  endfunction

  // One window of the memory test pause: dark at first, then saturated, with starts that must be ignored.
  function automatic void drive_pause();
    longint since;
    frm_start = 1'b0;
    rdo_ready = 1'b1;
    smp_data  = '0;
    if (cycle - quiet_from > 32)
      for (int k = 0; k < 4; k++)
        smp_data[256 * k +: 256] = quarter_table[pause_quarter];
    if (mbist_busy_seen && busy_seen_cycle < 0)
      busy_seen_cycle = cycle;
    since = cycle - busy_seen_cycle;
    if (busy_seen_cycle >= 0 && !mbist_aborting && (since == 20 || since == 60 || since == 100))
      frm_start = 1'b1;

    // The fault goes in while the data paths are held in reset, as the march begins.
    if (cycle == fault_edge) begin
      etdc_sram_fault::kind  = etdc_sram_fault::fault_t'(fault_kind);
      etdc_sram_fault::macro = fault_macro;
    end

    // One edge before the release a frame start must still be ignored.
    if (resume_released && cycle + 2 == pause_until)
      frm_start = 1'b1;
  endfunction

  task automatic drive_step();
    bit reset_now;
    if (step < MAX_STEPS)
      step_time[step] = $realtime + period_ns / 2.0;
    run_ops();
    if (step < MAX_STEPS)
      step_held[step] = held_mask;
    if (draining)
      return;
    reset_now  = line[13];
    if (reset_now && !in_reset) begin
      segment_live = 1'b0;
      // A core reset clears a memory test run or its result, and reset ended reads 1 in its place
      if (mbist_held)
        mbist_reset_ended = 1'b1;
      mbist_held = 1'b0;
    end
    if (!reset_now && in_reset) begin
      start_segment();
      release_edge = core_edges + 3;
    end
    in_reset   = reset_now;
    core_rst_n = !reset_now;
    frm_start  = line[11];
    rdo_ready  = line[12];
    drive_quarters(line);
    if (!rdo_ready) begin
      stall_since_intensity = 1'b1;
      last_stall_cycle      = cycle;
    end
    if (!reset_now) begin
      if (line[14])
        open_frame();
      if (line[15])
        expect_window(line);
    end
    line_left--;
    step++;
    if (line_left == 0 && !next_line()) begin
      error("step stream ended without an end op");
      draining = 1'b1;
    end
  endtask

  function automatic void drive_drain();
    frm_start = 1'b0;
    rdo_ready = 1'b1;
    smp_data  = '0;
  endfunction

  function automatic bit drain_done();
    if (ring_busy || tap_busy || int_active || trl_active)
      return 1'b0;
    return next_trailer == closed_frames();
  endfunction

  function automatic void final_checks();
    if (owed_left != 0)
      error($sformatf("run ended with %0d of %0d owed words unread", owed_left, owed_words));
    if (op_index < MAX_OPS && op_lines[op_index] != 0)
      error($sformatf("op %02h at step %0d was never reached", op_lines[op_index][31:24], op_lines[op_index][23:0]));
    for (int k = 0; k < 4; k++)
      if (carry_recv[k] != carry_kept[k] || carry_ovf[k] != 0)
        error($sformatf("partition %0d ends with %0d events received of %0d kept in merged frames",
                        k, carry_recv[k], carry_kept[k]));
    if ((require_mask & ~seen_mask) != 0)
      error($sformatf("run did not reach its purpose: needed %0h, seen %0h (1 drops, 2 merged records, 4 merged intensity, 8 overflow, 16 over 127 frames covered, 32 a merged run of 510 frames, 64 a merged run of 255 frames before a frame of its own, 128 a trailer after one or two words of its frame that follow its intensity record)",
                      require_mask, seen_mask));
    if (fill_armed) begin
      if (first_drop_step < 0 || first_drop_step >= MAX_STEPS) begin
        error("no drop marks the end of the queue fill");
      end else begin
        $display("FIGURE fill_start_ns %0.2f", fill_start_ns);
        $display("FIGURE fill_end_ns %0.2f", step_time[first_drop_step] + WRITE_EDGE * period_ns);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    string path;
    for (int i = 0; i < TABLE_SIZE; i++) begin
      quarter_table[i] = '0;
      result_table[i]  = '0;
    end
    for (int i = 0; i < RING_IMAGES; i++)
      ring_table[i] = '0;
    for (int i = 0; i < MAX_LINES; i++)
      step_lines[i] = '0;
    for (int i = 0; i < MAX_OPS; i++)
      op_lines[i] = '0;
    for (int i = 0; i < MAX_STEPS; i++) begin
      step_time[i] = 0.0;
      step_held[i] = '0;
    end

    cycle               = 0;
    step                = 0;
    op_index            = 0;
    draining            = 1'b0;
    drain_limit         = 0;
    ready_d1            = 1'b0;
    in_reset            = 1'b1;
    segment_live        = 1'b0;
    frame_count         = 0;
    mbist_ignored_tally = 0;
    require_mask        = 0;
    seen_mask           = 0;
    no_drops            = 1'b0;
    held_mask           = '0;
    fill_armed          = 1'b0;
    fill_start_ns       = 0.0;
    first_drop_step     = -1;
    ring_busy           = 1'b0;
    tap_busy            = 1'b0;
    tap_state           = TLR;
    mbist_requested     = 1'b0;
    mbist_busy_seen     = 1'b0;
    mbist_finished      = 1'b0;
    mbist_aborting      = 1'b0;
    mbist_reset_ended   = 1'b0;
    mbist_held          = 1'b0;
    release_edge        = -1;
    verbose             = $test$plusargs("verbose");
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 10;
    paused              = 1'b0;
    quiet_from          = 0;
    busy_seen_cycle     = -1;
    resume_step         = 0;
    pause_quarter       = 0;
    update_dr_edge      = -1;
    pause_until         = -1;
    fault_edge          = -1;
    resume_released     = 1'b0;
    fault_kind          = 0;
    fault_macro         = 0;
    late_edges          = 0;
    etdc_sram_fault::kind = etdc_sram_fault::NONE;
    stall_since_intensity = 1'b0;
    last_stall_cycle      = -FIFO_WAIT;
    owed_words            = 0;
    owed_left             = 0;
    owed_misses           = 0;
    for (int i = 0; i < 3; i++)
      measure_on[i] = 1'b0;
    start_segment();
    segment_live = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    $readmemh({CASE_DIR, "/quarters.hex"}, quarter_table);
    $readmemh({CASE_DIR, "/results.hex"}, result_table);
    $readmemh({CASE_DIR, "/ring.hex"}, ring_table);
    path = $sformatf("%s/%s.steps.hex", CASE_DIR, test_name);
    $readmemh(path, step_lines);
    path = $sformatf("%s/%s.ops.hex", CASE_DIR, test_name);
    $readmemh(path, op_lines);
    line_index = -1;
    if (!next_line()) begin
      $display("BENCH FAIL: no steps for test %s", test_name);
      $finish;
    end
    cycle_limit = 0;
    for (int i = 0; i < MAX_LINES; i++)
      cycle_limit += longint'(step_lines[i][10:0]);
    cycle_limit += 40000;
    // A memory test pause lasts about 2,000 cycles longer than the steps that it skips
    for (int i = 0; i < MAX_OPS; i++)
      if (op_lines[i][31:24] inside {OP_MBIST_RUN, OP_MBIST_ABORT, OP_MBIST_RESET, OP_MBIST_LATE, OP_MBIST_POLL,
                                     OP_MBIST_TURNED})
        cycle_limit += 2500;
    $display("NOTE test %s, core clock %0.3f ns", test_name, period_ns);

    while (running) begin
      @(negedge core_clk);
      cycle++;
      sample_readout();
      for (int i = 0; i < 3; i++)
        if (measure_on[i])
          measure_cycles[i]++;

      if (paused) begin
        if (pause_until >= 0 ? cycle + 1 == pause_until : mbist_finished) begin
          paused = 1'b0;
          etdc_sram_fault::kind = etdc_sram_fault::NONE;
          start_segment();
        end
      end else if (mbist_requested && !draining) begin
        paused = 1'b1;
        mbist_requested = 1'b0;
        quiet_from = cycle + QUIET_CYCLES;
        skip_to(resume_step);
      end
      if (paused && cycle == quiet_from)
        segment_live = 1'b0;

      if (paused)
        drive_pause();
      else if (!draining)
        drive_step();
      if (draining) begin
        drive_drain();
        if (drain_done()) begin
          final_checks();
          running = 1'b0;
        end else if (cycle > drain_limit) begin
          error($sformatf("frames not complete at the end: %0d of %0d trailers, intensity up to frame %0d",
                          next_trailer, closed_frames(), next_intensity));
          running = 1'b0;
        end
      end
      ready_d1 = rdo_ready;

      if (errors >= max_errors)
        running = 1'b0;
      if (cycle > cycle_limit) begin
        error("watchdog: the run did not finish");
        running = 1'b0;
      end
    end

    if (errors != 0) begin
      finish_fail();
    end else begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

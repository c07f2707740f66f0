// =============================================================================
// etdc_top.sv    Elberton-TDC top level
// =============================================================================

module etdc_top (
  input  logic          core_clk,
  input  logic          ring_clk,
  input  logic          tck,
  input  logic          core_rst_n,
  input  logic          ring_rst_n,
  input  logic          trst_n,

  // Sampler and frames
  input  logic [1023:0] smp_data,
  input  logic          frm_start,

  // Readout
  output logic [63:0]   rdo_data,
  output logic          rdo_valid,
  input  logic          rdo_ready,

  // Register ring
  input  logic          ring_din,
  input  logic          ring_shift,
  input  logic          ring_update,
  input  logic          ring_capture,
  output logic          ring_dout,

  // TAP
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  output logic          tdo_en,

  // Test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  localparam int PARTITIONS = 4;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  // Scan shift runs both trees from tck
  logic shift_mode;
  logic core_tree;
  logic ring_tree;

  assign shift_mode = test_mode & scan_en;

  etdc_clock_mux u_core_mux (
    .clk0    (core_clk),
    .clk1    (tck),
    .select  (shift_mode),
    .clk_out (core_tree)
  );

  etdc_clock_mux u_ring_mux (
    .clk0    (ring_clk),
    .clk1    (tck),
    .select  (shift_mode),
    .clk_out (ring_tree)
  );

  // Core domain
  logic core_rst_sync_n;
  logic data_rst_n;
  logic core_ring_rst_n;
  logic core_tap_rst_n;
  logic path_active;

  etdc_reset_sync u_core_reset (
    .clk        (core_tree),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // A BIST run holds the data path in reset; scan takes it from the pin
  assign data_rst_n = test_mode ? core_rst_n : (core_rst_sync_n & path_active);

  etdc_reset_sync u_core_ring_reset (
    .clk        (core_tree),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_ring_rst_n)
  );

  etdc_reset_sync u_core_tap_reset (
    .clk        (core_tree),
    .rst_n      (trst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_tap_rst_n)
  );

  // Ring and TAP domains
  logic ring_rst_sync_n;
  logic tck_rst_n;
  logic tap_rst_n;

  // Only the TAP, which is on no scan chain, is held in reset during shift.
  // The other tck flops are on chain 3 and must shift.
  assign tap_rst_n = tck_rst_n & ~shift_mode;

  etdc_reset_sync u_ring_reset (
    .clk        (ring_tree),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  etdc_reset_sync u_tck_reset (
    .clk        (tck),
    .rst_n      (trst_n),
    .test_mode  (test_mode),
    .rst_sync_n (tck_rst_n)
  );

  // ===========================================================================
  // Partitions
  // ===========================================================================

  logic [PARTITIONS-1:0]       part_frm_start;
  logic [PARTITIONS-1:0]       evt_valid;
  logic [PARTITIONS-1:0][47:0] evt_data;
  logic [PARTITIONS-1:0][1:0]  evt_keep;
  logic [PARTITIONS-1:0]       evt_frame_end;
  logic [PARTITIONS-1:0]       evt_credit;
  logic [PARTITIONS-1:0][39:0] pht_count;
  logic [PARTITIONS-1:0]       pht_start;
  logic [PARTITIONS-1:0]       pht_valid;
  logic [PARTITIONS:0]         ring_chain;
  logic [PARTITIONS-1:0]       part_mbist_start;
  logic [PARTITIONS-1:0]       part_mbist_done;
  logic [PARTITIONS-1:0][3:0]  part_mbist_fail;

  // Instances are named one by one so that the layout and the hand-off views
  // can find u_part0 to u_part3 by name.
  etdc_part u_part0 (
    .core_clk      (core_tree),
    .ring_clk      (ring_tree),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .smp_data      (smp_data[255:0]),
    .frm_start     (part_frm_start[0]),
    .evt_valid     (evt_valid[0]),
    .evt_data      (evt_data[0]),
    .evt_keep      (evt_keep[0]),
    .evt_frame_end (evt_frame_end[0]),
    .evt_credit    (evt_credit[0]),
    .pht_count     (pht_count[0]),
    .pht_start     (pht_start[0]),
    .pht_valid     (pht_valid[0]),
    .ring_din      (ring_chain[0]),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_capture  (ring_capture),
    .ring_dout     (ring_chain[1]),
    .mbist_start   (part_mbist_start[0]),
    .mbist_done    (part_mbist_done[0]),
    .mbist_fail    (part_mbist_fail[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  etdc_part u_part1 (
    .core_clk      (core_tree),
    .ring_clk      (ring_tree),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .smp_data      (smp_data[511:256]),
    .frm_start     (part_frm_start[1]),
    .evt_valid     (evt_valid[1]),
    .evt_data      (evt_data[1]),
    .evt_keep      (evt_keep[1]),
    .evt_frame_end (evt_frame_end[1]),
    .evt_credit    (evt_credit[1]),
    .pht_count     (pht_count[1]),
    .pht_start     (pht_start[1]),
    .pht_valid     (pht_valid[1]),
    .ring_din      (ring_chain[1]),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_capture  (ring_capture),
    .ring_dout     (ring_chain[2]),
    .mbist_start   (part_mbist_start[1]),
    .mbist_done    (part_mbist_done[1]),
    .mbist_fail    (part_mbist_fail[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  etdc_part u_part2 (
    .core_clk      (core_tree),
    .ring_clk      (ring_tree),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .smp_data      (smp_data[767:512]),
    .frm_start     (part_frm_start[2]),
    .evt_valid     (evt_valid[2]),
    .evt_data      (evt_data[2]),
    .evt_keep      (evt_keep[2]),
    .evt_frame_end (evt_frame_end[2]),
    .evt_credit    (evt_credit[2]),
    .pht_count     (pht_count[2]),
    .pht_start     (pht_start[2]),
    .pht_valid     (pht_valid[2]),
    .ring_din      (ring_chain[2]),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_capture  (ring_capture),
    .ring_dout     (ring_chain[3]),
    .mbist_start   (part_mbist_start[2]),
    .mbist_done    (part_mbist_done[2]),
    .mbist_fail    (part_mbist_fail[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  etdc_part u_part3 (
    .core_clk      (core_tree),
    .ring_clk      (ring_tree),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .smp_data      (smp_data[1023:768]),
    .frm_start     (part_frm_start[3]),
    .evt_valid     (evt_valid[3]),
    .evt_data      (evt_data[3]),
    .evt_keep      (evt_keep[3]),
    .evt_frame_end (evt_frame_end[3]),
    .evt_credit    (evt_credit[3]),
    .pht_count     (pht_count[3]),
    .pht_start     (pht_start[3]),
    .pht_valid     (pht_valid[3]),
    .ring_din      (ring_chain[3]),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_capture  (ring_capture),
    .ring_dout     (ring_chain[4]),
    .mbist_start   (part_mbist_start[3]),
    .mbist_done    (part_mbist_done[3]),
    .mbist_fail    (part_mbist_fail[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // Top chains 0 to 3 are stitched by the flow
  assign scan_out[3:0] = 4'd0;

  // ===========================================================================
  // Frames
  // ===========================================================================

  logic [7:0] starts_ignored;
  logic [7:0] frames_forced;
  logic       frame_start;

  etdc_frame_ctrl u_frame_ctrl (
    .clk            (core_tree),
    .rst_n          (data_rst_n),
    .status_rst_n   (core_rst_sync_n),
    .frm_start      (frm_start),
    .part_frm_start (part_frm_start),
    .frame_start    (frame_start),
    .starts_ignored (starts_ignored),
    .frames_forced  (frames_forced)
  );

  // ===========================================================================
  // Event path
  // ===========================================================================

  logic [PARTITIONS-1:0]       head_valid;
  logic [PARTITIONS-1:0][47:0] head_data;
  logic [PARTITIONS-1:0]       head_pair;
  logic [PARTITIONS-1:0]       head_frame_end;
  logic [PARTITIONS-1:0]       head_pop;

  for (genvar k = 0; k < PARTITIONS; k++) begin : g_rx
    etdc_event_rx u_rx (
      .clk            (core_tree),
      .rst_n          (data_rst_n),
      .evt_valid      (evt_valid[k]),
      .evt_data       (evt_data[k]),
      .evt_keep       (evt_keep[k]),
      .evt_frame_end  (evt_frame_end[k]),
      .evt_credit     (evt_credit[k]),
      .head_valid     (head_valid[k]),
      .head_data      (head_data[k]),
      .head_pair      (head_pair[k]),
      .head_frame_end (head_frame_end[k]),
      .pop            (head_pop[k])
    );
  end

  logic                        merge_valid;
  logic [63:0]                 merge_word;
  logic                        merge_take;
  logic [PARTITIONS-1:0]       record_valid;
  logic [PARTITIONS-1:0][15:0] record_overflow;
  logic [PARTITIONS-1:0][15:0] record_drops;
  logic [PARTITIONS-1:0][7:0]  record_closed;
  logic                        record_flushed;
  logic [PARTITIONS-1:0]       record_pop;

  etdc_merge u_merge (
    .clk             (core_tree),
    .rst_n           (data_rst_n),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_pair       (head_pair),
    .head_frame_end  (head_frame_end),
    .pop             (head_pop),
    .out_valid       (merge_valid),
    .out_word        (merge_word),
    .out_take        (merge_take),
    .record_valid    (record_valid),
    .record_overflow (record_overflow),
    .record_drops    (record_drops),
    .record_closed   (record_closed),
    .record_flushed  (record_flushed),
    .record_pop      (record_pop)
  );

  // ===========================================================================
  // Intensity records and trailers
  // ===========================================================================

  logic        intensity_pending;
  logic        intensity_writing;
  logic [63:0] intensity_word;
  logic        intensity_take;
  logic        intensity_done;
  logic [23:0] intensity_covered;

  etdc_photon u_photon (
    .clk            (core_tree),
    .rst_n          (data_rst_n),
    .scan_en        (scan_en),
    .pht_count      (pht_count),
    .pht_start      (pht_start),
    .pht_valid      (pht_valid),
    .record_pending (intensity_pending),
    .record_writing (intensity_writing),
    .record_word    (intensity_word),
    .record_take    (intensity_take),
    .record_done    (intensity_done),
    .record_covered (intensity_covered)
  );

  logic        trailer_pending;
  logic        trailer_writing;
  logic [63:0] trailer_word;
  logic        trailer_take;

  etdc_trailer u_trailer (
    .clk               (core_tree),
    .rst_n             (data_rst_n),
    .record_valid      (record_valid),
    .record_overflow   (record_overflow),
    .record_drops      (record_drops),
    .record_closed     (record_closed),
    .record_flushed    (record_flushed),
    .record_pop        (record_pop),
    .intensity_done    (intensity_done),
    .intensity_covered (intensity_covered),
    .trailer_pending   (trailer_pending),
    .trailer_writing   (trailer_writing),
    .trailer_word      (trailer_word),
    .trailer_take      (trailer_take)
  );

  // ===========================================================================
  // Output FIFO and readout
  // ===========================================================================

  logic        fifo_write;
  logic [63:0] fifo_write_data;
  logic [9:0]  fifo_free;
  logic        fifo_full;
  logic        fifo_head_valid;
  logic [63:0] fifo_head_data;
  logic        fifo_pop;
  logic        fifo_mbist_start;
  logic        fifo_mbist_busy;
  logic        fifo_mbist_done;
  logic [1:0]  fifo_mbist_fail;

  etdc_fifo_arb u_fifo_arb (
    .intensity_pending (intensity_pending),
    .intensity_writing (intensity_writing),
    .intensity_word    (intensity_word),
    .intensity_take    (intensity_take),
    .trailer_pending   (trailer_pending),
    .trailer_writing   (trailer_writing),
    .trailer_word      (trailer_word),
    .trailer_take      (trailer_take),
    .merge_valid       (merge_valid),
    .merge_word        (merge_word),
    .merge_take        (merge_take),
    .fifo_free         (fifo_free),
    .write             (fifo_write),
    .write_data        (fifo_write_data)
  );

  etdc_out_fifo u_out_fifo (
    .clk         (core_tree),
    .rst_n       (data_rst_n),
    .bist_rst_n  (core_rst_sync_n),
    .write       (fifo_write),
    .write_data  (fifo_write_data),
    .free        (fifo_free),
    .full        (fifo_full),
    .head_valid  (fifo_head_valid),
    .head_data   (fifo_head_data),
    .pop         (fifo_pop),
    .mbist_start (fifo_mbist_start),
    .mbist_busy  (fifo_mbist_busy),
    .mbist_done  (fifo_mbist_done),
    .mbist_fail  (fifo_mbist_fail)
  );

  // Frames in which the FIFO was full, for the top slice
  logic [7:0] full_frames;

  etdc_full_frames u_full_frames (
    .clk          (core_tree),
    .rst_n        (data_rst_n),
    .status_rst_n (core_rst_sync_n),
    .fifo_full    (fifo_full),
    .frame_start  (frame_start),
    .full_frames  (full_frames)
  );

  etdc_readout u_readout (
    .clk        (core_tree),
    .rst_n      (data_rst_n),
    .head_valid (fifo_head_valid),
    .head_data  (fifo_head_data),
    .pop        (fifo_pop),
    .rdo_ready  (rdo_ready),
    .rdo_valid  (rdo_valid),
    .rdo_data   (rdo_data)
  );

  // ===========================================================================
  // TAP and memory BIST
  // ===========================================================================

  logic [22:0] mbist_status;
  logic        mbist_request;
  logic [7:0]  mbist_ignored;

  etdc_tap u_tap (
    .tck           (tck),
    .rst_n         (tap_rst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .mbist_status  ({1'b0, mbist_status}),
    .mbist_request (mbist_request)
  );

  etdc_mbist_ctrl u_mbist_ctrl (
    .tck           (tck),
    .tck_rst_n     (tck_rst_n),
    .request       (mbist_request),
    .status        (mbist_status),
    .clk           (core_tree),
    .rst_n         (core_rst_sync_n),
    .tap_rst_n     (core_tap_rst_n),
    .path_active   (path_active),
    .ignored_count (mbist_ignored),
    .part_start    (part_mbist_start),
    .part_done     (part_mbist_done),
    .part_fail     (part_mbist_fail),
    .fifo_start    (fifo_mbist_start),
    .fifo_busy     (fifo_mbist_busy),
    .fifo_done     (fifo_mbist_done),
    .fifo_fail     (fifo_mbist_fail)
  );

  // ===========================================================================
  // Register ring
  // ===========================================================================

  etdc_ring_slice #(
    .WIDTH       (32),
    .CONFIG_BITS (0)
  ) u_ring (
    .ring_clk        (ring_tree),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_din        (ring_din),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_capture    (ring_capture),
    .ring_dout       (ring_chain[0]),
    .core_clk        (core_tree),
    .core_ring_rst_n (core_ring_rst_n),
    .status          ({full_frames, mbist_ignored, frames_forced, starts_ignored}),
    .config_core     ()
  );

  assign ring_dout = ring_chain[PARTITIONS];

endmodule

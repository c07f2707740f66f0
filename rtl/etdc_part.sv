// =============================================================================
// etdc_part.sv    Hardened partition for eight channels
// =============================================================================

module etdc_part
  import etdc_pkg::*;
#(
  parameter int EDGE_SLOTS = EDGE_SLOTS_DEFAULT
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  // Sampler
  input  logic [255:0] smp_data,
  input  logic         frm_start,

  // Event port
  output logic         evt_valid,
  output logic [47:0]  evt_data,
  output logic [1:0]   evt_keep,
  output logic         evt_frame_end,
  input  logic         evt_credit,

  // Photon counts
  output logic [39:0]  pht_count,
  output logic         pht_start,
  output logic         pht_valid,

  // Register ring
  input  logic         ring_din,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_capture,
  output logic         ring_dout,

  // Memory BIST
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [3:0]   mbist_fail,

  // Test
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  localparam int OVERFLOW_IN_BITS = $clog2(8 * EDGE_SLOTS - 5);

  // Chains are stitched in the layout
  assign scan_out = 4'b0000;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic core_ring_rst_n;
  logic path_rst_q;
  logic path_rst_n;
  logic mbist_start_q;
  logic mbist_busy;

  etdc_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  etdc_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  etdc_reset_sync u_ring_core_reset (
    .clk        (core_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_ring_rst_n)
  );

  // The data path stays in reset while a BIST run is requested or still
  // leaving the banks, and leaves it one edge after mbist_start falls. The
  // hold register idles high so that a core reset alone releases the data path
  // on the same edge as the top's, which accepts a frame start at that edge.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      path_rst_q <= 1'b1;
    end else begin
      path_rst_q <= ~(mbist_start_q | mbist_busy);
    end
  end

  // Scan takes the data-path reset from the pin, as the synchronizers do
  assign path_rst_n = test_mode ? core_rst_n : (core_rst_sync_n & path_rst_q);

  // ===========================================================================
  // Input registers
  // ===========================================================================

  // The frame start register sits in the front end beside the compaction
  // network that it steers.

  logic evt_credit_q;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      mbist_start_q <= 1'b0;
    end else begin
      mbist_start_q <= mbist_start;
    end
  end

  always_ff @(posedge core_clk or negedge path_rst_n) begin
    if (!path_rst_n) begin
      evt_credit_q <= 1'b0;
    end else begin
      evt_credit_q <= evt_credit;
    end
  end

  // ===========================================================================
  // Register ring
  // ===========================================================================

  // The ring pins drive the slice registers directly: every slice of the
  // chain must shift at the same ring edge, which an input register per
  // partition would skew.
  logic [PART_CONFIG_BITS-1:0]                config_core;
  logic [PART_RING_BITS-PART_CONFIG_BITS-1:0] ring_status;
  logic [15:0] total_overflow;
  logic [15:0] total_drops;
  logic [15:0] records_written;

  assign ring_status = {records_written, total_drops, total_overflow};

  etdc_ring_slice #(
    .WIDTH        (PART_RING_BITS),
    .CONFIG_BITS  (PART_CONFIG_BITS),
    .CONFIG_RESET (PART_CONFIG_RESET)
  ) u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_din        (ring_din),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_capture    (ring_capture),
    .ring_dout       (ring_dout),
    .core_clk        (core_clk),
    .core_ring_rst_n (core_ring_rst_n),
    .status          (ring_status),
    .config_core     (config_core)
  );

  // ===========================================================================
  // Front end
  // ===========================================================================

  logic [5:0]                  slot_valid;
  logic [143:0]                slot_event;
  logic [OVERFLOW_IN_BITS-1:0] window_overflow;
  logic                        window_in_frame;
  logic                        next_first;
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0]                  slot_count;
  logic                        window_first;
  // verilator lint_on UNUSEDSIGNAL

  etdc_front #(
    .EDGE_SLOTS (EDGE_SLOTS)
  ) u_front (
    .clk             (core_clk),
    .rst_n           (path_rst_n),
    .smp_data        (smp_data),
    .frm_start       (frm_start),
    .split           (config_core[SPLIT_LSB +: 40]),
    .enable          (config_core[ENABLE_LSB +: 8]),
    .slot_valid      (slot_valid),
    .slot_event      (slot_event),
    .slot_count      (slot_count),
    .window_overflow (window_overflow),
    .window_in_frame (window_in_frame),
    .window_first    (window_first),
    .next_first      (next_first),
    .pht_count       (pht_count),
    .pht_start       (pht_start),
    .pht_valid       (pht_valid)
  );

  // ===========================================================================
  // Event queue
  // ===========================================================================

  logic [3:0]       bank_men;
  logic [3:0]       bank_wen;
  logic [3:0]       bank_ren;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][47:0] bank_din;
  logic [3:0][1:0]  bank_bm;
  logic [3:0][47:0] bank_dout;
  logic             send_ready;
  logic             send_valid;
  logic [47:0]      send_data;
  logic [1:0]       send_keep;
  logic             send_frame_end;

  etdc_queue #(
    .OVERFLOW_IN_BITS (OVERFLOW_IN_BITS)
  ) u_queue (
    .clk             (core_clk),
    .rst_n           (path_rst_n),
    .slot_valid      (slot_valid),
    .slot_event      (slot_event),
    .window_overflow (window_overflow),
    .window_in_frame (window_in_frame),
    .next_first      (next_first),
    .bank_men        (bank_men),
    .bank_wen        (bank_wen),
    .bank_ren        (bank_ren),
    .bank_addr       (bank_addr),
    .bank_din        (bank_din),
    .bank_bm         (bank_bm),
    .bank_dout       (bank_dout),
    .send_ready      (send_ready),
    .send_valid      (send_valid),
    .send_data       (send_data),
    .send_keep       (send_keep),
    .send_frame_end  (send_frame_end),
    .total_overflow  (total_overflow),
    .total_drops     (total_drops),
    .records_written (records_written)
  );

  etdc_event_tx #(
    .CREDITS (RX_DEPTH)
  ) u_event_tx (
    .clk            (core_clk),
    .rst_n          (path_rst_n),
    .send_ready     (send_ready),
    .send_valid     (send_valid),
    .send_data      (send_data),
    .send_keep      (send_keep),
    .send_frame_end (send_frame_end),
    .credit         (evt_credit_q),
    .evt_valid      (evt_valid),
    .evt_data       (evt_data),
    .evt_keep       (evt_keep),
    .evt_frame_end  (evt_frame_end)
  );

  // ===========================================================================
  // Banks and BIST
  // ===========================================================================

  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [7:0]       bist_addr;

  // The controller repeats one data bit and one mask bit across the word,
  // so the banks take bit 0 and widen it behind their input registers.
  // verilator lint_off UNUSEDSIGNAL
  logic [47:0]      bist_din;
  logic [47:0]      bist_bm;
  // verilator lint_on UNUSEDSIGNAL
  logic             bist_done;
  logic [3:0]       bist_fail;

  etdc_queue_ram u_bank0 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .men       (bank_men[0]),
    .wen       (bank_wen[0]),
    .ren       (bank_ren[0]),
    .addr      (bank_addr[0]),
    .din       (bank_din[0]),
    .bm        (bank_bm[0]),
    .dout      (bank_dout[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[0]),
    .bist_bm   (bist_bm[0])
  );

  etdc_queue_ram u_bank1 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .men       (bank_men[1]),
    .wen       (bank_wen[1]),
    .ren       (bank_ren[1]),
    .addr      (bank_addr[1]),
    .din       (bank_din[1]),
    .bm        (bank_bm[1]),
    .dout      (bank_dout[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[0]),
    .bist_bm   (bist_bm[0])
  );

  etdc_queue_ram u_bank2 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .men       (bank_men[2]),
    .wen       (bank_wen[2]),
    .ren       (bank_ren[2]),
    .addr      (bank_addr[2]),
    .din       (bank_din[2]),
    .bm        (bank_bm[2]),
    .dout      (bank_dout[2]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[0]),
    .bist_bm   (bist_bm[0])
  );

  etdc_queue_ram u_bank3 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .men       (bank_men[3]),
    .wen       (bank_wen[3]),
    .ren       (bank_ren[3]),
    .addr      (bank_addr[3]),
    .din       (bank_din[3]),
    .bm        (bank_bm[3]),
    .dout      (bank_dout[3]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[0]),
    .bist_bm   (bist_bm[0])
  );

  etdc_mbist #(
    .MACROS    (QUEUE_BANKS),
    .ADDR_BITS (QUEUE_ADDR_BITS),
    .DATA_BITS (WORD_BITS)
  ) u_mbist (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .start     (mbist_start_q),
    .busy      (mbist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .bist_dout (bank_dout)
  );

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 4'b0000;
    end else begin
      mbist_done <= bist_done;
      mbist_fail <= bist_fail;
    end
  end

endmodule

{
  "top": "etdc_top",
  "files": [
    "rtl/etdc_pkg.sv",
    "rtl/etdc_reset_sync.sv",
    "rtl/etdc_bit_sync.sv",
    "rtl/etdc_pulse_sync.sv",
    "rtl/etdc_clock_gate.sv",
    "rtl/etdc_clock_mux.sv",
    "rtl/etdc_queue_ram.sv",
    "rtl/etdc_fifo_ram.sv",
    "rtl/etdc_mbist.sv",
    "rtl/etdc_ring_slice.sv",
    "rtl/etdc_deskew_filter.sv",
    "rtl/etdc_edge_detect.sv",
    "rtl/etdc_compact.sv",
    "rtl/etdc_front.sv",
    "rtl/etdc_queue.sv",
    "rtl/etdc_event_tx.sv",
    "rtl/etdc_part.sv",
    "rtl/etdc_frame_ctrl.sv",
    "rtl/etdc_event_rx.sv",
    "rtl/etdc_merge.sv",
    "rtl/etdc_photon.sv",
    "rtl/etdc_trailer.sv",
    "rtl/etdc_fifo_arb.sv",
    "rtl/etdc_out_fifo.sv",
    "rtl/etdc_full_frames.sv",
    "rtl/etdc_readout.sv",
    "rtl/etdc_tap.sv",
    "rtl/etdc_mbist_ctrl.sv",
    "rtl/etdc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "etdc_tb",
    "files": ["tb/etdc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=deskew",
      "+test=compaction",
      "+test=burst",
      "+test=frames",
      "+test=saturation",
      "+test=backpressure",
      "+test=resets",
      "+test=tap_mbist",
      "+test=forced",
      "+test=mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/etdc_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "etdc_part"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/etdc_top.sdc"]},
  "goal": {"figure": "bench_readout_events_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "burst_rx",
  "files": [
    "rtl/burst_rx_pkg.sv",
    "rtl/phase_table_pkg.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/stream_input.sv",
    "rtl/spectrogram_writer.sv",
    "rtl/burst_detector.sv",
    "rtl/bank_crossbar.sv",
    "rtl/candidate_queue.sv",
    "rtl/hypothesis_lane.sv",
    "rtl/lane_scheduler.sv",
    "rtl/burst_tracker.sv",
    "rtl/copy_combiner.sv",
    "rtl/stream_output.sv",
    "rtl/apb_bridge.sv",
    "rtl/control_registers.sv",
    "rtl/burst_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "burst_rx_tb",
    "files": ["tb/burst_rx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=c01_single_centre,c02_single_offset,c03_drift_bin0",
      "+test=cases +cases=c04_drift_bin511,c05_combine3,c06_levels",
      "+test=cases +hold=c14_start_offsets +cases=c07_full_scale,c08_malformed,c09_queue_full,c14_start_offsets,c15_duplicate_edge",
      "+test=cases +cases=c10_same_due,c11_noisy_copies,c12_late_peak",
      "+test=cases +stall=30 +seed=2 +cases=c05_combine3,c08_malformed,c10_same_due",
      "+test=cases +stall=60 +seed=3 +cases=c06_levels,c12_late_peak",
      "+test=cases +stall=45 +seed=6 +cases=c01_single_centre,c04_drift_bin511,c18_edge_race",
      "+test=cases +cases=c16_many_bursts,c17_search_order,c22_discard_current,c23_discard_resend,c24_taken_winner",
      "+test=cases +cases=c18_edge_race,c19_path_offset,c20_strong_neighbour,c21_completion_sweep",
      "+test=registers +seed=4",
      "+test=resets +seed=5"
    ]
  },

  "spec": "doc/specification.rst",
  "model": "model/burst_rx_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "l2corr",
  "files": [
    "rtl/l2corr_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/clock_gate.sv",
    "rtl/stop_ctrl.sv",
    "rtl/clock_reset_ctrl.sv",
    "rtl/gray_sync.sv",
    "rtl/toggle_sync.sv",
    "rtl/event_source.sv",
    "rtl/gap_fifo.sv",
    "rtl/sram_ring.sv",
    "rtl/sram_ctx.sv",
    "rtl/sram_prod.sv",
    "rtl/smp_capture.sv",
    "rtl/ring_slice.sv",
    "rtl/timebase.sv",
    "rtl/p_code_step.sv",
    "rtl/ca_code_step.sv",
    "rtl/lane_sum.sv",
    "rtl/engine.sv",
    "rtl/ring_band_reader.sv",
    "rtl/ring_reader.sv",
    "rtl/corr_core.sv",
    "rtl/scheduler.sv",
    "rtl/ctx_store.sv",
    "rtl/product_buffer.sv",
    "rtl/atan_cordic.sv",
    "rtl/rotate_product.sv",
    "rtl/replay.sv",
    "rtl/reg_bridge.sv",
    "rtl/l2corr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "smp_clk", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "ref_clk", "period_ns": 38.461, "target_ns": 38.461},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "por_n", "active": "low", "sync": false},
  "bench": {
    "top": "l2corr_tb",
    "files": ["tb/l2corr_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stop_restart",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_ring",
      "+test=ring_access",
      "+test=epoch_replay",
      "+test=review",
      "+test=gaps",
      "+test=delay_range",
      "+test=stop_restart_reset",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "csi_engine",
  "files": [
    "rtl/csi_pkg.sv",
    "rtl/csi_clock_gate.sv",
    "rtl/csi_coef_store.sv",
    "rtl/csi_energy.sv",
    "rtl/csi_engine.sv",
    "rtl/csi_ingest.sv",
    "rtl/csi_projection.sv",
    "rtl/csi_projection_lane.sv",
    "rtl/csi_pursuit.sv",
    "rtl/csi_pursuit_argmax.sv",
    "rtl/csi_pursuit_point.sv",
    "rtl/csi_quantizer.sv",
    "rtl/csi_record_queue.sv",
    "rtl/csi_regs.sv",
    "rtl/csi_report.sv",
    "rtl/csi_reset_sync.sv",
    "rtl/csi_settings_sync.sv",
    "rtl/csi_sram_256x128.sv",
    "rtl/csi_sram_256x64.sv",
    "rtl/csi_sram_64x256.sv",
    "rtl/csi_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.892857, "target_ns": 0.892857},
    {"port": "clk_ctrl", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ctrl_n", "active": "low", "sync": false}],
  "bench": {
    "top": "csi_engine_tb",
    "files": ["tb/csi_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=2 +phase_ps=2711",
      "+test=commit +phase_ps=611",
      "+test=churn +seed=3",
      "+test=score +seed=4 +phase_ps=3203",
      "+test=points +seed=5",
      "+test=malformed +phase_ps=1999",
      "+test=reset_core +phase_ps=2477",
      "+test=reset_ctrl +race=3 +phase_ps=877",
      "+test=reset_ctrl +race=1 +seed=7 +phase_ps=2203",
      "+test=reset_both +phase_ps=3511",
      "+test=registers +seed=6"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/csi_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/csi_engine_func.sdc"]},
  "goal": {"figure": "bench_report_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

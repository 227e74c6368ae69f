{
  "top": "chebec_nlm",
  "files": [
    "rtl/nlm_pkg.sv",
    "rtl/nlm_clock_gate.sv",
    "rtl/nlm_reset_sync.sv",
    "rtl/nlm_recip.sv",
    "rtl/nlm_weight_table.sv",
    "rtl/nlm_lane.sv",
    "rtl/nlm_accumulator.sv",
    "rtl/nlm_normalizer.sv",
    "rtl/nlm_mbist_check.sv",
    "rtl/nlm_line_sram.sv",
    "rtl/nlm_line_buffer.sv",
    "rtl/nlm_window.sv",
    "rtl/nlm_sequencer.sv",
    "rtl/nlm_stream_in.sv",
    "rtl/nlm_stream_out.sv",
    "rtl/nlm_mbist_strip.sv",
    "rtl/nlm_mbist_reset.sv",
    "rtl/nlm_mbist.sv",
    "rtl/chebec_nlm.sv"
  ],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 6.25, "target_ns": 6.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "chebec_nlm_tb",
    "files": ["model/nlm_model_pkg.sv", "tb/chebec_nlm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=spatial",
      "+test=idle",
      "+test=latency,pacing",
      "+test=sizes",
      "+test=framing,config",
      "+test=backpressure,backpressure +seed=1",
      "+test=reset",
      "+test=previous",
      "+test=selftest",
      "+test=selftest_stall",
      "+test=selftest_abort"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nlm_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

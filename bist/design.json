{
  "top": "chebec_nlm",
  "files": [
    "build/chebec_nlm_bist/src/rtl/nlm_pkg.sv",
    "build/chebec_nlm_bist/src/rtl/nlm_clock_gate.sv",
    "build/chebec_nlm_bist/src/rtl/nlm_reset_sync.sv",
    "build/chebec_nlm_bist/src/rtl/nlm_recip.sv",
    "build/chebec_nlm_bist/src/rtl/nlm_weight_table.sv",
    "build/chebec_nlm_bist/src/rtl/nlm_lane.sv",
    "build/chebec_nlm_bist/src/rtl/nlm_accumulator.sv",
    "build/chebec_nlm_bist/src/rtl/nlm_normalizer.sv",
    "build/chebec_nlm_bist/src/rtl/nlm_mbist_check.sv",
    "build/chebec_nlm_bist/src/rtl/nlm_line_sram.sv",
    "build/chebec_nlm_bist/src/rtl/nlm_line_buffer.sv",
    "build/chebec_nlm_bist/src/rtl/nlm_window.sv",
    "build/chebec_nlm_bist/src/rtl/nlm_sequencer.sv",
    "build/chebec_nlm_bist/src/rtl/nlm_stream_in.sv",
    "build/chebec_nlm_bist/src/rtl/nlm_stream_out.sv",
    "build/chebec_nlm_bist/src/rtl/nlm_mbist_strip.sv",
    "build/chebec_nlm_bist/src/rtl/nlm_mbist_reset.sv",
    "build/chebec_nlm_bist/src/rtl/nlm_mbist.sv",
    "build/chebec_nlm_bist/src/rtl/chebec_nlm.sv"
  ],
  "inc": ["build/chebec_nlm_bist/src/rtl"],
  "clocks": [{"port": "clk", "period_ns": 6.25, "target_ns": 6.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "chebec_nlm_tb",
    "files": ["build/chebec_nlm_bist/src/model/nlm_model_pkg.sv", "build/chebec_nlm_bist/src/tb/chebec_nlm_tb.sv"],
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
  "model": "build/chebec_nlm_bist/src/model/nlm_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/bist/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

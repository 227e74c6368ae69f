{
  "top": "chebec_nlm",
  "files": [
    "build/chebec_nlm_180/src/rtl/nlm_pkg.sv",
    "build/chebec_nlm_180/src/rtl/nlm_clock_gate.sv",
    "build/chebec_nlm_180/src/rtl/nlm_reset_sync.sv",
    "build/chebec_nlm_180/src/rtl/nlm_recip.sv",
    "build/chebec_nlm_180/src/rtl/nlm_weight_table.sv",
    "build/chebec_nlm_180/src/rtl/nlm_lane.sv",
    "build/chebec_nlm_180/src/rtl/nlm_accumulator.sv",
    "build/chebec_nlm_180/src/rtl/nlm_normalizer.sv",
    "build/chebec_nlm_180/src/rtl/nlm_line_sram.sv",
    "build/chebec_nlm_180/src/rtl/nlm_line_buffer.sv",
    "build/chebec_nlm_180/src/rtl/nlm_window.sv",
    "build/chebec_nlm_180/src/rtl/nlm_sequencer.sv",
    "build/chebec_nlm_180/src/rtl/nlm_stream_in.sv",
    "build/chebec_nlm_180/src/rtl/nlm_stream_out.sv",
    "build/chebec_nlm_180/src/rtl/chebec_nlm.sv"
  ],
  "inc": ["build/chebec_nlm_180/src/rtl"],
  "clocks": [{"port": "clk", "period_ns": 5.555, "target_ns": 5.555}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "chebec_nlm_tb",
    "files": ["build/chebec_nlm_180/src/model/nlm_model_pkg.sv", "build/chebec_nlm_180/src/tb/chebec_nlm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=spatial",
      "+test=idle",
      "+test=latency",
      "+test=pacing",
      "+test=sizes",
      "+test=config",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset",
      "+test=framing",
      "+test=previous"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/chebec_nlm_180/src/model/nlm_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/grade_180/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "tdec_engine",
  "files": [
    "rtl/engine/tdec_arithmetic_pkg.sv",
    "rtl/common/tdec_clock_gate.sv",
    "rtl/common/tdec_reset_sync.sv",
    "rtl/common/tdec_sram_1p_1024x32.sv",
    "rtl/common/tdec_sram_1p_1024x64.sv",
    "rtl/common/tdec_sram_2p_1024x32.sv",
    "rtl/common/tdec_sync2.sv",
    "rtl/engine/tdec_branch_metric.sv",
    "rtl/engine/tdec_engine.sv",
    "rtl/engine/tdec_engine_control.sv",
    "rtl/engine/tdec_extrinsic.sv",
    "rtl/engine/tdec_input_link.sv",
    "rtl/engine/tdec_normalize.sv",
    "rtl/engine/tdec_output_pass.sv",
    "rtl/engine/tdec_recursion.sv",
    "rtl/engine/tdec_start_metrics.sv",
    "rtl/engine/tdec_step_address.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tdec_engine_tb",
    "files": [
      "model/tdec_model_pkg.sv",
      "tb/tdec_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sizes +seed=2",
      "+test=backpressure +seed=3",
      "+test=reset +seed=4",
      "+test=fullscale +seed=5",
      "+test=training +seed=6",
      "+test=sizes +seed=7",
      "+test=backpressure +seed=8",
      "+test=reset +seed=9",
      "+test=training +seed=10",
      "+test=start_metrics +seed=11"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdec_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/engine/engine.mk",
    "sdc": [
      "flow/constraints/tdec_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

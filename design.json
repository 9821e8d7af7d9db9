{
  "top": "tdec",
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
    "rtl/engine/tdec_step_address.sv",
    "rtl/top/tdec.sv",
    "rtl/top/tdec_ahb_slave.sv",
    "rtl/top/tdec_collector.sv",
    "rtl/top/tdec_counters.sv",
    "rtl/top/tdec_depuncturer.sv",
    "rtl/top/tdec_dispatcher.sv",
    "rtl/top/tdec_fifo.sv",
    "rtl/top/tdec_staging.sv",
    "rtl/top/tdec_waveform_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdec_tb",
    "files": [
      "model/tdec_model_pkg.sv",
      "tb/tdec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=threshold +seed=1",
      "+test=resets +seed=1",
      "+test=reset_fetch +seed=1",
      "+test=reset_snapshot +seed=1",
      "+test=first_access +seed=1",
      "+test=table_rewrite +seed=1",
      "+test=order +seed=1",
      "+test=dispatch +seed=1",
      "+test=rates +seed=1",
      "+test=errors +seed=1",
      "+test=backpressure +seed=2"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdec_model_pkg.sv",
  "macros": [
    "tdec_engine",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "flow/constraints/tdec.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

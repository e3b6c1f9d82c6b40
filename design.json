{
  "top": "mdu",
  "files": [
    "rtl/mdu_sram_256x64.sv",
    "rtl/mdu_sram_64x64.sv",
    "rtl/mdu_mbist_collar.sv",
    "rtl/mdu_clock_gate.sv",
    "rtl/mdu_sync.sv",
    "rtl/mdu_reset_sync.sv",
    "rtl/mdu_ref_loader.sv",
    "rtl/mdu_ref_store.sv",
    "rtl/mdu_cur_buffer.sv",
    "rtl/mdu_search_ctrl.sv",
    "rtl/mdu_broadcast.sv",
    "rtl/mdu_sad_engine.sv",
    "rtl/mdu_sad_array.sv",
    "rtl/mdu_mv_cost.sv",
    "rtl/mdu_cost_select.sv",
    "rtl/mdu_predictor.sv",
    "rtl/mdu_decision.sv",
    "rtl/mdu_ahb_slave.sv",
    "rtl/mdu_config_cdc.sv",
    "rtl/mdu_mbist_cdc.sv",
    "rtl/mdu_mbist.sv",
    "rtl/mdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "fabric_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdu_tb",
    "files": [
      "model/mdu_model_pkg.sv",
      "tb/mdu_tb_pkg.sv",
      "tb/mdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=config_change",
      "+test=predictor",
      "+test=ties",
      "+test=field_motion",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stream_error",
      "+test=ahb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mdu_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mdu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "mardan_mud",
  "files": [
    "rtl/mud_sync2.sv",
    "rtl/mud_reset_sync.sv",
    "rtl/mud_clock_gate.sv",
    "rtl/mud_skid.sv",
    "rtl/mud_sram_sample.sv",
    "rtl/mud_sram_estimate.sv",
    "rtl/mud_sram_llr.sv",
    "rtl/mud_input_unit.sv",
    "rtl/mud_estimator.sv",
    "rtl/mud_hypothesis_gen.sv",
    "rtl/mud_lane.sv",
    "rtl/mud_maxlog.sv",
    "eco/rtl/mud_array.sv",
    "rtl/mud_llr_link.sv",
    "rtl/mud_burst_check.sv",
    "eco/rtl/mud_control_status.sv",
    "rtl/mud_sequencer.sv",
    "eco/rtl/mardan_mud.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_fe",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mardan_mud_tb",
    "files": [
      "tb/mardan_mud_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=geometry,reject",
      "+test=backpressure",
      "+test=registers",
      "+test=apriori",
      "+test=reset_fe",
      "+test=reset_core,reset_core_pair",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=8",
      "+test=reset_both +seed=39",
      "+test=random +seed=2",
      "+test=damping,damping_reset,damping_write,damping_core_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mud_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func/clocks.sdc"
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

{
  "top": "shp_top",
  "files": [
    "rtl/shp_sram_sp1024x64.sv",
    "rtl/shp_sram_sp1024x32.sv",
    "rtl/shp_sram_tp1024x32.sv",
    "rtl/shp_sram_tp256x32.sv",
    "rtl/shp_icg.sv",
    "rtl/shp_sync.sv",
    "rtl/shp_rst_sync.sv",
    "rtl/shp_prng.sv",
    "rtl/shp_bucket.sv",
    "rtl/shp_drr.sv",
    "rtl/shp_aqm.sv",
    "rtl/shp_pi.sv",
    "rtl/shp_fsp.sv",
    "rtl/shp_wheel_ffs.sv",
    "rtl/shp_wheel.sv",
    "rtl/shp_gnt.sv",
    "rtl/shp_hl.sv",
    "rtl/shp_enq.sv",
    "rtl/shp_regs.sv",
    "rtl/shp_cfg_cdc.sv",
    "rtl/shp_ring.sv",
    "rtl/shp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.43,
      "target_ns": 9.43
    },
    {
      "port": "rclk",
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
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shp_tb",
    "files": [
      "tb/shp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=backpressure",
      "+test=ring",
      "+test=heavy",
      "+test=overload",
      "+test=races",
      "+test=drr",
      "+test=idle_wrap",
      "+test=review"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/shp_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/shp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "bb_top",
  "files": [
    "rtl/lib_clock_gate.sv",
    "rtl/lib_sync2.sv",
    "rtl/lib_reset_sync.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/ch_blanker.sv",
    "rtl/ch_carrier_nco.sv",
    "rtl/ch_code_nco.sv",
    "rtl/ch_code_gen.sv",
    "rtl/ch_correlator.sv",
    "rtl/ch_dump.sv",
    "rtl/ch_loop.sv",
    "rtl/ch_ctrl.sv",
    "rtl/adc_capture.sv",
    "rtl/slot_sched.sv",
    "rtl/axi_regs.sv",
    "rtl/rec_merge.sv",
    "rtl/kf_fma.sv",
    "rtl/kf_seq.sv",
    "rtl/bb_channel.sv",
    "rtl/bb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.519,
      "target_ns": 7.519
    },
    {
      "port": "axi_clk",
      "period_ns": 15.038,
      "target_ns": 15.038
    },
    {
      "port": "adc_clk",
      "period_ns": 24.437,
      "target_ns": 24.437
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low"
    },
    {
      "port": "adc_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "bb_top_tb",
    "files": [
      "build/src/model/fp32_model_pkg.sv",
      "build/src/model/kf_model_pkg.sv",
      "build/src/tb/top_check_pkg.sv",
      "build/src/tb/bb_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=adc_reset",
      "+test=clamp",
      "+test=adjust",
      "+test=phase",
      "+test=stall",
      "+test=status_race",
      "+test=lostmeas",
      "+test=counters",
      "+test=order_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/src/model/kf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "bb_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bb_top/config.mk",
    "sdc": [
      "constraints/bb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "bb_top",
  "files": [
    "build/rev1/src/rtl/lib_clock_gate.sv",
    "build/rev1/src/rtl/lib_sync2.sv",
    "build/rev1/src/rtl/lib_reset_sync.sv",
    "build/rev1/src/rtl/sram_256x48.sv",
    "build/rev1/src/rtl/sram_64x64.sv",
    "build/rev1/src/rtl/sram_256x64.sv",
    "build/rev1/src/rtl/ch_blanker.sv",
    "build/rev1/src/rtl/ch_carrier_nco.sv",
    "build/rev1/src/rtl/ch_code_nco.sv",
    "build/rev1/src/rtl/ch_code_gen.sv",
    "build/rev1/src/rtl/ch_correlator.sv",
    "build/rev1/src/rtl/ch_dump.sv",
    "build/rev1/src/rtl/ch_loop.sv",
    "build/rev1/src/rtl/ch_ctrl.sv",
    "build/rev1/src/rtl/adc_capture.sv",
    "build/rev1/src/rtl/slot_sched.sv",
    "build/rev1/src/rtl/axi_regs.sv",
    "build/rev1/src/rtl/rec_merge.sv",
    "build/rev1/src/rtl/kf_fma.sv",
    "build/rev1/src/rtl/kf_seq.sv",
    "build/rev1/src/rtl/bb_channel.sv",
    "build/rev1/src/rtl/bb_top.sv"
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
      "build/rev1/src/model/fp32_model_pkg.sv",
      "build/rev1/src/model/kf_model_pkg.sv",
      "build/rev1/src/tb/top_check_pkg.sv",
      "build/rev1/src/tb/bb_top_tb.sv"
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
      "+test=counters"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/rev1/src/model/kf_model_pkg.sv",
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

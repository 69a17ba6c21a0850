{
  "top": "bb_channel",
  "files": [
    "build/rev1/src/rtl/lib_clock_gate.sv",
    "build/rev1/src/rtl/sram_256x48.sv",
    "build/rev1/src/rtl/sram_64x64.sv",
    "build/rev1/src/rtl/ch_blanker.sv",
    "build/rev1/src/rtl/ch_carrier_nco.sv",
    "build/rev1/src/rtl/ch_code_nco.sv",
    "build/rev1/src/rtl/ch_code_gen.sv",
    "build/rev1/src/rtl/ch_correlator.sv",
    "build/rev1/src/rtl/ch_dump.sv",
    "build/rev1/src/rtl/ch_loop.sv",
    "build/rev1/src/rtl/ch_ctrl.sv",
    "build/rev1/src/rtl/bb_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.519,
      "target_ns": 7.519
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bb_channel_tb",
    "files": [
      "build/rev1/src/model/ch_model_pkg.sv",
      "build/rev1/src/tb/ch_stim_pkg.sv",
      "build/rev1/src/tb/ch_rec_port_check.sv",
      "build/rev1/src/tb/bb_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=seeds",
      "+test=stall",
      "+test=adjust",
      "+test=edges",
      "+test=track",
      "+test=counters"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/rev1/src/model/ch_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bb_channel/config.mk",
    "sdc": [
      "constraints/bb_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "missed_samples",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

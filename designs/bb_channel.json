{
  "top": "bb_channel",
  "files": [
    "rtl/lib_clock_gate.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_64x64.sv",
    "rtl/ch_blanker.sv",
    "rtl/ch_carrier_nco.sv",
    "rtl/ch_code_nco.sv",
    "rtl/ch_code_gen.sv",
    "rtl/ch_correlator.sv",
    "rtl/ch_dump.sv",
    "rtl/ch_loop.sv",
    "rtl/ch_ctrl.sv",
    "rtl/bb_channel.sv"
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
      "build/src/model/ch_model_pkg.sv",
      "build/src/tb/ch_stim_pkg.sv",
      "build/src/tb/ch_rec_port_check.sv",
      "build/src/tb/bb_channel_tb.sv"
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
      "+test=counters",
      "+test=handover",
      "+test=order",
      "+test=cuts",
      "+test=cut_hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/src/model/ch_model_pkg.sv",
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

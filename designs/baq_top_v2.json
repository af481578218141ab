{
  "top": "baq_top",
  "files": [
    "build/v2/src/rtl/common/baq_clock_gate.sv",
    "build/v2/src/rtl/common/baq_reset_sync.sv",
    "build/v2/src/rtl/common/baq_ring_ram.sv",
    "build/v2/src/rtl/common/baq_sync.sv",
    "build/v2/src/rtl/common/baq_term_ram.sv",
    "build/v2/src/rtl/common/baq_wave_ram.sv",
    "build/v2/src/rtl/part/baq_cordic.sv",
    "build/v2/src/rtl/part/baq_derotator.sv",
    "build/v2/src/rtl/part/baq_part.sv",
    "build/v2/src/rtl/part/baq_rotation_table.sv",
    "build/v2/src/rtl/part/bin_combiner.sv",
    "build/v2/src/rtl/part/correlator.sv",
    "build/v2/src/rtl/part/ingress.sv",
    "build/v2/src/rtl/part/part_ctrl.sv",
    "build/v2/src/rtl/part/pilot_extractor.sv",
    "build/v2/src/rtl/part/ring_ctrl.sv",
    "build/v2/src/rtl/part/streamer.sv",
    "build/v2/src/rtl/top/ahb_slave.sv",
    "build/v2/src/rtl/top/baq_top.sv",
    "build/v2/src/rtl/top/config_copy.sv",
    "build/v2/src/rtl/top/desc_merge.sv",
    "build/v2/src/rtl/top/event_counters.sv",
    "build/v2/src/rtl/top/handshake_request.sv",
    "build/v2/src/rtl/top/handshake_response.sv",
    "build/v2/src/rtl/top/record_pipe.sv",
    "build/v2/src/rtl/top/regression.sv",
    "build/v2/src/rtl/top/slope_table.sv",
    "build/v2/src/rtl/top/term_avg.sv",
    "build/v2/src/rtl/top/wave_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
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
    "top": "baq_tb",
    "files": [
      "build/v2/src/tb/baq_model.sv",
      "build/v2/src/tb/baq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_main",
      "+test=reset_fabric",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=terminal",
      "+test=ring_release",
      "+test=waveform",
      "+test=refined",
      "+test=threshold",
      "+test=arbitration",
      "+test=overrun",
      "+test=miss_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/baq_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "baq_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/baq_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

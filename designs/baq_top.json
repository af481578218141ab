{
  "top": "baq_top",
  "files": [
    "rtl/common/baq_clock_gate.sv",
    "rtl/common/baq_reset_sync.sv",
    "rtl/common/baq_ring_ram.sv",
    "rtl/common/baq_sync.sv",
    "rtl/common/baq_term_ram.sv",
    "rtl/common/baq_wave_ram.sv",
    "rtl/part/baq_cordic.sv",
    "rtl/part/baq_derotator.sv",
    "rtl/part/baq_part.sv",
    "rtl/part/baq_rotation_table.sv",
    "rtl/part/bin_combiner.sv",
    "rtl/part/correlator.sv",
    "rtl/part/ingress.sv",
    "rtl/part/part_ctrl.sv",
    "rtl/part/pilot_extractor.sv",
    "rtl/part/ring_ctrl.sv",
    "rtl/part/streamer.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/baq_top.sv",
    "rtl/top/config_copy.sv",
    "rtl/top/desc_merge.sv",
    "rtl/top/event_counters.sv",
    "rtl/top/handshake_request.sv",
    "rtl/top/handshake_response.sv",
    "rtl/top/record_pipe.sv",
    "rtl/top/regression.sv",
    "rtl/top/slope_table.sv",
    "rtl/top/term_avg.sv",
    "rtl/top/wave_table.sv"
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
      "tb/baq_model.sv",
      "tb/baq_tb.sv"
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
      "+test=overrun"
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

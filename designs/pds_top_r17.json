{
  "top": "pds_top",
  "files": [
    "rtl/pds_pkg.sv",
    "rtl/pds_clock_gate.sv",
    "rtl/pds_sram_512x128.sv",
    "rtl/pds_lane_write.sv",
    "rtl/pds_lane_banks.sv",
    "rtl/pds_lane_reader.sv",
    "rtl/pds_lane_stage.sv",
    "rtl/pds_lane_resample.sv",
    "rtl/pds_lane_config.sv",
    "rtl/pds_lane.sv",
    "rtl/pds_clock_mux.sv",
    "rtl/pds_sync2.sv",
    "rtl/pds_reset_sync.sv",
    "build/pds_top_r17/src/rtl/pds_reset_take.sv",
    "build/pds_top_r17/src/rtl/pds_clocks.sv",
    "build/pds_top_r17/src/rtl/pds_ras_in.sv",
    "rtl/pds_interleave.sv",
    "rtl/pds_stage_capture.sv",
    "build/pds_top_r17/src/rtl/pds_tracker.sv",
    "build/pds_top_r17/src/rtl/pds_sequencer.sv",
    "build/pds_top_r17/src/rtl/pds_axi_slave.sv",
    "build/pds_top_r17/src/rtl/pds_regfile.sv",
    "rtl/pds_blk_port.sv",
    "build/pds_top_r17/src/rtl/pds_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "stg_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "stg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pds_tb",
    "files": [
      "build/pds_top_r17/src/tb/pds_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/pds_top_r17/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=tracker",
      "+test=late",
      "+test=gap",
      "+test=abut",
      "+test=boundary",
      "+test=config",
      "+test=reset_core",
      "+test=reset_stage",
      "+test=reset_min",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/pds_top_r17/src/model/pds_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "pds_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pds_top_r15.func.sdc"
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

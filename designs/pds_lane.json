{
  "top": "pds_lane",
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
    "rtl/pds_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pds_tb",
    "files": [
      "rtl/pds_clock_mux.sv",
      "rtl/pds_sync2.sv",
      "rtl/pds_reset_sync.sv",
      "rtl/pds_clocks.sv",
      "rtl/pds_ras_in.sv",
      "rtl/pds_interleave.sv",
      "rtl/pds_stage_capture.sv",
      "rtl/pds_tracker.sv",
      "rtl/pds_sequencer.sv",
      "rtl/pds_axi_slave.sv",
      "rtl/pds_regfile.sv",
      "rtl/pds_blk_port.sv",
      "rtl/pds_top.sv",
      "tb/pds_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/interface.rst",
  "model": "model/pds_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pds_lane.func.sdc"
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

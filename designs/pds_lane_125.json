{
  "top": "pds_lane",
  "files": [
    "build/pds_top_125/src/rtl/pds_pkg.sv",
    "build/pds_top_125/src/rtl/pds_clock_gate.sv",
    "build/pds_top_125/src/rtl/pds_sram_512x128.sv",
    "build/pds_top_125/src/rtl/pds_lane_write.sv",
    "build/pds_top_125/src/rtl/pds_lane_banks.sv",
    "build/pds_top_125/src/rtl/pds_lane_reader.sv",
    "build/pds_top_125/src/rtl/pds_lane_stage.sv",
    "build/pds_top_125/src/rtl/pds_lane_resample.sv",
    "build/pds_top_125/src/rtl/pds_lane_config.sv",
    "build/pds_top_125/src/rtl/pds_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pds_lane_tb",
    "files": [
      "build/pds_top_125/src/tb/pds_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+lane=0 +seed=1",
      "+lane=1 +seed=2",
      "+lane=2 +seed=3",
      "+lane=3 +seed=4",
      "+lane=0 +seed=5 +capture=1",
      "+lane=1 +seed=6 +capture=1",
      "+lane=2 +seed=7 +capture=1",
      "+lane=3 +seed=8 +capture=1"
    ]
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
      "constraints/pds_lane_125.func.sdc"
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

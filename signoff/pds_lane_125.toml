# Lane partition sign-off, 125 MHz grade
include = "signoff/pds_lane_125.limits.toml"
design = "designs/pds_lane_125.json"

[files]
synth = "build/pds_lane_125/1_synth.v"
odb = "build/pds_lane_125/final.odb"
gds = "build/pds_lane_125/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pds_lane_125.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/pds_lane_125.scan.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The lane in place, four copies under the top-level testbench
[[extra_bench]]
top = "pds_tb"
files = [
  "build/pds_top_125/src/rtl/pds_clock_mux.sv",
  "build/pds_top_125/src/rtl/pds_sync2.sv",
  "build/pds_top_125/src/rtl/pds_reset_sync.sv",
  "build/pds_top_125/src/rtl/pds_clocks.sv",
  "build/pds_top_125/src/rtl/pds_ras_in.sv",
  "build/pds_top_125/src/rtl/pds_interleave.sv",
  "build/pds_top_125/src/rtl/pds_stage_capture.sv",
  "build/pds_top_125/src/rtl/pds_tracker.sv",
  "build/pds_top_125/src/rtl/pds_sequencer.sv",
  "build/pds_top_125/src/rtl/pds_axi_slave.sv",
  "build/pds_top_125/src/rtl/pds_regfile.sv",
  "build/pds_top_125/src/rtl/pds_blk_port.sv",
  "build/pds_top_125/src/rtl/pds_top.sv",
  "build/pds_top_125/src/tb/pds_tb.sv",
]
plusargs = [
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
  "+test=scan",
]

# Lane port budgets of the grade, the same for all four placements
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "il_*"
modes = ["func"]
input_ns = [0.3, 6.9]

[[timing.port]]
name = "ln_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "rd_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "dw_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 4.5]

# The synchronized reset reaches every lane register through a buffer tree,
# so the top delivers it to the pin with more of the cycle left over
[[timing.port]]
name = "lane_id*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.15, 6.9]

[[timing.port]]
name = "scan_in*"
modes = ["scan"]
input_ns = [0.15, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]

# Shift and the remaining control ports
[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.9]
output_ns = [0.0, 6.9]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched at placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, open only while the launching branch's clock is low"

# Registers that synthesis merged with an equal one. The rtl check pairs
# neither flop with them, so what they feed rests on its random runs.
[[retimed]]
registers = ["u_reader.position_q", "u_stage.held_q", "u_banks.track_valid_q"]
reason = "Yosys keeps one flop for registers with equal inputs and resets. Each slot's high position bit is the same function of the window base as another slot's low bit. In held_q, the odd entry's valid bit and word-number bit are both cleared on start and set by every odd word. track_valid_q's first stage takes read_valid, as the reader's issued_last_q does."

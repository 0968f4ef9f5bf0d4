# Release 1.8 top: release 1.7's placed top with a diode beside each lane input
# and each gate that a lane drives, routed again
include = "signoff/pds_top.limits.toml"
design = "designs/pds_top_r17.json"
patience = 4

[files]
synth = "build/pds_top_r17/1_synth.v"
odb = "build/pds_top_r18/final.odb"
gds = "build/pds_top_r18/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pds_top_r15.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/pds_top.scan.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "pds_lane"
lef = "build/pds_lane_eco2/views/pds_lane.lef"
gds = "build/pds_lane_eco2/final.gds"
lib = { slow = "build/pds_lane_eco2/views/pds_lane_slow.lib", typical = "build/pds_lane_eco2/views/pds_lane_typ.lib", fast = "build/pds_lane_eco2/views/pds_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched at placement"

# Stage sample hand-off into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_stage_capture.toggle"]
reason = "the stage domain's toggle for each new sample, taken into core_clk by a two-stage synchronizer"

# AXI reset into the core domain
[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
reason = "the AXI reset, asynchronous at the pin, taken by a two-flop synchronizer on core_clk whose output clears the AXI domain just after a core edge"

[[crossing]]
scheme = "qualified"
from = ["u_stage_capture.held_sample", "u_stage_capture.held_tag", "u_stage_capture.held_forward"]
reason = "the held sample stays unchanged until the next sample, at least 100 ns later, and the core loads it two core edges after the synchronized toggle shows it"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, open only while the launching branch's clock is low"

[[allow]]
what = "unread_input"
names = ["axi_wstrb"]
reason = "every write writes the whole register, so the byte strobes are ignored"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the responses are OKAY or SLVERR, so their low bit is always 0"

[[allow]]
what = "constant_output"
names = ["blk_delay[7]"]
reason = "the delay code runs from 0 to 79 sixteenths of a core cycle, so its top bit is always 0 on the 8-bit port"

# Release 1.7's top, as make rebuilds it. The change places diodes with every
# other cell held, takes every wire out and routes the whole top again with
# release 1.5's route and hold ECO stages. The ECO's setup repair sizes cells
# and its legalization moves them and some neighbours, clock tree load cells
# among them, so the placement and the clock tree are not held; the wires,
# the clock's with them, are new.
[frozen]
start = "build/pds_top_r17/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the change adds a diode beside each lane input and each gate that a lane drives, and routes the top again, so that no net that crosses a lane's edge exceeds the antenna ratio with the lane's own wire and gates counted"

# No cell of release 1.7 goes
[[goal]]
figure = "cells_removed"
max = 0

# Release 1.7 top: the core reset taken at core edges, in metal on release 1.6's routed top
include = "signoff/pds_top.limits.toml"
design = "designs/pds_top_r17.json"
patience = 4

[files]
synth = "build/pds_top_r17/1_synth.v"
odb = "build/pds_top_r17/final.odb"
gds = "build/pds_top_r17/final.gds"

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

# Release 1.6's routed top, as make rebuilds it. The change moves pins of
# cells in place and routes only the nets it connects, so every cell stays,
# the base layers with it, and the grid layers are held.
[frozen]
start = "build/pds_top_r16/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the change feeds the core reset synchronizer's first stage from core_rst_n and ties both stages' clears, so that the core reset is taken at core edges, and hangs the status registers' buffers on the core reset tree, and adds no cell"

# No cell is added, removed, moved or resized. The rerouted nets are the
# core reset input net, the synchronizer's tie net, the divider's reset net
# and the core reset tree net that the status buffers join.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4

# Placement-estimated parasitics for a flat trial

source flow/platform.tcl
set out_dir $::env(OUT_DIR)
set level $::env(LEVEL)
file mkdir $out_dir

# Load the placed level. The top also needs the lane's view for its pins.
if {[info exists ::env(LANE_LIB)] && $::env(LANE_LIB) ne ""} {
  read_liberty $::env(LANE_LIB)
}
read_db $::env(ODB)
puts "estimate: read $::env(ODB)"

# Write the netlist without supply pins, as the final stage will
write_verilog $out_dir/$level.v
puts "estimate: wrote $out_dir/$level.v"

# Estimate every net's wire from the placement
set_platform_rc
estimate_parasitics -placement -spef_file $out_dir/$level.spef
puts "estimate: wrote $out_dir/$level.spef, an estimate from placement and not an extraction"

# Top parasitics for the hold ECO

source flow/platform.tcl
read_liberty $::env(LANE_VIEWS)/pds_lane_$corner.lib
read_db $::env(ECO_ODB)

# Extract the routed wires into a SPEF and leave the database unwritten,
# because extraction drops the routed wires' patches
extract_platform_parasitics $::env(ECO_SPEF)
puts "eco_extract: wrote $::env(ECO_SPEF)"

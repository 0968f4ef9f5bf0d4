# Top hold repair at the fast corner

source flow/platform.tcl
source flow/checks.tcl
source flow/top/arrivals.tcl
set lane_views $::env(LANE_VIEWS)
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
if {$corner ne "fast"} {
  error "hold repair runs at the fast corner, not $corner"
}

# Load the fast corner alone. With both corners in one session, the AXI
# clock took the slow corner's latency up to its gate at the fast corner as
# well, so its registers looked 0.9 ns late there, and hold repair put 0.6 ns
# delay cells on core registers such as the tracker's expected line, which
# then missed setup. Sign-off times one corner at a time.
#
# Scan mode is not repaired here. A second session of the scan SDC (run T18)
# cleared scan mode's output hold in its own estimate by putting delay on
# the forwarded axi_aclk as well, and sign-off then read output hold in the
# functional mode at -0.703 ns on the AXI outputs. Repairing the AXI-to-core
# crossing with 0.30 ns of extra hold uncertainty, in the same run, put delay
# on line_pitch's net and the tracker's threshold paths missed setup by 0.24
# ns. Both were taken out again.
read_liberty $::env(LANE_VIEWS)/pds_lane_fast.lib
read_db $build_dir/6_1_groute.odb
set ::clock_tree_built 1
read_flow_sdc constraints/pds_top.func.sdc
set_platform_rc
set_wire_rc -clock -layer Metal5
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Route as the global route stage does
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} {Metal2 0.25 Metal3 0.3 Metal4 0.1 Metal5 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
set lines {}
lappend lines [format "before: hold worst slack %.3f ns, tns %.3f ns" [worst_slack -min] [total_negative_slack -min]]

# Repair hold with 0.08 ns kept, then route again
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.08

# Legalize and route again, and put a delay cell in front of each endpoint
# still short of the margin (RSZ-0064), such as a lane pin fed through a
# long repeated wire. Up to eight rounds: in run T15 the stage sample input
# stg_sample[2] still missed by 0.042 ns after four.
set mended 0
set round 0
while {1} {
  global_connect
  detailed_placement
  check_placement -verbose
  tee -variable route_log {global_route -congestion_iterations 50 -verbose}
  estimate_parasitics -global_routing
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0.08] {
    lappend short [get_property $path endpoint]
  }
  if {![llength $short] || $round == 8} break
  incr round
  foreach pin $short {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name hold_mend_$mended -net_name hold_mend_${mended}_net
    incr mended
  }
  puts "hold: round $round put delay cells in front of [llength $short] endpoints"
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
lappend lines "repair added $added"
lappend lines [format "after: hold worst slack %.3f ns, tns %.3f ns" [worst_slack -min] [total_negative_slack -min]]
lappend lines [format "after: setup worst slack %.3f ns at the fast corner" [worst_slack -max]]
set report [open $reports/6_hold_fast.rpt w]
puts $report [join $lines \n]
close $report
foreach line $lines {
  puts "hold: $line"
}
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/6_hold_fast_paths.rpt
foreach line [report_arrivals "hold repair" fast $reports/6_hold_arrivals.rpt] {
  puts "hold: $line"
}

# Stop on overflow, which detailed routing would not clear
set overflow -1
foreach line [split $route_log \n] {
  regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
}
if {$overflow < 0} {
  error "no usage table in the global router's output"
}
if {$overflow > 0} {
  error "global route left $overflow overflow after hold repair"
}

write_db $build_dir/6_groute.odb
puts "hold: wrote $build_dir/6_groute.odb"

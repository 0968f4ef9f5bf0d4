# Lane detailed route

source flow/platform.tcl
source flow/checks.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports

# Load both corners, and the constraints against the built tree
foreach lib [dict get $corner_libs fast] {
  if {[string match RM_* $lib]} {
    read_liberty $::env(KIT_DIR)/$lib.lib
  } else {
    read_liberty $platform_dir/lib/$lib.lib
  }
}
read_db $build_dir/6_groute.odb
set ::clock_tree_built 1
read_flow_sdc constraints/pds_lane.func.sdc
foreach scene {slow fast} {
  define_scene $scene -mode default -liberty [dict get $corner_libs $scene]
}
set_platform_rc {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Route globally again for the guides, with the global route stage's layers
# and adjustments
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set adjustments {Metal1 0.8 Metal2 0.35 Metal3 0.4 Metal4 0.1 Metal5 0.1}
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
detailed_placement
check_placement -verbose

# Fill the rows with plain fill cells. Decap cells break M1.b beside some
# cells, so none are used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins

# Route every signal on Metal1 to Metal5
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
detailed_route -output_drc $reports/7_route_drc.rpt \
  -save_guide_updates -verbose 1

# Count the router's markers
set markers 0
if {[file exists $reports/7_route_drc.rpt]} {
  set drc [open $reports/7_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $drc]]
  close $drc
}
puts "route: $markers routing markers left"

# Repair antennas on the routed wires and route the repaired nets again,
# three rounds at most. The fill comes out first to make room for the diodes.
set antenna_nets 0
for {set round 1} {$round <= 3} {incr round} {
  tee -variable antenna_log [list check_antennas -report_file $reports/7_route_antenna.rpt]
  set antenna_nets 0
  regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
  puts "route: $antenna_nets nets over the antenna ratio before round $round"
  if {$antenna_nets == 0} break
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/7_route_drc.rpt -save_guide_updates -verbose 1
}
if {$antenna_nets > 0} {
  tee -variable antenna_log [list check_antennas -report_file $reports/7_route_antenna.rpt]
  regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
}
set markers 0
if {[file exists $reports/7_route_drc.rpt]} {
  set drc [open $reports/7_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $drc]]
  close $drc
}
puts "route: $markers routing markers and $antenna_nets antenna nets left"

write_db $build_dir/7_route.odb
puts "route: wrote $build_dir/7_route.odb"

# Report timing on the extracted routes at both corners
extract_platform_parasitics $reports/7_route {slow fast}

# Read the constraints again, so that the port budgets count from the
# registers' mean arrival on the routed wires, as sign-off counts them
read_flow_sdc constraints/pds_lane.func.sdc
set lines {}
foreach scene {slow fast} {
  foreach side {max min} {
    set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    lappend lines [format "route, %s %s: worst slack %.3f ns, tns %.3f ns" $scene \
      [expr {$side eq "max" ? "setup" : "hold"}] [expr {$worst * 1e9}] [expr {$total * 1e9}]]
  }
}
lappend lines "route: $markers routing markers, $antenna_nets antenna nets"
set report [open $reports/7_route_wns.rpt w]
puts $report [join $lines \n]
close $report
foreach line $lines {
  puts "route: $line"
}
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/7_route_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 3 > $reports/7_route_hold_$scene.rpt
}

# Stop on what sign-off would fail
if {$markers > 0} {
  error "detailed route left $markers markers"
}

# Lane hold check on the routed database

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
read_db $build_dir/7_route.odb
set ::clock_tree_built 1
read_flow_sdc constraints/pds_lane.func.sdc
foreach scene {slow fast} {
  define_scene $scene -mode default -liberty [dict get $corner_libs $scene]
}
set_platform_rc

# Time the routed wires
extract_platform_parasitics $reports/7_1_eco.spef
set lines {}
foreach scene {slow fast} {
  foreach side {max min} {
    set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    lappend lines [format "routed, %s %s: worst slack %.3f ns, tns %.3f ns" $scene \
      [expr {$side eq "max" ? "setup" : "hold"}] [expr {$worst * 1e9}] [expr {$total * 1e9}]]
  }
}
foreach line $lines {
  puts "eco: $line"
}

# Pass the database on when hold is met at both corners. A repair here, with
# the touched nets routed again incrementally, stopped on routed wires that
# the router can't read back at off-grid pins (DRT-1010), and once those were
# rerouted too it started from 257,231 markers, so hold is met at the global
# route stage with margin instead.
set worst_hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
set report [open $reports/7_1_eco_wns.rpt w]
puts $report [join $lines \n]
close $report
if {$worst_hold < 0.0} {
  error [format "hold missed by %.3f ns on the routed lane" [expr {-$worst_hold * 1e9}]]
}

# Copy the routed database rather than write it again, because extraction
# drops the routed wires' patches (Min_Area on Metal2 to Metal4)
file copy -force $build_dir/7_route.odb $build_dir/7_1_eco.odb

# Date the copy now, since the copy keeps the routed database's date and make
# would run this stage again every time
file mtime $build_dir/7_1_eco.odb [clock seconds]
puts "eco: hold met, copied $build_dir/7_route.odb to 7_1_eco.odb"

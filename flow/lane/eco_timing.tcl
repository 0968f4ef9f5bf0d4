# Lane routed timing

source flow/platform.tcl
source flow/checks.tcl
set build_dir $::env(BUILD_DIR)

# Load both corners, and the constraints against the built tree
foreach lib [dict get $corner_libs fast] {
  if {[string match RM_* $lib]} {
    read_liberty $::env(KIT_DIR)/$lib.lib
  } else {
    read_liberty $platform_dir/lib/$lib.lib
  }
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_flow_sdc constraints/pds_lane.func.sdc
foreach scene {slow fast} {
  define_scene $scene -mode default -liberty [dict get $corner_libs $scene]
}
set_platform_rc {slow fast}

# Extract once and time each corner on its own scaled SPEF. The database is
# left unwritten.
extract_platform_parasitics $::env(ECO_SPEF_STEM) {slow fast}

# Read the constraints again, so that the port budgets count from the
# registers' mean arrival on the routed wires, as sign-off counts them
read_flow_sdc constraints/pds_lane.func.sdc
set stage $::env(ECO_STAGE)
set lines {}
foreach scene {slow fast} {
  foreach side {max min} {
    set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    lappend lines [format "%s, %s %s: worst slack %.3f ns, tns %.3f ns" $stage $scene \
      [expr {$side eq "max" ? "setup" : "hold"}] [expr {$worst * 1e9}] [expr {$total * 1e9}]]
  }
}
set report [open $::env(ECO_REPORT) w]
puts $report [join $lines \n]
close $report
foreach line $lines {
  puts "eco: $line"
}
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $::env(ECO_SPEF_STEM)_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 3 > $::env(ECO_SPEF_STEM)_hold_$scene.rpt
}

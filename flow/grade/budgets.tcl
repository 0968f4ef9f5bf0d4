# Slack at every lane port, at the top through the lanes' models or in the lane alone

source flow/platform.tcl
source flow/checks.tcl
set level $::env(LEVEL)
if {$level eq "pds_top"} {
  read_lef $::env(LANE_VIEWS)/pds_lane.lef
  read_liberty $::env(LANE_VIEWS)/pds_lane_slow.lib
}
read_db $::env(ODB)
read_checked_sdc constraints/$level.func.sdc
set_platform_rc
estimate_parasitics -placement

# Worst setup slack of the paths that end at an input or start at an output
# (find_timing_paths takes a port only as a point to pass through)
proc port_slack {pin direction} {
  if {$::level eq "pds_lane"} {
    set path [find_timing_paths -path_delay max -through $pin]
  } elseif {$direction eq "input"} {
    set path [find_timing_paths -path_delay max -to $pin]
  } else {
    set path [find_timing_paths -path_delay max -from $pin]
  }
  if {$path eq ""} { return "" }
  return [get_property $path slack]
}

set out [open $::env(OUT) w]
puts $out "lane\tport\tdirection\tslack_ns"
set skipped {}
if {$level eq "pds_top"} {
  set pins {}
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    foreach pin [get_pins $lane/*] {
      lappend pins $lane [get_property $pin lib_pin_name] $pin
    }
  }
} else {
  set pins {}
  foreach port [get_ports *] {
    lappend pins lane [get_full_name $port] $port
  }
}
foreach {lane name pin} $pins {
  if {$name in {core_clk test_mode scan_en}} continue
  set direction [get_property $pin direction]
  set slack [port_slack $pin $direction]
  if {$slack eq ""} {
    lappend skipped "$lane/$name"
    continue
  }
  puts $out [format "%s\t%s\t%s\t%.3f" $lane $name $direction $slack]
}
close $out
puts "budgets: $level slacks written to $::env(OUT), [llength $skipped] ports without a timed path: [lrange $skipped 0 9]"

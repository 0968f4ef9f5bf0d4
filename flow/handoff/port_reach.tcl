# Wire reach between the lane pins and their registers

set odb_file $::env(ODB)
set out_file $::env(OUT)
set level $::env(LEVEL)
puts "port_reach: reading $odb_file"
read_db $odb_file
source flow/platform.tcl
if {$level eq "pds_top"} {
  read_liberty $::env(LANE_LIB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Keep the registers among the path ends. Antenna diodes also end the
# lanes' output nets, and a lane's model starts and ends paths at its own
# pins, so neither counts.
proc register_ends {pins} {
  set ends {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      lappend ends [sta::sta_to_db_inst [$pin instance]]
    }
  }
  return $ends
}

# Collect the data pins of the four lane instances, or the lane's own ports
set sides {}
if {$level eq "pds_top"} {
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      lappend sides [list $name [get_property $pin lib_pin_name] [get_property $pin direction] $pin [centre [$iterm getBBox]]]
    }
  }
} else {
  foreach port [get_ports *] {
    set bterm [sta::sta_to_db_port $port]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend sides [list $level [get_full_name $port] [get_property $port direction] $port [centre [$bterm getBBox]]]
  }
}

# Take the Manhattan distance from each pin to the farthest register that
# launches into it or captures from it, on the pin's own side: the top's
# registers for a lane instance's pin, the lane's for the lane's port
file mkdir [file dirname $out_file]
set stream [open $out_file w]
set paired 0
foreach side $sides {
  lassign $side owner name direction pin place
  lassign $place pin_x pin_y
  if {($direction eq "input") == ($level eq "pds_top")} {
    set ends [register_ends [get_fanin -to $pin -startpoints_only -flat]]
  } else {
    set ends [register_ends [get_fanout -from $pin -endpoints_only -flat]]
  }
  set longest 0.0
  foreach register $ends {
    lassign [centre [$register getBBox]] x y
    set longest [expr {max($longest, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  if {[llength $ends]} {
    incr paired
  }
  puts $stream [join [list $owner $name $direction [llength $ends] [format %.1f $longest]] \t]
}
close $stream
puts "port_reach: wrote $out_file, $paired of [llength $sides] pins with registers"

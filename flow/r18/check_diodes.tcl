# A diode on the net of every input of a lane and every gate that a lane
# drives, on a top's final database, with the distance from each pin to the
# nearest one. Fails on a pin whose net has no diode. The rows at the lanes'
# pin windows are full, so the distance is reported, not bounded.

source flow/r18/targets.tcl
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DIODES_ODB)
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]

set lanes [lane_edge_targets $block targets skipped]
if {$lanes != 4 || [llength $targets] == 0} {
  puts "check_diodes: FAIL, $lanes lanes and [llength $targets] pins at their edges in $::env(DIODES_ODB)"
  exit 1
}
set diodes [diodes_by_net $block]
set missing {}
set farthest 0
set buckets {5 10 20 50 100 200}
dict set counts lane_input 0
dict set counts lane_load 0
foreach target $targets {
  lassign $target kind pin pin_name net
  dict incr counts $kind
  set near [nearest_diode $diodes [$net getName] [box_centre [$pin getBBox]]]
  if {$near < 0} {
    lappend missing [list $kind $pin_name [$net getName]]
    continue
  }
  set um [expr {$near / double($units)}]
  set farthest [expr {max($farthest, $um)}]
  set bucket more
  foreach limit $buckets {
    if {$um <= $limit} {
      set bucket $limit
      break
    }
  }
  dict incr spread $kind,$bucket
}
foreach item $skipped {
  puts "check_diodes: left out [join $item { }]"
}
foreach kind {lane_input lane_load} {
  set line {}
  foreach bucket [list {*}$buckets more] {
    set count [expr {[info exists spread] && [dict exists $spread $kind,$bucket] ? [dict get $spread $kind,$bucket] : 0}]
    lappend line "[expr {$bucket eq "more" ? "over 200" : "up to $bucket"}] um: $count"
  }
  puts "check_diodes: $kind, nearest diode [join $line {, }]"
}
# As many diodes on each net as it has such pins
set short {}
foreach target $targets {
  dict incr wanted [[lindex $target 3] getName]
}
dict for {net_name count} $wanted {
  set have [expr {[dict exists $diodes $net_name] ? [llength [dict get $diodes $net_name]] : 0}]
  if {$have < $count} {
    lappend short "$net_name $have of $count"
  }
}
foreach item [lrange $short 0 9] {
  puts "check_diodes: fewer diodes than pins at lane edges on $item"
}
if {[llength $short] && ![llength $missing]} {
  puts "check_diodes: FAIL, [llength $short] nets have fewer diodes than pins at lane edges"
  exit 1
}
foreach item [lrange $missing 0 19] {
  puts "check_diodes: no diode on the net of [join $item { }]"
}
set summary "[dict get $counts lane_input] lane inputs and [dict get $counts lane_load] gates that lanes drive"
if {[llength $missing]} {
  puts "check_diodes: FAIL, [llength $missing] of [llength $targets] pins have no diode on their net ($summary)"
  exit 1
}
puts [format "check_diodes: PASS, a diode on the net of each of %d pins (%s), as many diodes as such pins on each of %d nets, the nearest at most %.2f um away" \
  [llength $targets] $summary [dict size $wanted] $farthest]

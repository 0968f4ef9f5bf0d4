# Channels between lanes

set odb_file [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/pds_top/final.odb"}]
set channel_limit 90.0

puts "check-channels: reading $odb_file"
if {![file isfile $odb_file] || [catch {read_db $odb_file} message]} {
  puts "check-channels: FAIL, cannot read $odb_file"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the lane boxes
set boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pds_lane"} continue
  set box [$inst getBBox]
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  dict set boxes [$inst getName] $corners
  puts [format "check-channels: %s at (%.2f, %.2f) to (%.2f, %.2f), %s" [$inst getName] {*}$corners [$inst getOrient]]
}
if {[dict size $boxes] != 4} {
  puts "check-channels: FAIL, expected 4 instances of pds_lane, found [dict size $boxes]"
  exit 1
}

# Measure the gap of every pair that faces across a free band. Lanes side by
# side in one row face across a plain channel. Lanes stacked one above the
# other face across the west spine, which is the top's own region and sized
# by its wires, so it is reported and not held to the channel limit.
set names [lsort [dict keys $boxes]]
set channels {}
set faults {}
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} continue
    lassign [dict get $boxes $first] left1 bottom1 right1 top1
    lassign [dict get $boxes $second] left2 bottom2 right2 top2
    set rows_overlap [expr {min($top1, $top2) - max($bottom1, $bottom2)}]
    set columns_overlap [expr {min($right1, $right2) - max($left1, $left2)}]
    if {$rows_overlap > 0 && $columns_overlap > 0} {
      lappend faults "$first and $second overlap"
      continue
    }
    if {$rows_overlap > 0} {
      set kind channel
      set low [expr {min($right1, $right2)}]
      set high [expr {max($left1, $left2)}]
      set band [list $low [expr {max($bottom1, $bottom2)}] $high [expr {min($top1, $top2)}]]
    } elseif {$columns_overlap > 0} {
      set kind spine
      set low [expr {min($top1, $top2)}]
      set high [expr {max($bottom1, $bottom2)}]
      set band [list [expr {max($left1, $left2)}] $low [expr {min($right1, $right2)}] $high]
    } else {
      puts "check-channels: $first and $second lie corner to corner and share no channel"
      continue
    }

    # Skip a pair with another lane in the band between them
    lassign $band band_left band_bottom band_right band_top
    set between {}
    foreach other $names {
      if {$other eq $first || $other eq $second} continue
      lassign [dict get $boxes $other] left bottom right top
      if {$left < $band_right && $right > $band_left && $bottom < $band_top && $top > $band_bottom} {
        lappend between $other
      }
    }
    if {[llength $between]} {
      puts "check-channels: $first and $second are not neighbours, $between lies between them"
      continue
    }

    set gap [expr {$high - $low}]
    if {$kind eq "spine"} {
      puts [format "check-channels: %s and %s are stacked across the spine, %.2f um apart, not a plain channel" $first $second $gap]
      continue
    }
    puts [format "check-channels: plain channel between %s and %s, %.2f um" $first $second $gap]
    lappend channels [list $first $second $gap]
    if {$gap > $channel_limit} {
      lappend faults [format "%s to %s is %.2f um" $first $second $gap]
    }
  }
}

# Expect the south arm's row of three lanes
if {[llength $channels] != 2} {
  lappend faults "found [llength $channels] plain channels, the south arm's row of three lanes has 2"
}
set widest [tcl::mathfunc::max 0.0 {*}[lmap channel $channels {lindex $channel 2}]]
if {[llength $faults]} {
  puts [format "check-channels: FAIL, widest plain channel %.2f um (limit %.0f um): %s" $widest $channel_limit [join $faults {; }]]
  exit 1
}
puts [format "check-channels: PASS, widest plain channel %.2f um (limit %.0f um)" $widest $channel_limit]
exit 0

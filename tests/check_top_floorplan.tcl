# Top floorplan, grid and scan check

set odb_file [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/pds_top/4_place.odb"}]
puts "check_top_floorplan: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  puts "FAIL read: $message"
  puts "0 passed, 1 failed"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {box left bottom right top} {
  lassign [box_microns $box] box_left box_bottom box_right box_top
  return [expr {$box_left < $right - 1e-3 && $box_right > $left + 1e-3 &&
                $box_bottom < $top - 1e-3 && $box_top > $bottom + 1e-3}]
}

proc on_grid {value pitch} {
  return [expr {abs($value / $pitch - round($value / $pitch)) < 1e-6}]
}

# Targets
set channel_limit 90.0
set margin_range {20.0 40.0}
set west_spine_min 260.0
set east_spine_min 110.0
set blanker_reach 100.0
set cluster_reach 600.0
set cluster_share 95.0
set tm2_wide 5.0
set tm2_run 50.0
set tm2_space 5.0
set top_routing_layer Metal5
set west_prefixes {core_ ras_ axi_ scan_ test_mode}

# Outline: the L's bounding rectangle, X wide and X/2 high, whose north-east
# quarter is the notch
set die [$block getDieArea]
lassign [box_microns $die] die_left die_bottom die_width die_height
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
set notch [list $notch_x $notch_y $die_width $die_height]
result outline [expr {$die_left == 0 && $die_bottom == 0 && abs($die_height - $die_width / 2) < 0.01}] \
  [format "%.2f x %.2f um, notch from (%.2f, %.2f)" $die_width $die_height $notch_x $notch_y]

# Lanes
set lane_master [[ord::get_db] findMaster pds_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set lanes {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getMaster] ne $lane_master} {
    result lane_$name 0 "no instance of pds_lane named $name"
    continue
  }
  dict set lanes $name $inst
}
if {[dict size $lanes] != 4} {
  puts "$passed passed, [incr failed] failed"
  exit 1
}
foreach name [dict keys $lanes] {
  set inst [dict get $lanes $name]
  dict set places $name [box_microns [$inst getBBox]]
  dict set orients $name [$inst getOrient]
}
lassign [dict get $places u_lane0] lane0_left lane0_bottom lane0_right lane0_top
lassign [dict get $places u_lane1] lane1_left lane1_bottom lane1_right lane1_top
lassign [dict get $places u_lane2] lane2_left lane2_bottom lane2_right lane2_top
lassign [dict get $places u_lane3] lane3_left lane3_bottom lane3_right lane3_top

result lane_u_lane1 [expr {[dict get $orients u_lane1] eq "R0" && $lane1_top <= $notch_y && $lane1_right < $lane2_left}] \
  [format "%s at (%.2f, %.2f), south arm, west" [dict get $orients u_lane1] $lane1_left $lane1_bottom]
result lane_u_lane2 [expr {[dict get $orients u_lane2] eq "R0" && $lane2_top <= $notch_y &&
                           $lane2_left < $notch_x && $lane2_right > $notch_x}] \
  [format "%s at (%.2f, %.2f), south arm, under the inner corner at %.2f um" [dict get $orients u_lane2] $lane2_left $lane2_bottom $notch_x]
result lane_u_lane3 [expr {[dict get $orients u_lane3] in {R0 MY} && $lane3_top <= $notch_y && $lane3_left > $lane2_right}] \
  [format "%s at (%.2f, %.2f), south arm, east end" [dict get $orients u_lane3] $lane3_left $lane3_bottom]
result lane_u_lane0 [expr {[dict get $orients u_lane0] eq "MX" && $lane0_bottom >= $notch_y &&
                           $lane0_right <= $notch_x && $lane0_left < $notch_x / 2}] \
  [format "%s at (%.2f, %.2f), north-west quadrant, west part" [dict get $orients u_lane0] $lane0_left $lane0_bottom]

# Lane places on the track and row grid, so that mirrored copies keep their
# tracks and rails
set off_grid {}
foreach name [dict keys $places] {
  lassign [dict get $places $name] left bottom
  if {![on_grid $left 0.48] || ![on_grid $bottom 3.78] || ![on_grid $bottom 0.42]} {
    lappend off_grid $name
  }
}
result lane_grid [expr {[llength $off_grid] == 0 && [on_grid $lane_width 0.96] && [on_grid $lane_height 7.56]}] \
  "lanes at multiples of 0.48 um (x) and 3.78 um (y), [llength $off_grid] off the grid [join $off_grid { }]"

# Channels and edge margins
set channels [list [expr {$lane2_left - $lane1_right}] [expr {$lane3_left - $lane2_right}]]
result channels [expr {[lindex $channels 0] > 0 && [lindex $channels 1] > 0 &&
                       [lindex $channels 0] <= $channel_limit && [lindex $channels 1] <= $channel_limit}] \
  [format "%.2f and %.2f um between the south lanes, limit %.0f um" {*}$channels $channel_limit]
set margins [list \
  west $lane1_left south [expr {min($lane1_bottom, $lane2_bottom, $lane3_bottom)}] \
  east [expr {$die_width - $lane3_right}] north [expr {$die_height - $lane0_top}] north-west $lane0_left]
set margin_faults {}
foreach {side margin} $margins {
  if {$margin < [lindex $margin_range 0] || $margin > [lindex $margin_range 1]} {
    lappend margin_faults $side
  }
}
result margins [expr {[llength $margin_faults] == 0}] \
  "[join [lmap {side margin} $margins {format {%s %.2f} $side $margin}] {, }] um, range [join $margin_range { to }] um"

# Spines
set west_spine [expr {$lane0_bottom - max($lane1_top, $lane2_top)}]
set east_spine [expr {$notch_y - max($lane2_top, $lane3_top)}]
result spines [expr {$west_spine >= $west_spine_min && $east_spine >= $east_spine_min}] \
  [format "west spine %.2f um high (at least %.0f), east spine %.2f um high (at least %.0f)" \
     $west_spine $west_spine_min $east_spine $east_spine_min]

# Lane pin windows, u_lane0's and u_lane1's facing each other across the
# west spine
proc pin_window {inst} {
  set left 1e9
  set right -1e9
  set bottom 1e9
  set top -1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [box_microns [$iterm getBBox]] pin_left pin_bottom pin_right pin_top
    set left [expr {min($left, $pin_left)}]
    set right [expr {max($right, $pin_right)}]
    set bottom [expr {min($bottom, $pin_bottom)}]
    set top [expr {max($top, $pin_top)}]
  }
  return [list $left $bottom $right $top]
}
foreach name [dict keys $lanes] {
  dict set windows $name [pin_window [dict get $lanes $name]]
}
lassign [dict get $windows u_lane0] window0_left window0_bottom window0_right window0_top
lassign [dict get $windows u_lane1] window1_left window1_bottom window1_right window1_top
result windows_face [expr {abs($window0_bottom - $lane0_bottom) < 1.0 && abs($window1_top - $lane1_top) < 1.0 &&
                           $window0_left < $window1_right && $window1_left < $window0_right}] \
  [format "u_lane0 pins %.2f to %.2f um on its south edge, u_lane1 pins %.2f to %.2f um on its north edge" \
     $window0_left $window0_right $window1_left $window1_right]

# Ports by interface
set misplaced {}
set counts {west 0 south 0 blanker 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lassign [box_microns [$bterm getBBox]] left bottom right top
  set group west
  if {[string match stg_* $name]} {
    set group south
  } elseif {[string match blk_* $name]} {
    set group blanker
  } elseif {![llength [lmap prefix $west_prefixes {if {[string match $prefix* $name]} {set prefix} else continue}]]} {
    set group other
  }
  dict incr counts $group
  switch $group {
    west    {set ok [expr {$left == 0 && $bottom >= $lane1_top && $top <= $lane0_bottom}]}
    south   {set ok [expr {$bottom == 0 && $left >= $lane1_right && $right <= $lane2_left}]}
    blanker {set ok [expr {abs($right - $notch_x) < 1e-3 && $bottom >= $notch_y && $top <= $notch_y + $blanker_reach}]}
    default {set ok 0}
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
result port_sides [expr {[llength $misplaced] == 0 && [dict get $counts west] > 0 &&
                         [dict get $counts south] > 0 && [dict get $counts blanker] > 0}] \
  "[dict get $counts west] on the west spine's edge, [dict get $counts south] at the channel's mouth, [dict get $counts blanker] on the notch's west edge, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Nothing of the design in the notch
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$notch]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$notch]} {
    lappend intruders "row [$row getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box {*}$notch]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$notch]} {
        lappend intruders "[$net getName] wire"
      }
    }
  }
}
result notch_empty [expr {[llength $intruders] == 0}] \
  "[llength $intruders] objects in the notch [lrange [lsort -unique $intruders] 0 4]"

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set routing_layers [$layer getName] 0
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lassign [box_microns $box] left bottom right top
  if {$left <= $notch_x && $bottom <= $notch_y && $right >= $die_width && $top >= $die_height} {
    dict set routing_layers [[$box getTechLayer] getName] 1
  }
}
set open_layers [dict keys [dict filter $routing_layers value 0]]
result notch_blocked [expr {[llength $open_layers] == 0}] \
  "routing obstruction over the notch missing on [expr {[llength $open_layers] ? [join $open_layers {, }] : "no layer"}]"

# Every shape of the database, fill and routed wires included, as the GDS
# notch check counts them in the stream
source tests/notch/notch.tcl
set notch_objects [notch_contents $block {*}$notch]
result notch_clear [expr {[llength $notch_objects] == 0}] "[llength $notch_objects] shapes in the notch [lrange $notch_objects 0 4]"

# Lanes obstruct Metal1 to Metal5, so top signals stay in the spines, the
# hub and the channels
set unobstructed {}
for {set level 1} {$level <= [[$tech findLayer $top_routing_layer] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set covered 0
  foreach obstruction [$lane_master getObstructions] {
    if {[$obstruction getTechLayer] eq $layer && [$obstruction xMin] <= 0 && [$obstruction xMax] >= [$lane_master getWidth] &&
        [$obstruction yMax] >= [$lane_master getHeight] && [microns [$obstruction yMin]] <= 2.0} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend unobstructed [$layer getName]
  }
}
result lane_obstructions [expr {[llength $unobstructed] == 0}] \
  "the lane's abstract obstructs its outline on Metal1 to $top_routing_layer, open on [expr {[llength $unobstructed] ? [join $unobstructed {, }] : "none"}]"

# Routing layers, in the database and in the flow's settings
set lowest [$tech findRoutingLayer [$block getMinRoutingLayer]]
set highest [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
result routing_layers [expr {$lowest ne "NULL" && $highest ne "NULL" && [$block getMinRoutingLayer] >= 1 &&
                             [$block getMaxRoutingLayer] == $top_level}] \
  "signals routed on [expr {$lowest eq "NULL" ? "-" : [$lowest getName]}] to [expr {$highest eq "NULL" ? "-" : [$highest getName]}], within Metal1 to $top_routing_layer"

# Interleave network and sequencer at the hub's south-east corner, above
# u_lane2's pin window. The fence that put them there is dissolved after
# global placement, so the cells themselves are measured.
lassign [dict get $windows u_lane2] window2_left window2_bottom window2_right window2_top
set cluster [list [expr {$notch_x - $cluster_reach}] $lane2_top $notch_x [expr {$lane2_top + $cluster_reach}]]
set members 0
set inside 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {![string match u_interleave.* [$inst getName]] && ![string match u_sequencer.* [$inst getName]]} continue
  incr members
  lassign [box_microns [$inst getBBox]] left bottom right top
  set sum_x [expr {$sum_x + ($left + $right) / 2}]
  set sum_y [expr {$sum_y + ($bottom + $top) / 2}]
  if {$left >= [lindex $cluster 0] && $right <= [lindex $cluster 2] && $bottom >= [lindex $cluster 1] && $top <= [lindex $cluster 3]} {
    incr inside
  }
}
set share [expr {$members ? 100.0 * $inside / $members : 0.0}]
set centre_x [expr {$members ? $sum_x / $members : 0.0}]
set centre_y [expr {$members ? $sum_y / $members : 0.0}]
result cluster_place [expr {$members > 0 && $share >= $cluster_share && $centre_x > $window2_left - $cluster_reach / 2 &&
                            $centre_x < $notch_x && $centre_y > $lane2_top && $centre_y < $lane2_top + $cluster_reach / 2}] \
  [format "%.1f%% of %d cells of u_interleave and u_sequencer within %.0f um of the corner at (%.2f, %.2f), centre (%.2f, %.2f), u_lane2's window %.2f to %.2f um" \
     $share $members $cluster_reach $notch_x $lane2_top $centre_x $centre_y $window2_left $window2_right]

# TopMetal2 lines over 5 um wide keep 5 um to their neighbors where they run
# side by side for over 50 um (TM2.bR)
set tm2 [$tech findLayer TopMetal2]
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2} {
        lappend shapes [box_microns $box]
      }
    }
  }
}
set wide 0
set tightest 1e9
set faults {}
foreach shape $shapes {
  lassign $shape left bottom right top
  if {min($right - $left, $top - $bottom) > $tm2_wide} {
    incr wide
  }
}
for {set i 0} {$i < [llength $shapes]} {incr i} {
  lassign [lindex $shapes $i] left bottom right top
  set width [expr {min($right - $left, $top - $bottom)}]
  for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
    lassign [lindex $shapes $j] other_left other_bottom other_right other_top
    set other_width [expr {min($other_right - $other_left, $other_top - $other_bottom)}]
    if {max($width, $other_width) <= $tm2_wide} continue
    set run_x [expr {min($right, $other_right) - max($left, $other_left)}]
    set run_y [expr {min($top, $other_top) - max($bottom, $other_bottom)}]
    if {$run_x > 0 && $run_y > 0} continue
    if {$run_x > $tm2_run} {
      set space [expr {max($bottom, $other_bottom) - min($top, $other_top)}]
    } elseif {$run_y > $tm2_run} {
      set space [expr {max($left, $other_left) - min($right, $other_right)}]
    } else {
      continue
    }
    set tightest [expr {min($tightest, $space)}]
    if {$space < $tm2_space - 1e-3} {
      lappend faults [format "(%.2f, %.2f) and (%.2f, %.2f) %.2f um apart" $left $bottom $other_left $other_bottom $space]
    }
  }
}
result tm2_spacing [expr {[llength $shapes] > 0 && [llength $faults] == 0}] \
  [format "%d TopMetal2 lines, %d over %.0f um wide, closest parallel run %.2f um apart, %d too close %s" \
     [llength $shapes] $wide $tm2_wide $tightest [llength $faults] [lrange $faults 0 2]]

# Every supply pin of every lane reached from TopMetal2
proc placed_box {inst box} {
  lassign [box_microns [$inst getBBox]] left bottom right top
  lassign [box_microns $box] box_left box_bottom box_right box_top
  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  switch [$inst getOrient] {
    R0   {return [list [expr {$left + $box_left}] [expr {$bottom + $box_bottom}] [expr {$left + $box_right}] [expr {$bottom + $box_top}]]}
    MX   {return [list [expr {$left + $box_left}] [expr {$top - $box_top}] [expr {$left + $box_right}] [expr {$top - $box_bottom}]]}
    MY   {return [list [expr {$right - $box_right}] [expr {$bottom + $box_bottom}] [expr {$right - $box_left}] [expr {$bottom + $box_top}]]}
    R180 {return [list [expr {$right - $box_right}] [expr {$top - $box_top}] [expr {$right - $box_left}] [expr {$top - $box_bottom}]]}
  }
  error "[$inst getName] has orientation [$inst getOrient]"
}
set supply_pins 0
set dry_pins {}
foreach net_name {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getTopLayer] getName] eq "TopMetal2"} {
        lappend vias [box_microns $box]
      }
    }
  }
  foreach name [dict keys $lanes] {
    set inst [dict get $lanes $name]
    set mterm [$lane_master findMTerm $net_name]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr supply_pins
        lassign [placed_box $inst $box] left bottom right top
        set joined 0
        foreach via $vias {
          lassign $via via_left via_bottom via_right via_top
          if {$via_left < $right && $via_right > $left && $via_bottom < $top && $via_top > $bottom} {
            set joined 1
            break
          }
        }
        if {!$joined} {
          lappend dry_pins [format "%s/%s at %.2f um" $name $net_name $left]
        }
      }
    }
  }
}
result lane_supply [expr {$supply_pins > 0 && [llength $dry_pins] == 0}] \
  "$supply_pins TopMetal1 supply pins on the lanes, [llength $dry_pins] without a via from TopMetal2 [lrange $dry_pins 0 2]"

# Scan flops
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]] ||
      [string match sg13g2_dllrq* [$master getName]]} continue
  incr flops
  if {![string match sg13g2_sdf* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
result scan_flops [expr {$flops > 0 && [llength $plain] == 0}] \
  "[expr {$flops - [llength $plain]}] of $flops flops are scan flops [lrange $plain 0 2]"

# Scan chains, traced through the database from scan_out back to scan_in.
# Repair may put buffers, delay cells or inverter pairs on any scan net.
proc scan_source {net} {
  set inverted 0
  for {set hops 0} {$net ne "NULL" && $hops < 100} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverted]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName] -> kind]} {
      return [list pin $driver $inverted]
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inverted]
}

set chain_ports {16 17 18 19}
set spare_flops 0
set scan_flops {}
set lockup_count 0
set enable_faults {}
set data_faults {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_dllrq* $master_name]} {
    incr lockup_count
  }
  if {![string match sg13g2_sdf* $master_name]} continue
  set name [$inst getName]

  # Leave out the grade's spare flops, which stay off the chains with their
  # scan inputs tied, as the spare check asks
  if {[string match spare_* $name]} {
    incr spare_flops
    continue
  }
  dict set scan_flops $name 0
  if {[scan_source [[$inst findITerm SCE] getNet]] ne {port scan_en 0}} {
    lappend enable_faults $name
  }
  if {[lindex [scan_source [[$inst findITerm SCD] getNet]] 0] eq "none"} {
    lappend data_faults $name
  }
}
result scan_enable [expr {[dict size $scan_flops] > 0 && [llength $enable_faults] == 0}] \
  "[expr {[dict size $scan_flops] - [llength $enable_faults]}] of [dict size $scan_flops] SCE pins on scan_en [lrange $enable_faults 0 2]"
result scan_data [expr {[dict size $scan_flops] > 0 && [llength $data_faults] == 0}] \
  "[expr {[dict size $scan_flops] - [llength $data_faults]}] of [dict size $scan_flops] SCD pins driven [lrange $data_faults 0 2]"

set lengths {}
set lockups_seen 0
set sync_faults {}
foreach k $chain_ports {
  set scan_out [$block findBTerm scan_out\[$k\]]
  if {$scan_out eq "NULL" || [$block findBTerm scan_in\[$k\]] eq "NULL"} {
    result scan_chain_$k 0 "port scan_in\[$k\] or scan_out\[$k\] missing"
    continue
  }
  set flops 0
  set lockups 0
  set successor ""
  set fault ""
  lassign [scan_source [$scan_out getNet]] kind source inverted
  for {set steps 0} {$steps <= [dict size $scan_flops] + $lockup_count} {incr steps} {
    if {$inverted} {
      set fault "inverted ahead of $successor"
      break
    }
    if {$kind eq "port" && $source eq "scan_in\[$k\]"} break
    if {$kind ne "pin"} {
      set fault "reaches [expr {$kind eq "port" ? $source : "no driver"}] ahead of [expr {$successor eq "" ? "scan_out" : $successor}]"
      break
    }
    set inst [$source getInst]
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(.*)\.stage1(\$.*)?$} $name -> prefix suffix] && $successor ne "$prefix.stage2$suffix"} {
      lappend sync_faults "$name before [expr {$successor eq "" ? "scan_out\[$k\]" : $successor}]"
    }
    if {[string match sg13g2_sdf* $master_name] && [[$source getMTerm] getName] eq "Q"} {
      if {[dict get $scan_flops $name]} {
        set fault "$name is passed twice"
        break
      }
      dict set scan_flops $name 1
      incr flops
      set input SCD
    } elseif {[string match sg13g2_dllrq* $master_name]} {
      incr lockups
      if {[[$inst findITerm GATE_N] getNet] eq "NULL" || [lindex [scan_source [[$inst findITerm RESET_B] getNet]] 0] eq "none"} {
        set fault "lockup $name has an open gate or reset"
        break
      }
      set input D
    } else {
      set fault "reaches $name/[[$source getMTerm] getName] ($master_name)"
      break
    }
    set successor $name
    lassign [scan_source [[$inst findITerm $input] getNet]] kind source inverted
  }
  if {$fault eq "" && ($kind ne "port" || $source ne "scan_in\[$k\]")} {
    set fault "does not end within [expr {[dict size $scan_flops] + $lockup_count}] steps"
  }
  lappend lengths $flops
  incr lockups_seen $lockups
  result scan_chain_$k [expr {$fault eq "" && $flops > 0}] \
    "scan_in\[$k\] to scan_out\[$k\] through $flops flops and $lockups lockups $fault"
}

set unchained [dict keys [dict filter $scan_flops value 0]]
result scan_coverage [expr {[llength $unchained] == 0 && $lockups_seen == $lockup_count}] \
  "[expr {[dict size $scan_flops] - [llength $unchained]}] of [dict size $scan_flops] scan flops and $lockups_seen of $lockup_count lockups on the chains, $spare_flops spare flops left off [lrange $unchained 0 2]"
set sorted [lsort -integer $lengths]
set shortest [expr {[llength $sorted] ? [lindex $sorted 0] : 0}]
set longest [expr {[llength $sorted] ? [lindex $sorted end] : 0}]
result scan_balance [expr {[llength $lengths] == [llength $chain_ports] && $longest - $shortest <= 1 && $shortest > 0}] \
  "chain lengths [join $lengths {, }], at most one apart"
result scan_synchronizers [expr {[llength $sync_faults] == 0}] \
  "every first stage shifts into its own second stage, [llength $sync_faults] faults [lrange $sync_faults 0 2]"

# Lane chains wired between the top's ports and each lane's pins
set wiring_faults {}
foreach lane {0 1 2 3} {
  set inst [$block findInst u_lane$lane]
  for {set i 0} {$i < 4} {incr i} {
    set k [expr {4 * $lane + $i}]
    lassign [scan_source [[$inst findITerm scan_in\[$i\]] getNet]] kind source inverted
    if {$kind ne "port" || $source ne "scan_in\[$k\]" || $inverted} {
      lappend wiring_faults "u_lane$lane/scan_in\[$i\]"
    }
    lassign [scan_source [[$block findBTerm scan_out\[$k\]] getNet]] kind source inverted
    if {$kind ne "pin" || [$source getInst] ne $inst || [[$source getMTerm] getName] ne "scan_out\[$i\]" || $inverted} {
      lappend wiring_faults "scan_out\[$k\]"
    }
  }
}
result scan_lane_chains [expr {[llength $wiring_faults] == 0}] \
  "scan_in\[4L+i\] to u_laneL's chain i to scan_out\[4L+i\] for 16 chains, [llength $wiring_faults] miswired [lrange $wiring_faults 0 3]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]

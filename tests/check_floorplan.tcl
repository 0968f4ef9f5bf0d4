# Lane floorplan and scan check

set odb_file [expr {[info exists ::env(LANE_ODB)] ? $::env(LANE_ODB) : "build/pds_lane/4_place.odb"}]
puts "check_floorplan: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  puts "FAIL read: $message"
  puts "0 passed, 1 failed"
  exit 1
}
set block [ord::get_db_block]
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

proc overlaps {box left bottom right top} {
  return [expr {[microns [$box xMin]] < $right && [microns [$box xMax]] > $left &&
                [microns [$box yMin]] < $top && [microns [$box yMax]] > $bottom}]
}

# Targets
set target_utilization 52.0
set utilization_tolerance 0.5
set channel_target 130.0
set channel_tolerance 1.0
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set signal_pin_layers {Metal2 Metal4}
set supply_pin_layer TopMetal1
set top_routing_layer Metal5

set die [$block getDieArea]
set core [$block getCoreArea]
set lane_width [microns [$die dx]]
set lane_height [microns [$die dy]]
puts [format "check_floorplan: lane %.2f x %.2f um" $lane_width $lane_height]

# Lane outline on the track and row grid of mirrored copies
result outline_grid [expr {abs($lane_width / 0.96 - round($lane_width / 0.96)) < 1e-6 &&
                           abs($lane_height / 7.56 - round($lane_height / 7.56)) < 1e-6}] \
  [format "width %.2f um (pitch 0.96), height %.2f um (pitch 7.56)" $lane_width $lane_height]

# Utilization of cells and SRAMs over the core
set cell_area 0.0
set sram_area 0.0
set srams {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.2f%% (%d cells, %.0f um2, and SRAMs %.0f um2 over %.0f um2), target %.1f +/- %.1f" \
     $utilization $cells $cell_area $sram_area $core_area $target_utilization $utilization_tolerance]

# SRAM rows, with every signal pin facing the logic band
result sram_count [expr {[llength $srams] == 4}] "[llength $srams] instances of $sram_master"
set north {}
set south {}
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  set orientation [$inst getOrient]
  set pin_low 1e9
  set pin_high -1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set pin_low [expr {min($pin_low, [microns [$pin_box yMin]])}]
    set pin_high [expr {max($pin_high, [microns [$pin_box yMax]])}]
  }
  if {[microns [$box yMax]] > $lane_height / 2} {
    lappend north $inst
    result sram_north_$name [expr {$orientation eq "R0" && $lane_height - [microns [$box yMax]] < 3.78 &&
                                   $pin_high <= [microns [$box yMin]] + 1.0}] \
      [format "%s, top edge %.2f um below the lane's, pins up to %.2f um over its bottom edge" \
         $orientation [expr {$lane_height - [microns [$box yMax]]}] [expr {$pin_high - [microns [$box yMin]]}]]
  } else {
    lappend south $inst
    result sram_south_$name [expr {$orientation eq "MX" && [microns [$box yMin]] < 3.78 &&
                                   $pin_low >= [microns [$box yMax]] - 1.0}] \
      [format "%s, bottom edge %.2f um above the lane's, pins down to %.2f um under its top edge" \
         $orientation [microns [$box yMin]] [expr {[microns [$box yMax]] - $pin_low}]]
  }
}
result sram_rows [expr {[llength $north] == 2 && [llength $south] == 2}] \
  "[llength $north] SRAMs in the north row, [llength $south] in the south row"

# Pin channel between the north SRAMs, at the lane's centre
if {[llength $north] == 2} {
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $north] west east
  set channel_left [microns [[$west getBBox] xMax]]
  set channel_right [microns [[$east getBBox] xMin]]
  set channel_bottom [expr {max([microns [[$west getBBox] yMin]], [microns [[$east getBBox] yMin]])}]
} else {
  set channel_left 0.0
  set channel_right 0.0
  set channel_bottom $lane_height
}
set channel_width [expr {$channel_right - $channel_left}]
set channel_centre [expr {($channel_left + $channel_right) / 2}]
result channel_width [expr {abs($channel_width - $channel_target) <= $channel_tolerance &&
                            abs($channel_centre - $lane_width / 2) <= 1.0}] \
  [format "%.2f um wide from %.2f to %.2f um, centre %.2f um off the lane's" \
     $channel_width $channel_left $channel_right [expr {$channel_centre - $lane_width / 2}]]

set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [microns [$box xMin]] <= $channel_left && [microns [$box xMax]] >= $channel_right &&
      [microns [$box yMin]] <= $channel_bottom && [microns [$box yMax]] >= $lane_height} {
    set blocked 1
  }
}
result channel_blockage $blocked "a hard placement blockage covers the channel"

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[overlaps [$inst getBBox] $channel_left $channel_bottom $channel_right $lane_height]} {
    lappend intruders [$inst getName]
  }
}
result channel_free [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells in the channel [lrange $intruders 0 4]"

# Ports in the pin window at the top of the channel
set signal_ports 0
set outside {}
set wrong_layer {}
set supply_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend wrong_layer $name
        }
      }
    }
    lappend supply_ports $name
    continue
  }
  incr signal_ports
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_pin_layers} {
        lappend wrong_layer $name
      }
      if {[microns [$box yMax]] < $lane_height - 1e-3 || [microns [$box xMin]] < $channel_left ||
          [microns [$box xMax]] > $channel_right} {
        lappend outside $name
      }
    }
  }
}
result pin_window [expr {$signal_ports > 0 && [llength $outside] == 0}] \
  "$signal_ports signal ports, [llength $outside] outside the window [lrange $outside 0 4]"
result pin_layers [expr {[llength $wrong_layer] == 0 && [llength $supply_ports] == 2}] \
  "signal pins on [join $signal_pin_layers {, }], supply pins [join $supply_ports {, }] on $supply_pin_layer, [llength $wrong_layer] off layer [lrange $wrong_layer 0 4]"

# Routing layers, in the database and in the flow's settings
set tech [ord::get_db_tech]
set lowest [$tech findRoutingLayer [$block getMinRoutingLayer]]
set highest [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
result routing_layers [expr {$lowest ne "NULL" && $highest ne "NULL" && [$block getMinRoutingLayer] >= 1 &&
                             [$block getMaxRoutingLayer] == $top_level}] \
  "signals routed on [expr {$lowest eq "NULL" ? "-" : [$lowest getName]}] to [expr {$highest eq "NULL" ? "-" : [$highest getName]}], within Metal1 to $top_routing_layer"

set ::env(CORNER) slow
source flow/platform.tcl
result flow_layers [expr {[lindex $signal_layers end] eq $top_routing_layer &&
                          [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel] >= 1 &&
                          [lsort $pin_layers] eq [lsort $signal_pin_layers]}] \
  "flow settings: signals [join $signal_layers -], pins [join $pin_layers {, }]"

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

set chain_ports {0 1 2 3}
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

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]

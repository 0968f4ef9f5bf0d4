# Top detailed route

source flow/platform.tcl
source flow/checks.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
set lane_views $::env(LANE_VIEWS)

# Load both corners with the lane's views, and the constraints against the
# built tree
read_liberty $lane_views/pds_lane_slow.lib
foreach lib [dict get $corner_libs fast] {
  if {[string match RM_* $lib]} {
    read_liberty $::env(KIT_DIR)/$lib.lib
  } else {
    read_liberty $platform_dir/lib/$lib.lib
  }
}
read_liberty $lane_views/pds_lane_fast.lib
read_db $build_dir/6_groute.odb
set ::clock_tree_built 1
read_flow_sdc constraints/pds_top.func.sdc
foreach scene {slow fast} {
  define_scene $scene -mode default -liberty [list {*}[dict get $corner_libs $scene] pds_lane_$scene]
}
set_platform_rc {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Route globally again for the guides, with the global route stage's layers
# and adjustments
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set adjustments {Metal2 0.25 Metal3 0.3 Metal4 0.1 Metal5 0.1}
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

# Route every signal on Metal2 to Metal5. The router's own iterations are
# capped: in run T12 the last 3 markers stood from iteration 27 to 43, with
# iterations of up to 27 minutes. Markers left after the cap are cleared by
# routing again from scratch their nets and every net with a wire within a
# margin of a marker, three rounds at most, the margin growing each round.
# Release 1.5's run R4 kept one short between two nets over three rounds
# that routed only those two nets again.
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter 24 \
  -drc_report_iter_step 4 -save_guide_updates -verbose 1

# Count the router's markers, and name the signal nets they touch and the
# markers' boxes in database units
proc read_markers {file} {
  set markers 0
  set nets {}
  set boxes {}
  if {[file exists $file]} {
    set drc [open $file]
    set text [read $drc]
    close $drc
    set markers [regexp -all -line {^violation type} $text]
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    foreach {- x0 y0 x1 y1} [regexp -all -inline \
        {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      lappend boxes [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $units)}}]
    }
    if {[llength $boxes] != $markers} {
      error "read [llength $boxes] boxes for $markers markers in $file"
    }
  }
  return [list $markers $nets $boxes]
}

# Name the signal nets with a wire shape that touches any of the boxes grown
# by the margin (database units)
proc nets_near {block boxes margin} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set hit 0
    while {!$hit && [$itr getNextPath $path]} {
      set item [odb::dbWirePathShape]
      while {!$hit && [$itr getNextShape $item]} {
        set shape [[$item cget -shape] getBox]
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$shape xMax] >= $x0 - $margin && [$shape xMin] <= $x1 + $margin &&
              [$shape yMax] >= $y0 - $margin && [$shape yMin] <= $y1 + $margin} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

lassign [read_markers $reports/7_route_drc.rpt] markers marker_nets marker_boxes
puts "route: $markers routing markers left"

set units [$block getDbUnitsPerMicron]
set margins {3 8 15}
for {set round 1} {$round <= 3 && $markers > 0} {incr round} {
  set margin [lindex $margins [expr {$round - 1}]]
  foreach name [nets_near $block $marker_boxes [expr {$margin * $units}]] {
    if {$name ni $marker_nets} {
      lappend marker_nets $name
    }
  }
  set cleared 0
  foreach name $marker_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "route: round $round routes $cleared nets again, those within $margin um of $markers markers"
  if {$cleared == 0} break
  detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter 24 \
    -save_guide_updates -verbose 1
  lassign [read_markers $reports/7_route_drc.rpt] markers marker_nets marker_boxes
  puts "route: $markers routing markers left after round $round"
}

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
  detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter 24 -save_guide_updates -verbose 1
}
if {$antenna_nets > 0} {
  tee -variable antenna_log [list check_antennas -report_file $reports/7_route_antenna.rpt]
  regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
}
lassign [read_markers $reports/7_route_drc.rpt] markers marker_nets marker_boxes
puts "route: $markers routing markers and $antenna_nets antenna nets left"

write_db $build_dir/7_route.odb
puts "route: wrote $build_dir/7_route.odb"

# Report timing on the extracted routes at both corners
extract_platform_parasitics $reports/7_route {slow fast}

# Read the constraints again, so that the port budgets count from the
# registers' mean arrival on the routed wires, as sign-off counts them
read_flow_sdc constraints/pds_top.func.sdc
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

# The markers are judged by route_check.tcl in a session of its own, which
# reads the written database again. In release 1.5's run R5 this session's
# router kept one short that no shape of the written database makes: a new
# session found 0 markers on it, with the same wire length and vias.
if {$markers > 0} {
  puts "route: $markers markers left in this session, for route_check.tcl to judge"
}

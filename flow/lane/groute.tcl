# Lane global route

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
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_flow_sdc constraints/pds_lane.func.sdc
foreach scene {slow fast} {
  define_scene $scene -mode default -liberty [dict get $corner_libs $scene]
}
set_platform_rc {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file delete $reports/6_groute_congestion.rpt

# Route signals on Metal1 to Metal5. Metal1 keeps little beside the rails and
# the cells' pins, so it is derated most. Metal2 keeps 65% of its tracks,
# because the pin channel carries every port wire on Metal2 and Metal4 and
# was sized for that share. At 0.65 the port wires overflowed the channel and
# spilled over the north SRAMs.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set adjustments {Metal1 0.8 Metal2 0.35 Metal3 0.4 Metal4 0.1 Metal5 0.1}
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "groute: layer adjustments $adjustments"

# Route, and keep the congested result for the report rather than stopping
tee -variable route_log [list global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $reports/6_groute_congestion.rpt -verbose]

# Pick the per-layer usage and overflow out of the router's table
set table {}
set total_overflow 0
foreach line [split $route_log \n] {
  if {[regexp {^(Metal\d|Total)\s+(\d+)\s+(\d+)\s+([\d.]+%)\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer resource demand usage horizontal vertical overflow]} {
    lappend table [format "%-8s %10s %10s %8s %6s / %-6s %8s" $layer $resource $demand $usage $horizontal $vertical $overflow]
    if {$layer eq "Total"} {
      set total_overflow $overflow
    }
  }
}
if {![llength $table]} {
  error "no usage table in the global router's output"
}

# Sum the overflow of the congested grid cells in the pin channel, over the
# SRAM rows and in the logic band. The channel is the floorplan's one
# blockage, and the band is where rows remain.
set dbu [$block getDbUnitsPerMicron]
set channel [[lindex [$block getBlockages] 0] getBBox]
set band_bottom 1e9
set band_top 0
foreach row [$block getRows] {
  set band_bottom [expr {min($band_bottom, double([[$row getBBox] yMin]) / $dbu)}]
  set band_top [expr {max($band_top, double([[$row getBBox] yMax]) / $dbu)}]
}
set places {}
set markers {}
if {[file exists $reports/6_groute_congestion.rpt]} {
  set congestion [open $reports/6_groute_congestion.rpt]
  set markers [read $congestion]
  close $congestion
}
foreach line [split $markers \n] {
  regexp {violation type: (\w+) congestion} $line -> direction
  regexp {overflow:(\d+)} $line -> overflow
  if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} continue
  set x [expr {($x0 + $x1) / 2 * $dbu}]
  set y [expr {($y0 + $y1) / 2}]
  if {$x >= [$channel xMin] && $x <= [$channel xMax] && $y * $dbu >= [$channel yMin]} {
    set place "pin channel"
  } elseif {$y > $band_top} {
    set place "north SRAM row"
  } elseif {$y < $band_bottom} {
    set place "south SRAM row"
  } else {
    set place "logic band"
  }
  dict incr places "$place, [string tolower $direction]" $overflow
}
set lines [list [format "%-8s %10s %10s %8s %15s %8s" Layer Resource Demand Usage "Max H / V" Overflow] {*}$table]
dict for {place overflow} $places {
  lappend lines "Overflow in the $place: $overflow"
}
if {![dict size $places]} {
  lappend lines "No congested grid cells"
}
set report [open $reports/6_groute_overflow.rpt w]
puts $report [join $lines \n]
close $report
foreach line $lines {
  puts "groute: $line"
}

# Report timing on the global routes at both corners
proc report_slacks {stage} {
  set lines {}
  foreach scene {slow fast} {
    foreach side {max min} {
      set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
      set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
      lappend lines [format "%s, %s %s: worst slack %.3f ns, tns %.3f ns" $stage $scene \
        [expr {$side eq "max" ? "setup" : "hold"}] [expr {$worst * 1e9}] [expr {$total * 1e9}]]
    }
  }
  foreach line $lines {
    puts "groute: $line"
  }
  return $lines
}
estimate_parasitics -global_routing
set lines [report_slacks "global route"]

# Repair slew, setup and hold on the global routes, then route again. Slew
# keeps a fifth of each limit, because an SRAM data pin came out at 0.632 ns
# against its 0.595 after routing. Setup keeps 0.4 ns, because sign-off read
# 0.36 ns less than this stage's estimate on the worst path. Hold keeps
# 0.15 ns, because the port registers' hold budget counts from the mean
# arrival, and the routed wires took 0.1 ns more of it than the global routes.
# Repair inside an incremental route made no progress in 7 minutes, while a
# second full route takes seconds.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0.4
repair_timing -hold -hold_margin 0.15
global_connect
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50
estimate_parasitics -global_routing
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
puts "groute: hold repair added $added"
lappend lines "hold repair added $added" {*}[report_slacks "after hold repair"]
set report [open $reports/6_groute_wns.rpt w]
puts $report [join $lines \n]
close $report
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/6_groute_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 3 > $reports/6_groute_hold_$scene.rpt
}

# Report the registers' clock arrivals on the global routes, and the SRAM
# clock pins' advance on their mean
set lines {}
set latencies [dict get [::clock_arrival::latencies $sram_master] core_clk]
foreach scene {slow fast} {
  set times [lsort -real [lmap corners [dict values $latencies] {dict get $corners $scene}]]
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set low [lindex $times [expr {int(0.01 * $count)}]]
  set high [lindex $times [expr {int(0.99 * $count)}]]
  lappend lines [format "global route %s registers: %d pins, mean %.3f ns, min %.3f, max %.3f, spread %.3f, 1%% to 99%% %.3f" \
    $scene $count [expr {$mean * 1e9}] [expr {[lindex $times 0] * 1e9}] [expr {[lindex $times end] * 1e9}] \
    [expr {([lindex $times end] - [lindex $times 0]) * 1e9}] [expr {($high - $low) * 1e9}]]
  foreach pin [get_pins */A_CLK] {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $scene]
    lappend lines [format "global route %s %s: %.3f ns, %.3f ns ahead of the registers' mean" \
      $scene [get_full_name $pin] [expr {$arrival * 1e9}] [expr {($mean - $arrival) * 1e9}]]
  }
}
set report [open $reports/6_groute_arrivals.rpt w]
puts $report [join $lines \n]
close $report
foreach line $lines {
  puts "groute: $line"
}

write_db $build_dir/6_groute.odb
puts "groute: wrote $build_dir/6_groute.odb"

# Stop on overflow, which detailed routing would not clear
if {$total_overflow > 0} {
  error "global route left $total_overflow overflow"
}

# Top global route

source flow/platform.tcl
source flow/checks.tcl
source flow/top/arrivals.tcl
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
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_flow_sdc constraints/pds_top.func.sdc
foreach scene {slow fast} {
  define_scene $scene -mode default -liberty [list {*}[dict get $corner_libs $scene] pds_lane_$scene]
}
set_platform_rc {slow fast}
set_wire_rc -clock -layer Metal5
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put a diode beside each gate that a lane drives. The lane's abstract
# carries no antenna areas, so the router can't see a long top wire's ratio
# at a top gate whose driver is a lane's. With diodes beside the lanes'
# inputs too, about 1,000 more cells stood in the rows at the pin windows,
# and detailed routing still had 627 shorts after 11 iterations, so the
# lanes' inputs have none.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "pds_lane"} continue
  foreach pin [$lane getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$pin isOutputSignal]} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
      lassign [$sink getAvgXY] found x y
      set diode [odb::dbInst_create $block $diode_master lane_diode_$diodes]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "groute: $diodes diodes at gates that lanes drive"

# Route signals on Metal2 to Metal5 in the top's own region. The lanes'
# abstracts block Metal1 to TopMetal1, so no wire crosses a lane. With the
# lane's derating of 0.35 on Metal2 and 0.4 on Metal3, the spines left by the
# 1,088.64 um lane overflowed by 14 after repair.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set adjustments {Metal2 0.25 Metal3 0.3 Metal4 0.1 Metal5 0.1}
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "groute: layer adjustments $adjustments"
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
set report [open $reports/6_groute_overflow.rpt w]
puts $report [join $table \n]
close $report
foreach line $table {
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

# Repair on the global routes, then route again. Slew keeps a fifth of the
# 0.6 ns that placement held, because a lane's scan_out pin drove 0.24 pF of
# top wire with a 0.75 ns slew and missed its output budget by 0.27 ns after
# routing. Setup keeps 0.2 ns, because with 0.05 ns sign-off of run T11
# still missed it by 0.33 ns. Hold is repaired next, in a session of the fast
# corner alone.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set_max_transition 0.6 [current_design]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.2 -skip_buffering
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
puts "groute: repair added $added"
lappend lines "repair added $added" {*}[report_slacks "after setup repair"]
set report [open $reports/6_groute_wns.rpt w]
puts $report [join $lines \n]
close $report
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/6_groute_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 3 > $reports/6_groute_hold_$scene.rpt
}

foreach line [report_arrivals "global route" {slow fast} $reports/6_groute_arrivals.rpt] {
  puts "groute: $line"
}
foreach scene {slow fast} {
  set paths [find_timing_paths -path_delay max -scenes $scene -to [get_ports ras_ready]]
  puts [format "groute: ras_ready setup slack %.3f ns at the %s corner" [get_property [lindex $paths 0] slack] $scene]
}

write_db $build_dir/6_1_groute.odb
puts "groute: wrote $build_dir/6_1_groute.odb"

# Stop on overflow, which detailed routing would not clear
if {$total_overflow > 0} {
  error "global route left $total_overflow overflow"
}

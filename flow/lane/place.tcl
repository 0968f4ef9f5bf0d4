# Lane placement

source flow/platform.tcl
source flow/checks.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/3_pdn.odb
read_flow_sdc constraints/pds_lane.func.sdc
set_platform_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Buffer the ports
buffer_ports
global_connect

# Place the interleave input registers in rows at the logic band's top edge
# under the pin window, and hold them there through global placement. The
# top's one-cycle transfer to the far lanes leaves a grade's lane too little
# time for the 600 um that placement gave these registers otherwise. The top
# rows are skipped (IL_SKIP), because the port wires fan out of the pin
# channel there and overflowed global routing in trial P4. The
# placer's regions were no help here: gpl counted the band's edge into the
# region as fixed area and diverged (GPL-0305).
set held_registers {}
if {[info exists ::env(IL_ROWS)]} {
  set dbu [$block getDbUnitsPerMicron]
  set channel [[lindex [$block getBlockages] 0] getBBox]
  set reach [expr {round($::env(IL_REACH) * $dbu)}]
  set left [expr {[$channel xMin] - $reach}]
  set right [expr {[$channel xMax] + $reach}]
  set gap [expr {round($::env(IL_GAP) * $dbu)}]
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_reader\.il_(data|sel|valid)_q} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  foreach name [lsort -dictionary $names] {
    lappend held_registers [$block findInst $name]
  }
  set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
  set rows [lrange $rows $::env(IL_SKIP) [expr {$::env(IL_SKIP) + $::env(IL_ROWS) - 1}]]
  set index 0
  foreach entry $rows {
    set row [lindex $entry 1]
    set x $left
    while {$index < [llength $held_registers]} {
      set inst [lindex $held_registers $index]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $right} break
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex $entry 0]
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width + $gap}]
      incr index
    }
  }
  if {$index < [llength $held_registers]} {
    error "place: only $index of [llength $held_registers] interleave registers fit in $::env(IL_ROWS) rows"
  }
  puts [format "place: %d interleave registers held in %d rows from %.2f to %.2f um" \
    $index $::env(IL_ROWS) [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
}

# Place the cells once with the ports where the floorplan left them
set density 0.60
global_placement -skip_io -density $density

# Stitch the scan chains
source flow/scan_stitch.tcl
scan_stitch {0 1 2 3} $build_dir/reports/scan_chains.rpt

# Find the pin window again from the channel's blockage
set dbu [$block getDbUnitsPerMicron]
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "expected the pin channel's blockage alone, found [llength $blockages]"
}
set channel [[lindex $blockages 0] getBBox]
set window_inset 5.0
set window_left [expr {double([$channel xMin]) / $dbu + $window_inset}]
set window_right [expr {double([$channel xMax]) / $dbu - $window_inset}]
set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend port_names [$bterm getName]
  }
}

# Order the ports by the placed cells, then place the cells again
set_io_pin_constraint -pin_names $port_names -region top:$window_left-$window_right
place_pins -hor_layers Metal3 -ver_layers $pin_layers -min_distance 1 -min_distance_in_tracks
global_placement -timing_driven -density $density
global_connect
foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}

# Stop on a fault that later stages would only hide
check_macros
check_supply_pins
check_constraints
write_db $build_dir/4_1_place_gp.odb
puts "place: wrote $build_dir/4_1_place_gp.odb"

# Give each tied pin its own tie cell next to it
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set cell [lindex [split $tie /] 0]
  set library [get_name [get_property [get_lib_cells $cell] library]]
  repair_tie_fanout -separation 0 $library/$tie
}

# Repair slew, capacitance, fanout and long wires. The Liberty limit of
# 2.5 ns left chains of sg13g2_buf_1 on the high-fanout selects, which cost
# the worst path 2 ns and broke the limit at sign-off's corner, so repair
# holds every net to 0.6 ns.
estimate_parasitics -placement
set_max_transition 0.6 [current_design]
repair_design
global_connect

# Place the grade's spare groups, which the 115 MHz releases add by an ECO
if {[info exists ::env(SPARES)]} {
  source flow/grade/spares.tcl
  place_spares lane
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins

# Report timing at the slow corner, with ideal clocks
estimate_parasitics -placement
set reports $build_dir/reports
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3 > $reports/4_place_wns.rpt
report_tns -max -digits 3 >> $reports/4_place_wns.rpt
report_worst_slack -min -digits 3 >> $reports/4_place_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/4_place_hold.rpt
report_design_area
report_cell_usage -file $reports/4_place_cells.rpt

write_db $build_dir/4_place.odb
puts "place: wrote $build_dir/4_place.odb"

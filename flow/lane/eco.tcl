# Lane setup and hold repair on the routed database

source flow/platform.tcl
source flow/checks.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports

# Load both corners, the constraints against the built tree, and the routed
# wires of each corner as the timing session extracted them
foreach lib [dict get $corner_libs fast] {
  if {[string match RM_* $lib]} {
    read_liberty $::env(KIT_DIR)/$lib.lib
  } else {
    read_liberty $platform_dir/lib/$lib.lib
  }
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_flow_sdc constraints/pds_lane.func.sdc
foreach scene {slow fast} {
  define_scene $scene -mode default -liberty [dict get $corner_libs $scene]
}
set_platform_rc {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
foreach scene {slow fast} {
  read_spef -corner $scene $::env(ECO_SPEF_STEM)_$scene.spef
}

# Read the constraints again, so that the port budgets count from the
# registers' mean arrival on the routed wires, as sign-off counts them
read_flow_sdc constraints/pds_lane.func.sdc
puts [format "eco: setup %.3f ns, hold %.3f ns before repair" [worst_slack -max] [worst_slack -min]]

# Keep the rows clear for new cells, and start an incremental global route
# with the route stage's layers and adjustments
remove_fillers
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
dict for {layer adjustment} {Metal1 0.8 Metal2 0.35 Metal3 0.4 Metal4 0.1 Metal5 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set placed {}
set masters {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair setup, then hold, with margins over sign-off's bars, because the
# changed nets are timed on estimates here. Pin swaps and buffer removal
# change nets without changing a cell, so they are left out.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.25}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.1}]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -max_passes 20
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
puts [format "eco: setup %.3f ns, hold %.3f ns after repair, with estimates on the changed nets" [worst_slack -max] [worst_slack -min]]

# Collect the changed and new cells and their nets
set changed {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  dict incr changed [[$inst getMaster] getName]
  dict unset placed $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $touched} {
      lappend touched [$net getName]
    }
  }
}
set count [tcl::mathop::+ 0 {*}[dict values $changed]]
puts "eco: repair changed or added $count cells on [llength $touched] nets: $changed"

# Legalize the changed cells alone, with every other cell locked where it stands
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus [dict get $placed [$inst getName]]
  }
}
check_placement -verbose
global_connect

# Route the touched nets again from scratch
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_iterations 50
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
detailed_route -output_drc $reports/7_1_eco_drc.rpt -droute_end_iter 24 -save_guide_updates -verbose 1

# Count the router's markers
proc read_markers {file} {
  set markers 0
  if {[file exists $file]} {
    set drc [open $file]
    set markers [regexp -all -line {^violation type} [read $drc]]
    close $drc
  }
  return $markers
}
set markers [read_markers $reports/7_1_eco_drc.rpt]
puts "eco: $markers routing markers left"

# Repair antennas on the new wires, three rounds at most
set antenna_nets 0
for {set pass 1} {$pass <= 3} {incr pass} {
  tee -variable antenna_log [list check_antennas -report_file $reports/7_1_eco_antenna.rpt]
  set antenna_nets 0
  regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
  puts "eco: $antenna_nets nets over the antenna ratio before pass $pass"
  if {$antenna_nets == 0} break
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  global_connect
  detailed_route -output_drc $reports/7_1_eco_drc.rpt -droute_end_iter 24 -save_guide_updates -verbose 1
  set markers [read_markers $reports/7_1_eco_drc.rpt]
}

# Fill the rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins
check_name_clashes

write_db $::env(ECO_OUT_ODB)
puts "eco: wrote $::env(ECO_OUT_ODB) with $markers markers and $antenna_nets antenna nets"
if {$markers > 0} {
  error "the ECO route left $markers markers"
}
if {$antenna_nets > 0} {
  error "the ECO route left $antenna_nets nets over the antenna ratio"
}

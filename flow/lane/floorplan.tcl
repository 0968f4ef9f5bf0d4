# Lane floorplan

source flow/platform.tcl
source flow/checks.tcl
set build_dir $::env(BUILD_DIR)

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $build_dir/1_synth.v
link_design pds_lane
read_checked_sdc constraints/pds_lane.func.sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Drop the buffers that ABC added, since repair sizes every net again once the
# cells are placed
remove_buffers

# Swap every flop for its scan twin. This has to come before the power grid,
# because scan_replace crashes on IHP once the grid is built.
scan_replace
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_*df* [$master getName]]} continue
  incr flops
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr scan_flops
  }
}
puts "floorplan: $scan_flops of $flops flops are scan flops"

# Measure the cells and the SRAMs
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend srams [$inst getName]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected 4 instances of $sram_master, found [llength $srams]"
}
set sram_master_obj [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_master_obj getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_obj getHeight]) / $dbu}]
set sram_area [expr {4 * $sram_width * $sram_height}]

# Width from the two north SRAMs, the pin channel between them and the edge
# margins, rounded up to whole pairs of sites so that a mirrored copy stays on
# the track grid
set channel_width 130.0
set edge_margin 8.0
set lane_width [expr {0.96 * ceil((2 * $sram_width + $channel_width + 2 * $edge_margin) / 0.96 - 1e-6)}]
set margin_x [expr {($lane_width - 2 * $sram_width - $channel_width) / 2}]

# Height from the utilization target, counting cells and SRAMs over the core.
# Placement adds port buffers, tie cells and repair buffers to the scan
# netlist's cells, by the growth factor measured on the last placed lane. The
# height is rounded to whole pairs of rows, so that a mirrored copy keeps its
# rails on the row grid.
set target_utilization 0.52
set placement_growth 0.142
set placed_area [expr {$cell_area * (1 + $placement_growth)}]
set row_pair [expr {2 * $row_height}]
set lane_height [expr {$row_pair * round(($placed_area + $sram_area) / $target_utilization / $lane_width / $row_pair)}]

# Hold a grade's lane to the released outline
if {[info exists ::env(LANE_HEIGHT)]} {
  set lane_height $::env(LANE_HEIGHT)
}
set expected [expr {100 * ($placed_area + $sram_area) / $lane_width / $lane_height}]
puts [format "floorplan: cells %.0f um2 after scan, %.0f um2 expected placed, SRAMs %.0f um2" $cell_area $placed_area $sram_area]
puts [format "floorplan: lane %.2f x %.2f um, expected utilization %.1f%%" $lane_width $lane_height $expected]

# Make the core the whole lane
initialize_floorplan -site $site_name -die_area [list 0 0 $lane_width $lane_height] -core_area [list 0 0 $lane_width $lane_height]
make_platform_tracks
set_platform_rc

# Set the SRAM rows in from the lane's edges so that each pin edge lies on a
# row boundary, and keep one row clear of cells along it, because the rails
# straddle the row boundary and would touch the SRAM's Metal1
set margin_y [expr {$row_height * ceil($sram_height / $row_height - 1e-6) - $sram_height}]
set pin_halo $row_height
set north_y [expr {$lane_height - $margin_y - $sram_height}]
set band_bottom [expr {$margin_y + $sram_height + $pin_halo}]
set band_top [expr {$north_y - $pin_halo}]
set channel_left [expr {$margin_x + $sram_width}]
set channel_right [expr {$channel_left + $channel_width}]
puts [format "floorplan: SRAM margins %.2f um (x) and %.2f um (y), logic band %.2f to %.2f um" $margin_x $margin_y $band_bottom $band_top]
puts [format "floorplan: pin channel %.2f to %.2f um" $channel_left $channel_right]

# Place the north row with its pins facing down, and the south row mirrored
# with its pins facing up, both into the logic band. The SRAMs take the places
# in name order, which puts bank 0 in the north row.
set sites [list \
  [list $margin_x $north_y R0] \
  [list $channel_right $north_y R0] \
  [list $margin_x $margin_y MX] \
  [list $channel_right $margin_y MX]]
foreach name $srams site $sites {
  lassign $site x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.2f, %.2f) %s" $name $x $y $orientation]
}
check_macros

# Keep rows only in the logic band. Rows beside and under the SRAMs would
# carry rails that no strap reaches, and rails in the pin channel would put
# via stacks in the port wires' way.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [expr {double([$box yMin]) / $dbu}]
  if {$bottom < $band_bottom - 1e-3 || $bottom > $band_top - $row_height + 1e-3} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: removed $removed rows outside the band, [llength [$block getRows]] remain"

# Block the pin channel
create_blockage -region [list $channel_left $north_y $channel_right $lane_height]

# Put every port in the pin window at the top of the channel, on the two
# vertical layers that cross the SRAM row there
set window_inset 5.0
set window_left [expr {$channel_left + $window_inset}]
set window_right [expr {$channel_right - $window_inset}]
set port_names {}
foreach bterm [$block getBTerms] {
  lappend port_names [$bterm getName]
}
set_io_pin_constraint -pin_names $port_names -region top:$window_left-$window_right
place_pins -hor_layers Metal3 -ver_layers $pin_layers -min_distance 1 -min_distance_in_tracks
puts [format "floorplan: %d ports in the window %.2f to %.2f um" [llength $port_names] $window_left $window_right]

write_db $build_dir/2_floorplan.odb
puts "floorplan: wrote $build_dir/2_floorplan.odb"

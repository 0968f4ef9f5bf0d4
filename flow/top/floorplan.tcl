# Top floorplan

source flow/platform.tcl
source flow/checks.tcl
set build_dir $::env(BUILD_DIR)
set lane_views $::env(LANE_VIEWS)

# Read the netlist with the lane's abstract and timing view
read_lef $tech_lef
read_lef $cell_lef
read_lef $lane_views/pds_lane.lef
read_liberty $lane_views/pds_lane_$corner.lib
read_verilog $build_dir/1_synth.v
link_design pds_top
read_checked_sdc constraints/pds_top.func.sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drop the buffers that ABC added
remove_buffers

# Swap every flop for its scan twin, before the power grid as in the lane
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

# Find the four lanes
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pds_lane"} {
    lappend lanes [$inst getName]
  }
}
if {[lsort $lanes] ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  error "expected the lanes u_lane0 to u_lane3, found [lsort $lanes]"
}
set lane_master [[ord::get_db] findMaster pds_lane]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

# Find the lane's pin window on its north edge
set window_left 1e9
set window_right -1e9
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  set window_left [expr {min($window_left, double([$box xMin]) / $dbu)}]
  set window_right [expr {max($window_right, double([$box xMax]) / $dbu)}]
}
puts [format "floorplan: lane %.2f x %.2f um, pin window %.2f to %.2f um" $lane_width $lane_height $window_left $window_right]

# Size the L from the south arm. Channels and margins are whole pairs of
# sites across and the lanes' rows lie on whole pairs of rows, so that every
# lane, mirrored or not, stays on the track and row grid.
set site_pair 0.96
set row_pair [expr {2 * $row_height}]
set channel_width [expr {$site_pair * round(60.0 / $site_pair)}]
set margin_x [expr {$site_pair * round(30.0 / $site_pair)}]
set margin_y [expr {$row_pair * round(30.0 / $row_pair)}]
set die_width [expr {3 * $lane_width + 2 * $channel_width + 2 * $margin_x}]
set die_height [expr {$die_width / 2}]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
puts [format "floorplan: L %.2f x %.2f um, notch from (%.2f, %.2f), channels %.2f um, margins %.2f um (x) and %.2f um (y)" \
  $die_width $die_height $notch_x $notch_y $channel_width $margin_x $margin_y]

# Make the die and the core the L's bounding rectangle. The notch is blocked
# below rather than cut from the outline, because with a polygon outline the
# pin placer crashes on any edge constraint and the global placer counts the
# notch as fixed area in every region, so that it cannot place the fence.
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
make_platform_tracks
set_platform_rc

# Place the south arm's lanes in a row, and u_lane0 mirrored in the north-west
# quadrant at the north margin, so that its pin window faces u_lane1's across
# the west spine
set south_top [expr {$margin_y + $lane_height}]
set north_y [expr {$row_pair * floor(($die_height - $margin_y - $lane_height) / $row_pair)}]
set places [list \
  u_lane1 [list $margin_x $margin_y R0] \
  u_lane2 [list [expr {$margin_x + $lane_width + $channel_width}] $margin_y R0] \
  u_lane3 [list [expr {$margin_x + 2 * ($lane_width + $channel_width)}] $margin_y R0] \
  u_lane0 [list $margin_x $north_y MX]]
foreach {name place} $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.2f, %.2f) %s" $name $x $y $orientation]
}
check_macros
set lane2_x [expr {$margin_x + $lane_width + $channel_width}]
puts [format "floorplan: west spine %.2f um high, east spine %.2f um high" \
  [expr {$north_y - $south_top}] [expr {$notch_y - $south_top}]]

# Shorten the rows that reach into the notch to end 4.8 um short of its west
# edge. Cell wells reach past the cell outline, and the notch must stay empty.
set notch [list $notch_x $notch_y $die_width $die_height]
set notch_keepout [expr {5 * $site_pair}]
set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($notch_y * $dbu) || [$box xMax] <= round($notch_x * $dbu)} continue
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set row_sites [expr {int(floor(($notch_x - $notch_keepout - double($x) / $dbu) / $site_width + 1e-6))}]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$row_sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $row_sites [expr {round($site_width * $dbu)}]
  }
  incr shortened
}
puts "floorplan: $shortened rows shortened to 4.8 um from the notch's west edge"

# Keep two rows clear along the lanes and 4.8 um beside them, and drop the
# rows left in the channels and the margins beside the lanes. The lanes' rows
# reach their edges, so with 0.96 um the top's wells beside u_lane0 broke
# NW.b1, NBL.c and NBL.d (92 markers each in run T11). A row narrower than a
# TopMetal1 pitch and pair of the top's grid may get no strap, and its rails
# would float.
set strap_pitch 68.4
set strap_pair 12.0
cut_rows -halo_width_x [expr {5 * $site_pair}] -halo_width_y $row_pair -row_min_width [expr {$strap_pitch + $strap_pair}]
puts "floorplan: [llength [$block getRows]] rows after cutting around the lanes"

# Block the notch on every routing layer. Without rows it takes no cells, and
# it gets no placement blockage, because the global placer counts one into
# the fence below as fixed area and then never spreads the fence's cells.
set tech [ord::get_db_tech]
set blocked_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer {*}[lmap value $notch {expr {round($value * $dbu)}}]
  lappend blocked_layers [$layer getName]
}
puts "floorplan: notch blocked on [join $blocked_layers {, }]"

# Fence the interleave network, the selects and the sequencer at the hub's
# south-east corner, above u_lane2's pin window. The selects are unnamed
# after mapping, so they are found as the logic in front of the lanes' il_
# and ln_ pins.
set members {}
foreach inst [$block getInsts] {
  if {[string match {u_interleave.*} [$inst getName]] || [string match {u_sequencer.*} [$inst getName]]} {
    dict set members [$inst getName] 1
  }
}
foreach cell [get_fanin -to [get_pins {u_lane*/il_* u_lane*/ln_*}] -only_cells -flat] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict set members [$inst getName] 1
  }
}
set member_area 0.0
foreach name [dict keys $members] {
  set master [[$block findInst $name] getMaster]
  set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# In run T14 the router's markers gathered over the fence's bottom rows,
# right above u_lane2's pin window: after iteration 2, 3,842 of 7,744 in the
# 500 x 200 um there, and 1,949 in the fence's bottom 74 um alone (899 of
# them Metal2 shorts). Once hold repair was done the fence's cells covered
# 76% of its area. The fence is now
# sparser, and it starts above a band kept free of cells over the pin window,
# where the word wires turn to spread along the spines.
set cluster_density 0.4
set cluster_side [expr {sqrt($member_area / $cluster_density)}]
set cluster_width [expr {$site_pair * ceil($cluster_side / $site_pair)}]
set cluster_height [expr {$row_pair * ceil($cluster_side / $row_pair)}]
set window_band [expr {$row_pair * ceil(40.0 / $row_pair)}]
set cluster_bottom [expr {$south_top + $window_band}]
set band [list [expr {$lane2_x + $window_left - 60.0}] $south_top \
  [expr {$lane2_x + $window_right + 60.0}] $cluster_bottom]
odb::dbBlockage_create $block {*}[lmap value $band {expr {round($value * $dbu)}}]
puts [format "floorplan: no cells from (%.2f, %.2f) to (%.2f, %.2f) over u_lane2's pin window" {*}$band]

# Leave a strip along the notch's west edge for the blanker port's registers
# next to their pins.
set blanker_strip [expr {$site_pair * round(20.0 / $site_pair)}]
set cluster_right [expr {$notch_x - $blanker_strip}]
set cluster [list [expr {$cluster_right - $cluster_width}] $cluster_bottom $cluster_right [expr {$cluster_bottom + $cluster_height}]]
set region [odb::dbRegion_create $block cluster]
odb::dbBox_create $region {*}[lmap value $cluster {expr {round($value * $dbu)}}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region cluster]
foreach name [dict keys $members] {
  $group addInst [$block findInst $name]
}
puts [format "floorplan: %d cells (%.0f um2) fenced in %.2f x %.2f um at (%.2f, %.2f)" \
  [dict size $members] $member_area $cluster_width $cluster_height [lindex $cluster 0] [lindex $cluster 1]]
puts [format "floorplan: u_lane2's pin window spans %.2f to %.2f um" \
  [expr {$lane2_x + $window_left}] [expr {$lane2_x + $window_right}]]

# Place a group of ports evenly along one edge of the outline, centred on
# tracks and in name order
proc place_edge_ports {names edge position low high layer pitch} {
  set names [lsort -dictionary $names]
  set count [llength $names]
  set step [expr {$pitch * floor(($high - $low) / $count / $pitch)}]
  if {$step < 2 * $pitch} {
    error "[llength $names] ports do not fit on $edge between $low and $high um"
  }
  set start [expr {$pitch * ceil((($low + $high) - ($count - 1) * $step) / 2 / $pitch)}]
  set length 0.72
  set width 0.2
  foreach name $names {
    switch $edge {
      west   {set location [list [expr {$position + $length / 2}] $start]; set size [list $length $width]}
      notch  {set location [list [expr {$position - $length / 2}] $start]; set size [list $length $width]}
      south  {set location [list $start [expr {$position + $length / 2}]]; set size [list $width $length]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set start [expr {$start + $step}]
  }
  puts [format "floorplan: %d ports on the %s edge at %.2f um, %.2f to %.2f um, %s" $count $edge $position $low $high $layer]
}

# Group the ports by interface
set west_ports {}
set south_ports {}
set blanker_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    stg_*   {lappend south_ports $name}
    blk_*   {lappend blanker_ports $name}
    default {lappend west_ports $name}
  }
}

# Put the rasterizer, AXI4-Lite, clock, reset and scan ports on the west edge
# across the west spine, the stage ports on the south edge at the mouth of the
# channel between u_lane1 and u_lane2, and the blanker ports on the notch's
# west edge next to the inner corner
set window_inset 10.0
place_edge_ports $west_ports west 0.0 [expr {$south_top + $window_inset}] [expr {$north_y - $window_inset}] Metal3 0.42
set channel_left [expr {$margin_x + $lane_width}]
place_edge_ports $south_ports south 0.0 $channel_left [expr {$channel_left + $channel_width}] Metal2 0.48
place_edge_ports $blanker_ports notch $notch_x [expr {$notch_y + $window_inset}] [expr {$notch_y + $window_inset + 0.84 * [llength $blanker_ports]}] Metal3 0.42

write_db $build_dir/2_floorplan.odb
puts "floorplan: wrote $build_dir/2_floorplan.odb"

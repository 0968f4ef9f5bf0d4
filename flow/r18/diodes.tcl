# Release 1.8: a diode beside each input of a lane and beside each gate that
# a lane drives, on release 1.7's routed top, and the nets they join routed
# again. The lane's abstract carries no antenna areas, so neither the
# router's antenna check nor its repair sees a net that crosses a lane's
# edge: the lane's own wire and gate count in the GDS, and a driver protects
# only the metal that joins it at the layer etched.

source flow/platform.tcl
source flow/checks.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports $build_dir/eco
read_db $::env(START_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source flow/r18/targets.tcl
set diode_master [[ord::get_db] findMaster $diode_name]
if {$diode_master eq "NULL"} {
  error "edit: no master $diode_name"
}

# A diode on the same net within this distance of a pin counts as beside it,
# and the pin gets no new one
set beside [expr {$::env(BESIDE_UM) * $units}]

# The diodes already on each net, and the pins at the lanes' edges
set diodes_on [diodes_by_net $block]
set diodes_before 0
dict for {name points} $diodes_on {
  incr diodes_before [llength $points]
}
puts "edit: $diodes_before diodes on the start database"
set lanes [lane_edge_targets $block targets skipped]
if {$lanes != 4} {
  error "edit: found $lanes lanes, expected 4"
}
if {[llength $skipped] != 4} {
  error "edit: [llength $skipped] lane pins on other than signal nets, expected the four clock inputs"
}
puts "edit: [llength $targets] pins at lane edges, [llength $skipped] lane pins on other than signal nets left out"
foreach item $skipped {
  puts "edit:   left out [join $item { }]"
}

# Keep the rows clear for the diodes, and start an incremental global route.
# The fillers are noted first, so that those the diodes do not cover can be
# put back as they were.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
}
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} {Metal2 0.25 Metal3 0.3 Metal4 0.1 Metal5 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set edit_only [expr {[info exists ::env(EDIT_ONLY)] && $::env(EDIT_ONLY)}]
if {!$edit_only} {
  global_route -start_incremental
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getPlacementStatus]
}

# Put each new diode at its pin. The legalizer below moves it to the
# nearest free sites out of the lane and the other cells.
set new_diodes {}
set added 0
set kept 0
set plan {}
set width [$diode_master getWidth]
set height [$diode_master getHeight]
foreach target $targets {
  lassign $target kind pin pin_name net
  set xy [box_centre [$pin getBBox]]
  set near [nearest_diode $diodes_on [$net getName] $xy]
  if {$near >= 0 && $near <= $beside} {
    incr kept
    lappend plan [list $kind $pin_name [$net getName] existing [format %.2f [expr {$near / double($units)}]]]
    continue
  }
  lassign $xy x y
  set name r18_diode_$added
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  dict set new_diodes $name [list $kind $pin_name [$net getName] $x $y]
  incr added
}
puts "edit: $added diodes added, $kept pins with a diode already beside them (within $::env(BESIDE_UM) um)"

# Legalize the diodes alone, with every other cell locked where it stands
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus [dict get $placed [$inst getName]]
  }
}
check_placement -verbose

# Where the legalizer put a new diode farther from its pin than a diode
# already on the net, the new one is taken out again, as long as the net
# keeps as many diodes as it has pins at lane edges
set wanted {}
foreach target $targets {
  dict incr wanted [[lindex $target 3] getName]
}
set on_net {}
dict for {net_name points} $diodes_on {
  dict set on_net $net_name [llength $points]
}
foreach {name info} $new_diodes {
  dict incr on_net [lindex $info 2]
}
set out [open $reports/r18_diodes.tsv w]
puts $out "diode\tkind\tpin\tnet\tdistance_um"
set worst 0.0
set counts {}
set pruned 0
set touched {}
foreach {name info} $new_diodes {
  lassign $info kind pin_name net_name x y
  set inst [$block findInst $name]
  set distance [expr {abs([lindex [box_centre [$inst getBBox]] 0] - $x) + abs([lindex [box_centre [$inst getBBox]] 1] - $y)}]
  set near [nearest_diode $diodes_on $net_name [list $x $y]]
  if {$near >= 0 && $near <= $distance && [dict get $on_net $net_name] > [dict get $wanted $net_name]} {
    odb::dbInst_destroy $inst
    dict incr on_net $net_name -1
    incr pruned
    puts $out [format "-\t%s\t%s\t%s\texisting %.2f, new one at %.2f taken out" $kind $pin_name $net_name \
      [expr {$near / double($units)}] [expr {$distance / double($units)}]]
    continue
  }
  set distance [expr {$distance / double($units)}]
  set worst [expr {max($worst, $distance)}]
  dict incr counts $kind
  if {$net_name ni $touched} {
    lappend touched $net_name
  }
  puts $out [format "%s\t%s\t%s\t%s\t%.2f" $name $kind $pin_name $net_name $distance]
}
puts "edit: $pruned new diodes taken out again, an existing diode on the net being nearer to the pin"
foreach item $plan {
  puts $out "-\t[join [lrange $item 0 2] \t]\texisting [lindex $item 4]"
}
close $out
puts [format "edit: new diodes by kind: %s; farthest %.2f um from its pin" $counts $worst]

if {$edit_only} {
  puts "edit: stopped before routing, as EDIT_ONLY asks"
  exit 0
}

# Route the touched nets again from scratch
set names [open $build_dir/eco/changed_nets.txt w]
foreach name [lsort $touched] {
  puts $names $name
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $names
puts "edit: [llength $touched] nets to route again"
# Five rounds of congestion repair at most, overflow allowed: with 50 rounds
# the incremental route of these nets ran over 25 minutes on one thread
# without ending, in trial F1 on release 1.5's top. What overflow is left
# goes to the detailed router, which in trial F2 still left 2,443 markers
# at the lanes' pin windows after nine iterations.
global_route -end_incremental -congestion_iterations 5 -allow_congestion -verbose
set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/r18_route_drc.rpt -droute_end_iter 24 -save_guide_updates -verbose 1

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
set markers [read_markers $reports/r18_route_drc.rpt]
puts "route: $markers routing markers left"

# The router's antenna check and repair on the new wires, three rounds at
# most
set antenna_nets -1
for {set pass 1} {$pass <= 3} {incr pass} {
  tee -variable antenna_log [list check_antennas -report_file $reports/r18_antenna.rpt]
  if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
    error "antenna: check_antennas printed no count of violating nets"
  }
  puts "antenna: $antenna_nets nets over the antenna ratio by the router's check before pass $pass"
  if {$antenna_nets == 0} break
  repair_antennas $diode_name -iterations 5 -ratio_margin 30
  global_connect
  detailed_route -output_drc $reports/r18_route_drc.rpt -droute_end_iter 24 -save_guide_updates -verbose 1
  set markers [read_markers $reports/r18_route_drc.rpt]
  puts "route: $markers routing markers left after antenna pass $pass"
}

# Put back every filler that no diode covers, and fill the gaps that the
# covered ones leave with new fillers of their own name
set covering {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $diode_name || [dict exists $placed [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend covering [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set covered 0
foreach filler $fillers {
  lassign $filler name master x y orient status
  set filler_master [[ord::get_db] findMaster $master]
  set right [expr {$x + [$filler_master getWidth]}]
  set hit 0
  if {[dict exists $covering $y]} {
    foreach span [dict get $covering $y] {
      lassign $span left_edge right_edge
      if {$left_edge < $right && $right_edge > $x} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    incr covered
    continue
  }
  set inst [odb::dbInst_create $block $filler_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
filler_placement -prefix R18_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set new_fill 0
foreach inst [$block getInsts] {
  if {[string match R18_FILL_* [$inst getName]]} {
    incr new_fill
  }
}
puts "edit: [llength $fillers] fillers, $restored put back, $covered under diodes, $new_fill new in the gaps"
global_connect
check_placement -verbose
check_supply_pins
check_name_clashes

write_db $build_dir/1_diodes.odb
puts "route: wrote $build_dir/1_diodes.odb with $markers markers and $antenna_nets antenna nets"
if {$markers > 0} {
  error "route: the route left $markers markers"
}
if {$antenna_nets != 0} {
  error "antenna: $antenna_nets nets over the ratio by the router's check"
}

# Release 1.8: a diode beside each input of a lane and beside each gate that
# a lane drives, on release 1.7's placed and routed top, and every wire taken
# out for release 1.5's route stage to route the whole top again. The lane's
# abstract carries no antenna areas, so neither the router's antenna check
# nor its repair sees a net that crosses a lane's edge: the lane's own wire
# and gate count in the GDS, and a driver protects only the metal that joins
# it at the layer etched. Routing only the nets that the diodes join, into
# the lanes' pin windows between the other nets' wires, left thousands of
# markers (run record, Release 1.8 trials), so no wire is kept.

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

# Keep the rows clear for the diodes. The route stage fills the rows again.
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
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

# Take every signal wire and guide out: the route stage routes the whole top
# again, the clock nets too, on the cells as placed
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  $net clearGuides
}
puts "edit: $destroyed wires taken out"
write_db $build_dir/6_groute.odb
puts "edit: wrote $build_dir/6_groute.odb"

# Final database of release 1.8's diode change

source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
read_db $build_dir/1_diodes.odb
set block [ord::get_db_block]

# Read the release database beside it
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_ODB)
set start_block [[$start_db getChip] getBlock]

# Compare every cell with the release: name, master, place and orientation.
# Only diodes may be added, and only fillers removed, where a diode stands.
set start {}
foreach inst [$start_block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getType]]
}
set added {}
set added_other {}
set resized {}
set moved {}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  set master [$inst getMaster]
  if {![dict exists $start $name]} {
    if {[$master getName] eq "sg13g2_antennanp"} {
      lappend added "$name [$master getName]"
    } elseif {[$master getType] eq "CORE_SPACER"} {
      dict incr fill_added [$master getName]
    } else {
      lappend added_other "$name [$master getName]"
    }
    continue
  }
  lassign [dict get $start $name] start_master location orient
  if {[$master getName] ne $start_master} {
    lappend resized "$name $start_master [$master getName]"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved "$name $location $orient to [$inst getLocation] [$inst getOrient]"
  }
}
set removed {}
set fill_removed 0
foreach name [dict keys $start] {
  if {[dict exists $present $name]} continue
  if {[lindex [dict get $start $name] 3] eq "CORE_SPACER"} {
    incr fill_removed
  } else {
    lappend removed "$name [lindex [dict get $start $name] 0]"
  }
}
if {![info exists fill_added]} {
  set fill_added {}
}
set out [open $reports/r18_cells.rpt w]
puts $out "cells compared: [dict size $start]"
puts $out "diodes added: [llength $added]"
foreach {label items} [list "other cells added" $added_other removed $removed moved $moved resized $resized] {
  puts $out "cells $label: [llength $items]"
  foreach line [lsort -dictionary $items] { puts $out "  $line" }
}
puts $out "fillers removed under diodes: $fill_removed"
puts $out "fillers added in their gaps: $fill_added"
close $out
puts "final: [dict size $start] cells compared, [llength $added] diodes added, [llength $added_other] other cells added,\
  [llength $removed] removed, [llength $moved] moved, [llength $resized] resized; $fill_removed fillers removed, added $fill_added"
if {[llength $added_other] || [llength $removed] || [llength $moved] || [llength $resized]} {
  error "final: the stage changed other cells than diodes and fillers"
}

# The nets that a new diode joins, which alone may have other wires
set diode_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL"} {
    dict set diode_nets [$net getName] 1
  }
}
set names [open $build_dir/eco/diode_nets.txt w]
foreach name [lsort [dict keys $diode_nets]] {
  puts $names $name
}
close $names
puts "final: [dict size $diode_nets] nets join a new diode"

# Write the database, its DEF and the netlist without supplies
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: wrote $build_dir/final.odb, final.def and final.v"

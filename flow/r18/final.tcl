# Final database of release 1.8: the top after the route and hold ECO
# stages, its cells compared with release 1.7's

source flow/platform.tcl
source flow/checks.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
read_db $build_dir/7_1_eco.odb
set block [ord::get_db_block]

# Read the release database beside it
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_ODB)
set start_block [[$start_db getChip] getBlock]

# Compare every cell but the fillers with the release: name, master, place
# and orientation. Diodes and the hold ECO's cells may be added, and the
# ECO's setup repair may size cells, which its legalization moves together
# with neighbours that make room for them; no cell of the release may go.
set start {}
foreach inst [$start_block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set diodes 0
set added {}
set resized {}
set moved {}
set present {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start $name]} {
    if {[$master getName] eq "sg13g2_antennanp"} {
      incr diodes
    } else {
      lappend added "$name [$master getName]"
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
foreach name [dict keys $start] {
  if {![dict exists $present $name]} {
    lappend removed "$name [lindex [dict get $start $name] 0]"
  }
}
set out [open $reports/r18_cells.rpt w]
puts $out "cells compared, fillers left out: [dict size $start]"
puts $out "diodes added: $diodes"
foreach {label items} [list "other cells added" $added removed $removed moved $moved resized $resized] {
  puts $out "cells $label: [llength $items]"
  foreach line [lsort -dictionary $items] { puts $out "  $line" }
}
close $out
puts "final: [dict size $start] cells compared, $diodes diodes and [llength $added] other cells added,\
  [llength $removed] removed, [llength $moved] moved, [llength $resized] resized"
if {[llength $removed]} {
  error "final: cells of release 1.7 removed"
}
check_name_clashes

# Write the database, its DEF and the netlist without supplies
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: wrote $build_dir/final.odb, final.def and final.v"

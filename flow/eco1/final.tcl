# ECO final database

source flow/platform.tcl
source flow/checks.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
read_liberty $::env(LANE_VIEWS)/pds_lane_slow.lib
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Fill the rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins
check_name_clashes

# Count the cells added, removed and resized against the release
set release {}
set in [open $build_dir/eco/release_cells.txt]
foreach line [split [string trim [read $in]] \n] {
  dict set release [lindex $line 0] [lindex $line 1]
}
close $in
set added {}
set resized {}
set present {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $release $name]} {
    lappend added "$name $master"
  } elseif {[dict get $release $name] ne $master} {
    lappend resized "$name [dict get $release $name] $master"
  }
}
set removed {}
dict for {name master} $release {
  if {![dict exists $present $name]} {
    lappend removed "$name $master"
  }
}
set rerouted [lsort -unique [split [string trim [exec cat {*}[glob $build_dir/eco/touched*.txt]]] \n]]
set out [open $reports/eco1_cells.rpt w]
puts $out "cells added: [llength $added]"
foreach line [lsort -dictionary $added] { puts $out "  $line" }
puts $out "cells removed: [llength $removed]"
foreach line [lsort -dictionary $removed] { puts $out "  $line" }
puts $out "cells resized: [llength $resized]"
foreach line [lsort -dictionary $resized] { puts $out "  $line" }
puts $out "nets rerouted: [llength $rerouted]"
close $out
puts "final: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $rerouted] nets rerouted"

# Write the database, its DEF and the netlist without supplies
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: wrote $build_dir/final.odb, final.def and final.v"

# Notch check of a top database

set odb_file [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/pds_top/final.odb"}]
puts "check-notch-odb: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  puts "check-notch-odb: FAIL, cannot read $odb_file: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source tests/notch/notch.tcl

# Take the notch as the north-east quarter of the die
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set left [expr {double([$die xMin]) / $dbu + $width / 2}]
set bottom [expr {double([$die yMin]) / $dbu + $height / 2}]
set notch [list $left $bottom [expr {$left + $width / 2}] [expr {$bottom + $height / 2}]]
puts [format "check-notch-odb: notch from (%.2f, %.2f) to (%.2f, %.2f) um" {*}$notch]

set objects [notch_contents $block {*}$notch]
if {[llength $objects]} {
  puts "check-notch-odb: FAIL, [llength $objects] shapes in the notch: [join [lrange $objects 0 9] {, }]"
  exit 1
}
puts "check-notch-odb: PASS, no cell, row, port, wire, via, fill or blockage in the notch"

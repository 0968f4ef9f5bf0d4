# Test copy of a top database with fill in the notch

set source_odb $::env(TOP_ODB)
set copy_odb $::env(COPY_ODB)
puts "add_notch_fill: reading $source_odb"
read_db $source_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put one 5 um square of Metal3 fill at the centre of the notch, the die's
# north-east quarter
set die [$block getDieArea]
set centre_x [expr {([$die xMax] + [$die xMin]) / 2 + ([$die xMax] - [$die xMin]) / 4}]
set centre_y [expr {([$die yMax] + [$die yMin]) / 2 + ([$die yMax] - [$die yMin]) / 4}]
set half [expr {round(2.5 * $dbu)}]
set layer [[ord::get_db_tech] findLayer Metal3]
odb::dbFill_create $block 0 0 $layer [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]
puts [format "add_notch_fill: Metal3 fill of 5 x 5 um at (%.2f, %.2f) um" [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

file mkdir [file dirname $copy_odb]
write_db $copy_odb
puts "add_notch_fill: wrote $copy_odb"

# Pin list of a final database

set odb_file $::env(ODB)
set out_file $::env(OUT)
puts "pins: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Write the die and every pin box, supply pins included
file mkdir [file dirname $out_file]
set stream [open $out_file w]
set die [$block getDieArea]
puts $stream [join [list die [$block getName] [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \t]
set count 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $stream [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
      incr count
    }
  }
}
close $stream
puts "pins: wrote $out_file, $count pin boxes of [llength [$block getBTerms]] ports"

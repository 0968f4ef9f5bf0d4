# Name the gates behind the stricter antenna deck's markers
#
# Reads the TSV of check-antenna-strict (ratio, x, y in um of the top) and
# the top's database, and names the standard cell under each marker with its
# input nets. A marker inside a lane is mapped into the lane's own database
# (LANE_ODB) through the instance's placement and orientation. Fails on a
# marker that lies under no cell.

foreach var {TOP_ODB LANE_ODB MARKERS OUT} {
  if {![info exists ::env($var)] || ![file readable $::env($var)] && $var ne "OUT"} {
    puts "antenna_gates: FAIL, $var is not set or not readable"
    exit 1
  }
}
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(TOP_ODB)
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(LANE_ODB)
set top [[$top_db getChip] getBlock]
set lane [[$lane_db getChip] getBlock]
set dbu [$top getDbUnitsPerMicron]

# The logic cell whose outline holds a point, fill and tap cells aside
proc cell_at {block x y} {
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set master [$inst getMaster]
    if {[$master isFiller] || [string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]]} continue
    return $inst
  }
  return ""
}

proc inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
  }
  return [join $nets ,]
}

set in [open $::env(MARKERS)]
set out [open $::env(OUT) w]
puts $out "ratio\tinstance\tmaster\tinputs"
gets $in header
set count 0
while {[gets $in line] >= 0} {
  lassign [split $line \t] ratio x y layers
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set inst [cell_at $top $px $py]
  if {$inst eq ""} {
    puts "antenna_gates: FAIL, no cell under the marker at ($x, $y)"
    exit 1
  }
  if {[[$inst getMaster] isBlock]} {
    # Map the point into the lane: undo the instance's placement
    set box [$inst getBBox]
    set die [$lane getDieArea]
    switch -- [$inst getOrient] {
      R0 {set lx [expr {$px - [$box xMin]}]; set ly [expr {$py - [$box yMin]}]}
      MX {set lx [expr {$px - [$box xMin]}]; set ly [expr {[$box yMax] - $py}]}
      MY {set lx [expr {[$box xMax] - $px}]; set ly [expr {$py - [$box yMin]}]}
      R180 {set lx [expr {[$box xMax] - $px}]; set ly [expr {[$box yMax] - $py}]}
      default {
        puts "antenna_gates: FAIL, [$inst getName] has orientation [$inst getOrient], which this script does not map"
        exit 1
      }
    }
    set inner [cell_at $lane [expr {$lx + [$die xMin]}] [expr {$ly + [$die yMin]}]]
    if {$inner eq ""} {
      puts "antenna_gates: FAIL, no lane cell under the marker at ($x, $y) in [$inst getName]"
      exit 1
    }
    set name "[$inst getName]/[$inner getName]"
    set master [[$inner getMaster] getName]
    set nets [inputs $inner]
  } else {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set nets [inputs $inst]
  }
  puts $out "$ratio\t$name\t$master\t$nets"
  puts "antenna_gates: $ratio $name ($master) $nets"
  incr count
}
close $out
puts "antenna_gates: named $count markers in $::env(OUT)"

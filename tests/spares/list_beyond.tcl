# Cells beyond the spare reach bar

source flow/eco2/grid.tcl
source flow/eco2/group.tcl
source tests/spares/reach.tcl

set odb_file [expr {[info exists ::env(SPARES_ODB)] ? $::env(SPARES_ODB) : ""}]
set out_file [expr {[info exists ::env(SPARE_BEYOND_OUT)] ? $::env(SPARE_BEYOND_OUT) : ""}]
set stage_script flow/eco2/spares.tcl
set channel_inputs stg_*
set header {
# Cells beyond the spare reach bar, written by tests/spares/list_beyond.tcl from the release 1.2 databases. Run make spares-beyond-list to rewrite it.
# level	cell	reason
}

proc fail {message} {
  puts "list-beyond: FAIL, $message"
  exit 1
}

# Give a length in um without trailing zeros
proc um {value} {
  set text [string trimright [string trimright [format %.2f $value] 0] .]
  return [expr {$text eq "" ? "0" : $text}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Signal pins of a cell, without the supplies
proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A repeater has one signal input and one signal output
proc repeater_output {inst} {
  set inputs 0
  set outputs {}
  foreach iterm [signal_pins $inst] {
    switch [$iterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {lappend outputs $iterm}
      default {return ""}
    }
  }
  if {$inputs != 1 || [llength $outputs] != 1} {
    return ""
  }
  return [lindex $outputs 0]
}

# Read the database and the level's grid
if {$out_file eq ""} {
  fail "SPARE_BEYOND_OUT is not set"
}
if {[catch {stage_grids $stage_script} grids]} {
  fail "cannot read the grid from $stage_script: $grids"
}
puts "list-beyond: reading $odb_file"
if {$odb_file eq "" || ![file isfile $odb_file] || [catch {read_db $odb_file} message]} {
  fail "cannot read '$odb_file'"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {![regexp {^pds_(lane|top)$} [$block getName] -> level]} {
  fail "block [$block getName] is neither pds_lane nor pds_top"
}
if {[catch {spare_level_grid $grids $level} grid]} {
  fail "$stage_script $grid"
}
lassign $grid pitch_x pitch_y origin_x origin_y margin

# Measure the reach as the check does, on groups that pass the check
set sorted [spare_sort_cells $block $level]
set spares [dict get $sorted spares]
set logic [dict get $sorted logic]
lassign [spare_complete_groups $spares [spare_planned]] complete group_faults
set faults [concat [dict get $sorted faults] $group_faults]
set points [spare_grid_points $pitch_x $pitch_y $origin_x $origin_y $margin]
if {[llength $points] != [dict size $spares]} {
  lappend faults "[dict size $spares] groups stand on [llength $points] grid points"
}
if {[llength $complete] == 0} {
  lappend faults "no complete group"
}
if {[llength $faults]} {
  fail "the spare groups of $level do not pass the check, first: [lindex $faults 0]"
}
set measure [spare_reach $spares $complete $logic $points $pitch_x $pitch_y]
set bar [dict get $measure bar]
set reaches [dict get $measure reaches]
set beyond {}
foreach inst $logic {
  if {[lindex [dict get $reaches [$inst getName]] 0] > $bar} {
    lappend beyond $inst
  }
}
puts [format "list-beyond: level %s, %d groups, bar %.2f um, %d of %d other standard cells beyond it" \
  $level [llength $complete] $bar [llength $beyond] [llength $logic]]

# Find the lanes
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pds_lane"} {
    lappend lanes $inst
  }
}
puts "list-beyond: [llength $lanes] lanes"

# Find the strip under every lane that holds grid points. The stage drops
# such points for the lane's keep-out, so the part of their grid cells
# below the lane, down to the lanes beneath, has no group of its own.
set strips {}
foreach lane $lanes {
  set box [$lane getBBox]
  set inside_x {}
  set inside_y {}
  for {set x $origin_x} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $pitch_x}]} {
    for {set y $origin_y} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $pitch_y}]} {
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      if {$px > [$box xMin] && $px < [$box xMax] && $py > [$box yMin] && $py < [$box yMax]} {
        lappend inside_x $px
        lappend inside_y $py
      }
    }
  }
  if {[llength $inside_x] == 0} continue
  set left [expr {max([$die xMin], [tcl::mathfunc::min {*}$inside_x] - $pitch_x * $dbu / 2.0)}]
  set right [expr {min([$die xMax], [tcl::mathfunc::max {*}$inside_x] + $pitch_x * $dbu / 2.0)}]
  set row_y [tcl::mathfunc::min {*}$inside_y]
  set bottom [expr {max([$die yMin], $row_y - $pitch_y * $dbu / 2.0)}]
  set top [$box yMin]
  foreach other $lanes {
    set other_box [$other getBBox]
    if {[$other_box yMax] <= $top && [$other_box xMax] > $left && [$other_box xMin] < $right} {
      set bottom [expr {max($bottom, [$other_box yMax])}]
    }
  }
  if {$bottom >= $top} continue
  lappend strips [list [$lane getName] $left $bottom $right $top $row_y]
  puts [format "list-beyond: strip under %s, x %s to %s um, y %s to %s um, below its %d grid points from y %s um" \
    [$lane getName] [um [expr {$left / double($dbu)}]] [um [expr {$right / double($dbu)}]] \
    [um [expr {$bottom / double($dbu)}]] [um [expr {$top / double($dbu)}]] [llength $inside_x] \
    [um [expr {$row_y / double($dbu)}]]]
}

# Find the plain channels between side by side lanes. A channel narrower
# than twice the margin holds no grid point, and neither does its foot
# below the lanes when that is lower than twice the margin.
set channels {}
foreach west $lanes {
  set west_box [$west getBBox]
  foreach east $lanes {
    set east_box [$east getBBox]
    if {[$east_box xMin] <= [$west_box xMax]
        || [$east_box yMin] >= [$west_box yMax] || [$east_box yMax] <= [$west_box yMin]} continue
    set between 0
    foreach other $lanes {
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$east_box xMin] && [$other_box xMax] > [$west_box xMax]} {
        set between 1
      }
    }
    set width [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
    set foot [expr {min([$west_box yMin], [$east_box yMin])}]
    set height [expr {($foot - [$die yMin]) / double($dbu)}]
    if {$between || $width >= 2 * $margin || $height >= 2 * $margin} continue
    lappend channels [list [$west getName] [$east getName] [$west_box xMax] [$east_box xMin] $foot]
    puts [format "list-beyond: plain channel between %s and %s, %s um wide, foot %s um high" \
      [$west getName] [$east getName] [um $width] [um $height]]
  }
}

# Trace the repeaters of the channel inputs whose ports stand at the foot
# of a plain channel, from the port through every repeater it drives
set repeaters {}
foreach channel $channels {
  lassign $channel west east channel_left channel_right foot
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match $channel_inputs [$bterm getName]]} continue
    set box [$bterm getBBox]
    lassign [centre $box] x
    if {[$box yMin] != [$die yMin] || $x < $channel_left || $x > $channel_right} continue
    incr ports
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set output [repeater_output $inst]
        if {$output eq "" || [dict exists $repeaters [$inst getName]]} continue
        dict set repeaters [$inst getName] $channel
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "list-beyond: $ports ports of $channel_inputs at the foot of the channel between $west and $east"
}
puts "list-beyond: [dict size $repeaters] repeaters driven from the channel inputs"

# Give every cell beyond the bar the reason of the first rule that holds:
#   1. a repeater of a channel input, standing in the foot of its channel
#   2. a cell in a strip whose input or output net reaches a port
#   3. any other cell in a strip
set rules {1 {} 2 {} 3 {}}
set unexplained {}
foreach inst $beyond {
  set name [$inst getName]
  lassign [dict get $reaches $name] distance group x y

  # Take a repeater in the foot of its channel
  if {[dict exists $repeaters $name]} {
    lassign [dict get $repeaters $name] west east channel_left channel_right foot
    if {$y < $foot} {
      dict lappend rules 1 [list $name "repeater of an [string trimright $channel_inputs _*] input at the ports at the foot of the plain channel between $west and $east, where no group may stand"]
      continue
    }
  }

  # Take a cell in a strip, a port buffer first
  set strip ""
  foreach candidate $strips {
    lassign $candidate lane left bottom right top row_y
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set strip $candidate
      break
    }
  }
  if {$strip ne ""} {
    lassign $strip lane left bottom right top row_y
    set where "where the grid points at y [um [expr {$row_y / double($dbu)}]] um fall inside $lane"
    set port ""
    foreach iterm [signal_pins $inst] {
      set net [$iterm getNet]
      if {[$iterm getIoType] in {INPUT OUTPUT} && $net ne "NULL" && [llength [$net getBTerms]]} {
        set port [lindex [lsort [lmap bterm [$net getBTerms] {$bterm getName}]] 0]
        break
      }
    }
    if {$port ne ""} {
      lassign [centre [[$block findBTerm $port] getBBox]] port_x port_y
      set edges [list \
        [expr {$port_x - [$die xMin]}] west [expr {[$die xMax] - $port_x}] east \
        [expr {$port_y - [$die yMin]}] south [expr {[$die yMax] - $port_y}] north]
      set edge [lindex [lsort -real -stride 2 -index 0 $edges] 1]
      dict lappend rules 2 [list $name "$port port buffer at the $edge edge under $lane, $where"]
    } else {
      dict lappend rules 3 [list $name [format "in the top %.0f um of the band under %s, %s" \
        [expr {($top - $bottom) / double($dbu)}] $lane $where]]
    }
    continue
  }

  lappend unexplained [format "%s lies beyond the bar and no rule explains it, %.2f um from g%s at (%.2f, %.2f) um" \
    $name $distance $group [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
puts [format "list-beyond: rule 1 gives %d cells, rule 2 %d and rule 3 %d" \
  [llength [dict get $rules 1]] [llength [dict get $rules 2]] [llength [dict get $rules 3]]]

# Refuse a cell that no rule explains
if {[llength $unexplained]} {
  foreach line [lrange $unexplained 0 39] {
    puts "list-beyond: $line"
  }
  if {[llength $unexplained] > 40} {
    puts "list-beyond: [expr {[llength $unexplained] - 40}] more not listed"
  }
  set count [expr {[llength $unexplained] == 1 ? "1 cell" : "[llength $unexplained] cells"}]
  fail "$level, $count beyond the bar that no rule explains, first: [lindex $unexplained 0]"
}

# Write the level's lines by rule and name, after the header in a new list
set new [expr {![file exists $out_file] || [file size $out_file] == 0}]
set out [open $out_file a]
if {$new} {
  puts -nonewline $out [string trimleft $header \n]
}
set count 0
foreach rule {1 2 3} {
  foreach entry [lsort -index 0 [dict get $rules $rule]] {
    puts $out "$level\t[lindex $entry 0]\t[lindex $entry 1]"
    incr count
  }
}
close $out
puts "list-beyond: PASS, $level, wrote $count cells beyond the bar of [format %.2f $bar] um to $out_file"
exit 0

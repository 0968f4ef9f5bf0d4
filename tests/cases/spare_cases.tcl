# Spare check test databases

set odb_file $::env(SPARES_ODB)
set beyond_file $::env(SPARE_BEYOND)
set out_dir $::env(SPARE_CASES)
set grade_file [expr {[info exists ::env(SPARE_GRADE)] ? $::env(SPARE_GRADE) : ""}]
file mkdir $out_dir

puts "spare_cases: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
if {![regexp {^pds_(lane|top)$} [$block getName] -> level]} {
  error "block [$block getName] is neither pds_lane nor pds_top"
}

# Write a case, its list of cells beyond the bar and the fault the check
# must report on it. Without a list of its own a case gets the project's.
proc write_case {name fault {listed ""}} {
  global out_dir beyond_file
  write_db $out_dir/$name.odb
  if {$listed eq ""} {
    file copy -force $beyond_file $out_dir/$name.tsv
  } else {
    set out [open $out_dir/$name.tsv w]
    puts -nonewline $out $listed
    close $out
  }
  set out [open $out_dir/$name.expect w]
  puts $out $fault
  close $out
  puts "spare_cases: wrote $out_dir/$name.odb and $name.tsv, expecting \"$fault\""
}

# Write the fault the list's generator must refuse a case with
proc write_list_case {name fault} {
  global out_dir
  if {![file exists $out_dir/$name.odb]} {
    write_db $out_dir/$name.odb
  }
  set out [open $out_dir/$name.list.expect w]
  puts $out $fault
  close $out
  puts "spare_cases: $out_dir/$name.odb must be refused by the list's generator with \"$fault\""
}

# Read the listed cells as level, name and reason
set in [open $beyond_file]
set listed_lines {}
foreach line [split [read $in] \n] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend listed_lines [split $line \t]
  }
}
close $in
set listed_names [lmap line $listed_lines {lindex $line 1}]

# Pick a logic cell that the project's list does not name
proc pick_logic {block listed_names} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]} continue
    if {[string match spare_* [$inst getName]] || [$inst getName] in $listed_names} continue
    return $inst
  }
  error "no logic cell to move"
}

# Move a logic cell of the top onto the first listed repeater at the foot
# of the plain channel. It stands as far from the groups as the repeater,
# but it is not on the channel inputs, so no rule explains it there. A
# grade's top lists no cell and takes the lane's cases instead.
if {$level eq "top" && $grade_file eq ""} {
  set foot_cell [pick_logic $block $listed_names]
  set repeater NULL
  foreach line $listed_lines {
    lassign $line line_level name reason
    if {$line_level eq "top" && [string match "repeater of *" $reason]} {
      set repeater [$block findInst $name]
      break
    }
  }
  if {$repeater eq "NULL"} {
    error "the list names no repeater of the top that is in the database"
  }
  $foot_cell setLocation {*}[$repeater getLocation]
  write_list_case foot_cell "[$foot_cell getName] lies beyond the bar and no rule explains it"
  exit
}

# Find a spare to edit. The spare stage marks every spare dont-touch, which
# blocks any change to its pins, so the mark is cleared here.
proc find_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the database"
  }
  $inst setDoNotTouch 0
  return $inst
}

# Pick a signal net of the design that joins two cells or more
set signal ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [string match spare_* [$net getName]]} continue
  if {[llength [$net getITerms]] >= 2 && [llength [$net getBTerms]] == 0} {
    set signal $net
    break
  }
}
if {$signal eq ""} {
  error "no signal net to move a spare input onto"
}

# Move one spare input onto that net, write the case and move it back
set moved [[find_spare spare_${level}_g01_and2] findITerm A]
set tie_net [$moved getNet]
$moved disconnect
$moved connect $signal
write_case signal_net "spare_${level}_g01_and2/A is on [$signal getName], planned on [$tie_net getName]"
$moved disconnect
$moved connect $tie_net

# Pick a logic cell that the project's list does not name
set far [pick_logic $block $listed_names]
set far_name [$far getName]

# Move it to the die's lower left corner, far from every group, and back
set home [$far getLocation]
set die [$block getDieArea]
$far setLocation [$die xMin] [$die yMin]
write_case far_cell "$far_name lies beyond the bar"
write_list_case far_cell "$far_name lies beyond the bar and no rule explains it"
$far setLocation {*}$home

# List it as beyond the bar while it stands at home, and while it goes by
# another name
set far_list "$level\t$far_name\tmoved to the die's corner in a test case\n"
write_case listed_within "listed $far_name is within the bar" $far_list
$far rename ${far_name}_renamed
write_case listed_gone "listed $far_name is not in the database" $far_list
$far rename $far_name

# Write the cases of a grade's own groups and points: the last group moved
# 400 um along its rows towards the die's middle, the level checked without
# the grade's points where the grade adds any, and the last group removed.
# The check must hold a moved group to the grade's offset limit rather than
# widen the bar by 400 um.
if {$grade_file ne ""} {
  source flow/stage_setting.tcl
  set added [llength [dict get [stage_setting $grade_file spare_added_points] $level]]
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp "^spare_${level}_g(\\d\\d)_" [$inst getName] -> group]} {
      dict lappend groups [scan $group %d] $inst
    }
  }
  set last [tcl::mathfunc::max {*}[dict keys $groups]]
  set count [dict size $groups]
  set cells [dict get $groups $last]

  set shift [expr {round(400 * [$block getDbUnitsPerMicron])}]
  if {[lindex [[lindex $cells 0] getLocation] 0] > [[$block getDieArea] xMax] / 2} {
    set shift [expr {-$shift}]
  }
  foreach inst $cells {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus $status
  }
  write_case group_moved [format "g%02d stands" $last]
  foreach inst $cells {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - $shift}] $y
    $inst setPlacementStatus $status
  }

  if {$added} {
    write_case no_grade "$count groups stand on [expr {$count - $added}] grid points"
  }

  foreach inst $cells {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  write_case group_gone "[expr {$count - 1}] groups stand on $count grid points"
}

# Remove one cell of the first group
odb::dbInst_destroy [find_spare spare_${level}_g00_nand2]
write_case missing_cell "g00 lacks nand2"


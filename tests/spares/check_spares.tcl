# Spare cell check

source flow/eco2/grid.tcl
source flow/eco2/group.tcl
source tests/spares/reach.tcl

set odb_file [expr {[info exists ::env(SPARES_ODB)] ? $::env(SPARES_ODB) : ""}]
set beyond_file [expr {[info exists ::env(SPARE_BEYOND)] ? $::env(SPARE_BEYOND) : ""}]
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set grade_file [expr {[info exists ::env(SPARE_GRADE)] ? $::env(SPARE_GRADE) : ""}]
set stage_script flow/eco2/spares.tcl
set share_low 1.5
set share_high 3.0
set tie_limit 8

# Read the cells allowed beyond the bar, as level, cell and reason
proc read_beyond {path} {
  set in [open $path]
  set text [read $in]
  close $in
  set listed {}
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    lassign $fields level cell reason
    if {[llength $fields] != 3 || $level ni {lane top} || $cell eq "" || [string trim $reason] eq ""} {
      error "line $number is not level, cell and reason separated by tabs"
    }
    if {[dict exists $listed $level $cell]} {
      error "line $number lists $level $cell again"
    }
    dict set listed $level $cell $reason
  }
  return $listed
}

if {[catch {stage_grids $stage_script} grids]} {
  puts "check-spares: FAIL, cannot read the grid from $stage_script: $grids"
  exit 1
}
if {$beyond_file eq "" || [catch {read_beyond $beyond_file} listed]} {
  set reason [expr {$beyond_file eq "" ? "SPARE_BEYOND is not set" : $listed}]
  puts "check-spares: FAIL, cannot read the cells listed beyond the bar from '$beyond_file': $reason"
  exit 1
}
puts "check-spares: reading $odb_file"
if {$odb_file eq "" || ![file isfile $odb_file] || [catch {read_db $odb_file} message]} {
  puts "check-spares: FAIL, cannot read '$odb_file'"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![regexp {^pds_(lane|top)$} [$block getName] -> level]} {
  puts "check-spares: FAIL, block [$block getName] is neither pds_lane nor pds_top"
  exit 1
}
if {[catch {spare_level_grid $grids $level} grid]} {
  puts "check-spares: FAIL, $stage_script $grid"
  exit 1
}
lassign $grid pitch_x pitch_y origin_x origin_y margin

# Read the points that a grade adds to the grid and the offset it holds its
# groups to
set added {}
set offset_limit ""
if {$grade_file ne ""} {
  if {[catch {stage_setting $grade_file spare_added_points} added_points]
      || [catch {dict get $added_points $level} added]
      || [catch {stage_setting $grade_file spare_offset_limit} offset_limit]} {
    puts "check-spares: FAIL, cannot read the added points and offset limit from '$grade_file'"
    exit 1
  }
  foreach point $added {
    if {[llength $point] != 2 || [lsearch -not -regexp $point {^[0-9]+(\.[0-9]+)?$}] >= 0} {
      puts "check-spares: FAIL, $grade_file gives an added point of the $level that is not two figures: $point"
      exit 1
    }
  }
  if {![regexp {^[0-9]+(\.[0-9]+)?$} $offset_limit]} {
    puts "check-spares: FAIL, $grade_file gives no offset limit in um"
    exit 1
  }
  puts "check-spares: [llength $added] points added to the grid of the $level and groups held within $offset_limit um of their points, from $grade_file"
}
if {[dict exists $listed $level]} {
  set listed [dict get $listed $level]
} else {
  set listed {}
}
puts "check-spares: level $level, [dict size $listed] cells listed beyond the bar in $beyond_file"
set faults {}

# Read the spares that a metal change has used, by instance and the net each
# now drives
set used {}
if {$used_file ne ""} {
  if {[catch {open $used_file} in]} {
    puts "check-spares: FAIL, cannot read the used spares from '$used_file'"
    exit 1
  }
  gets $in header
  if {[lrange [split $header \t] 0 4] ne {group cell instance master drives}} {
    puts "check-spares: FAIL, $used_file has no used-spare header"
    exit 1
  }
  while {[gets $in line] >= 0} {
    lassign [split $line \t] group cell name master drives
    dict set used $name $drives
  }
  close $in
  puts "check-spares: [dict size $used] spares used by a metal change, from $used_file"
}

# Read the group table
set planned [spare_planned]
puts "check-spares: a group holds [dict size $planned] cells"

# Sort the standard cells into spares, logic and fill
set sorted [spare_sort_cells $block $level]
set spares [dict get $sorted spares]
set logic [dict get $sorted logic]
set fill [dict get $sorted fill]
set blocks [dict get $sorted blocks]
lappend faults {*}[dict get $sorted faults]
set spare_count 0
dict for {group cells} $spares {
  incr spare_count [dict size $cells]
}
puts [format "check-spares: %d spare cells, %d other standard cells, %d fill cells and %d macros left out" \
  $spare_count [llength $logic] $fill $blocks]

# Check every group against the table
lassign [spare_complete_groups $spares $planned] complete group_faults
lappend faults {*}$group_faults
puts "check-spares: [dict size $spares] groups, [llength $complete] complete"
if {[llength $complete] == 0} {
  lappend faults "no complete group"
}

# Return a pin's net, or an empty string when it is open
proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    return ""
  }
  return $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Check the pins of every spare. Every input apart from the supplies, clock
# pins included, must be on its planned tie net. The flops' CLK is a CLOCK
# pin in the library, not a SIGNAL pin, and the plan ties it low as well.
set tie_pins 0
set tie_nets {}
set used_groups {}
set used_seen 0
foreach group [lsort [dict keys $spares]] {
  dict for {name inst} [dict get $spares $group] {
    if {![dict exists $planned $name]} continue

    # A used spare drives its listed net, and none of its inputs stays tied
    if {[dict exists $used [$inst getName]]} {
      incr used_seen
      dict set used_groups $group 1
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [pin_net $iterm]
        if {[$mterm getIoType] eq "OUTPUT"} {
          set drives [dict get $used [$inst getName]]
          if {$net eq "" || [$net getName] ni [list $drives [string map {[ \\[ ] \\]} $drives]]} {
            lappend faults "used spare [pin_name $iterm] is not on $drives"
          }
        } elseif {$net eq "" || [string match "spare_*_tie*_net" [$net getName]]} {
          lappend faults "used spare [pin_name $iterm] is [expr {$net eq "" ? "open" : "still on [$net getName]"}]"
        }
      }
      continue
    }
    lassign [dict get $planned $name] master tie
    set tie_cell [expr {$master in {sg13g2_tielo sg13g2_tiehi}}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [pin_net $iterm]
      set pin [pin_name $iterm]

      # Tie cell outputs drive the group's tie net
      if {$tie_cell} {
        set expected [spare_name $level [scan $group %d] ${name}_net]
        if {$net eq "" || [$net getName] ne $expected} {
          lappend faults "$pin is not on $expected"
        } else {
          dict set tie_nets [$net getName] [list $group $name $iterm]
        }
        continue
      }

      # Outputs and the diodes stay open
      if {[$mterm getIoType] ne "INPUT" || $tie eq ""} {
        if {$net ne ""} {
          lappend faults "$pin is on [$net getName], planned open"
        }
        continue
      }

      # Inputs go to the planned tie cell of the same group
      set holder [expr {[$mterm getName] in $spare_high_pins ? "tiehi" : $tie}]
      set expected [spare_name $level [scan $group %d] ${holder}_net]
      if {$net eq ""} {
        lappend faults "$pin ([$mterm getSigType]) is open, planned on $expected"
      } elseif {[$net getName] ne $expected} {
        lappend faults "$pin is on [$net getName], planned on $expected"
      } else {
        incr tie_pins
      }
    }
  }
}
puts "check-spares: $tie_pins spare inputs on their planned tie nets, [dict size $tie_nets] tie nets"
if {$used_seen != [dict size $used]} {
  lappend faults "[dict size $used] spares listed as used, [expr {$used_seen}] of them found among the spares"
}
set whole {}
foreach group $complete {
  if {![dict exists $used_groups $group]} {
    lappend whole $group
  }
}
puts [format "check-spares: %d free spare cells, %d used in %d groups, %d whole groups" \
  [expr {$spare_count - $used_seen}] $used_seen [dict size $used_groups] [llength $whole]]

# Check that every tie net holds its own group's pins only and stays within
# the fanout limit. With every spare pin on such a net, no spare pin can sit
# on a clock net, a scan net or any other net of the design.
set most_loads 0
set most_loaded ""
dict for {net_name driver} $tie_nets {
  lassign $driver group name driver_iterm
  set net [$block findNet $net_name]
  if {[$net getSigType] ne "SIGNAL"} {
    lappend faults "$net_name is a [$net getSigType] net"
  }
  if {[llength [$net getBTerms]]} {
    lappend faults "$net_name reaches a port of the level"
  }
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^spare_.*_g(\d\d)_(.*)$} [$inst getName] -> pin_group]
        || $pin_group ne $group} {
      lappend faults "$net_name reaches [pin_name $iterm], outside g$group"
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    } elseif {[pin_name $iterm] ne [pin_name $driver_iterm]} {
      lappend faults "$net_name has a second driver [pin_name $iterm]"
    }
  }
  if {$loads > $most_loads} {
    set most_loads $loads
    set most_loaded $net_name
  }
  if {$loads > $tie_limit} {
    lappend faults "$net_name drives $loads inputs, over the limit of $tie_limit"
  }
}
puts "check-spares: largest tie fanout $most_loads inputs ($most_loaded), limit $tie_limit"

# Measure the share of spares over the other standard cells
if {[llength $logic] == 0} {
  lappend faults "no standard cells outside the spares"
  set share 0.0
} else {
  set share [expr {100.0 * $spare_count / [llength $logic]}]
}
puts [format "check-spares: share %.2f%% (%d spare cells over %d other standard cells), held to %.1f to %.1f%%" \
  $share $spare_count [llength $logic] $share_low $share_high]
if {$share < $share_low || $share > $share_high} {
  lappend faults [format "share %.2f%% outside %.1f to %.1f%%" $share $share_low $share_high]
}

# Find the grid points the stage placed the groups on, in group order
set points [spare_grid_points $pitch_x $pitch_y $origin_x $origin_y $margin]
puts [format "check-spares: %d grid points at a pitch of %s x %s um, origin (%s, %s) um, %s um clear of keep-outs" \
  [llength $points] $pitch_x $pitch_y $origin_x $origin_y $margin]
if {[llength $added]} {
  foreach point $added {
    lappend points [lmap figure $point {expr {round($figure * $dbu)}}]
  }
  puts "check-spares: [llength $points] points with the [llength $added] added"
}
if {[llength $points] != [dict size $spares]} {
  lappend faults "[dict size $spares] groups stand on [llength $points] grid points"
}

# Measure the centre of every complete group, its distance from its point,
# the bar and the reach of every other standard cell
set measure [spare_reach $spares $complete $logic $points $pitch_x $pitch_y]
foreach placed [dict get $measure groups] {
  lassign $placed group x y width height distance point_x point_y
  if {$distance eq ""} {
    lappend faults "g$group has no grid point"
    continue
  }
  puts [format "check-spares: g%s centre (%.2f, %.2f) um, box %.2f x %.2f um, %.2f um from its point (%.2f, %.2f) um" \
    $group [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$width / double($dbu)}] \
    [expr {$height / double($dbu)}] $distance [expr {$point_x / double($dbu)}] [expr {$point_y / double($dbu)}]]
  if {$offset_limit ne "" && $distance > $offset_limit} {
    lappend faults [format "g%s stands %.2f um from its point, over the limit of %s um" $group $distance $offset_limit]
  }
}

# Report the bar. A cell in the grid cell of a kept point lies within half
# the cell's diagonal of it, measured in Manhattan distance like the reach.
set bar [dict get $measure bar]
puts [format "check-spares: bar %.2f um, half diagonal %.2f um of the %s x %s um grid cell plus %.2f um, the largest distance of a group from its point (%s)" \
  $bar [dict get $measure half_diagonal] $pitch_x $pitch_y [dict get $measure displacement] [dict get $measure displaced]]

# Hold every other standard cell to the bar
set reaches [dict get $measure reaches]
set farthest -1.0
set farthest_cell ""
set farthest_other -1.0
set farthest_other_cell ""
set beyond_listed 0
if {[llength $complete]} {
  foreach inst $logic {
    set name [$inst getName]
    lassign [dict get $reaches $name] nearest nearest_group x y
    set where [format "%s (%s) at (%.2f, %.2f) um, nearest group g%s" $name \
      [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $nearest_group]
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell $where
    }
    if {[dict exists $listed $name]} {
      if {$nearest > $bar} {
        incr beyond_listed
        puts [format "check-spares: listed beyond the bar, %s %.2f um from g%s, %s" \
          $name $nearest $nearest_group [dict get $listed $name]]
      }
      continue
    }
    if {$nearest > $farthest_other} {
      set farthest_other $nearest
      set farthest_other_cell $where
    }
    if {$nearest > $bar} {
      lappend faults [format "%s lies beyond the bar, %.2f um from g%s at (%.2f, %.2f) um, and is not listed" \
        $name $nearest $nearest_group [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }

  # Hold the list to the cells still beyond the bar
  dict for {name reason} $listed {
    if {[$block findInst $name] eq "NULL"} {
      lappend faults "listed $name is not in the database"
    } elseif {![dict exists $reaches $name]} {
      lappend faults "listed $name is not one of the other standard cells"
    } elseif {[lindex [dict get $reaches $name] 0] <= $bar} {
      lappend faults [format "listed %s is within the bar, %.2f um from g%s" \
        $name {*}[lrange [dict get $reaches $name] 0 1]]
    }
  }
  puts [format "check-spares: largest reach %.2f um, %s" $farthest $farthest_cell]
  puts [format "check-spares: %d listed cells beyond the bar of %.2f um, largest reach of the other cells %.2f um, %s" \
    $beyond_listed $bar $farthest_other $farthest_other_cell]
}

# Measure the reach to the whole groups alone, where a metal change has used
# spares. The bar above stays the judge, because a group keeps its other
# cells once one is used.
if {[dict size $used_groups] && [llength $whole]} {
  set measure_whole [spare_reach $spares $whole $logic $points $pitch_x $pitch_y]
  set reaches_whole [dict get $measure_whole reaches]
  set farthest_whole -1.0
  set beyond_whole 0
  foreach inst $logic {
    set nearest [lindex [dict get $reaches_whole [$inst getName]] 0]
    set farthest_whole [expr {max($farthest_whole, $nearest)}]
    if {$nearest > $bar} {
      incr beyond_whole
    }
  }
  puts [format "check-spares: reach to the %d whole groups: largest %.2f um, %d cells beyond the bar of %.2f um" \
    [llength $whole] $farthest_whole $beyond_whole $bar]
}

# Report
if {[llength $faults]} {
  foreach fault [lrange $faults 0 39] {
    puts "check-spares: $fault"
  }
  if {[llength $faults] > 40} {
    puts "check-spares: [expr {[llength $faults] - 40}] more faults not listed"
  }
  set count [expr {[llength $faults] == 1 ? "1 fault" : "[llength $faults] faults"}]
  puts "check-spares: FAIL, $level, $count, first: [lindex $faults 0]"
  exit 1
}
puts [format "check-spares: PASS, %s: %d complete groups, share %.2f%%, bar %.2f um, %d listed cells beyond it, other cells within %.2f um" \
  $level [llength $complete] $share $bar $beyond_listed $farthest_other]
exit 0

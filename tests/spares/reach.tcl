# Spare reach

source flow/stage_setting.tcl

# Read the grid of each level from the spare stage
proc stage_grids {path} {
  if {[catch {stage_setting $path grids} grids]} {
    error "no grid settings"
  }
  return $grids
}

# Return the pitches, origin and margin of a level's grid
proc spare_level_grid {grids level} {
  if {[catch {dict get $grids $level} grid] || ![string is list $grid] || [llength $grid] != 5
      || [lsearch -not -regexp $grid {^[0-9]+(\.[0-9]+)?$}] >= 0} {
    error "gives no grid of five figures for the $level"
  }
  return $grid
}

# Read the group table as cell name to master and tie cell
proc spare_planned {} {
  set planned {}
  foreach cell $::spare_cells {
    lassign $cell row name master tie
    dict set planned $name [list $master $tie]
  }
  return $planned
}

# Sort the standard cells into spare groups, logic and fill, with the
# faults of spares that are misnamed or not placed
proc spare_sort_cells {block level} {
  set spares {}
  set logic {}
  set fill 0
  set blocks 0
  set faults {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      incr fill
      continue
    }
    if {![$master isCore]} {
      incr blocks
      continue
    }
    set name [$inst getName]
    if {[regexp {^spare_(.*)_g(\d\d)_(.*)$} $name -> spare_level group cell]} {
      if {$spare_level ne $level} {
        lappend faults "$name is named for another level"
        continue
      }
      dict set spares $group $cell $inst
    } elseif {[string match spare_* $name]} {
      lappend faults "$name does not follow spare_${level}_g<NN>_<cell>"
    } else {
      lappend logic $inst
    }
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    }
  }
  return [dict create spares $spares logic $logic fill $fill blocks $blocks faults $faults]
}

# Check every group against the table, returning the complete groups and
# the faults
proc spare_complete_groups {spares planned} {
  set complete {}
  set faults {}
  foreach group [lsort [dict keys $spares]] {
    set cells [dict get $spares $group]
    set whole 1
    dict for {name plan} $planned {
      if {![dict exists $cells $name]} {
        lappend faults "g$group lacks $name"
        set whole 0
      } elseif {[[[dict get $cells $name] getMaster] getName] ne [lindex $plan 0]} {
        lappend faults "g$group $name is a [[[dict get $cells $name] getMaster] getName], planned [lindex $plan 0]"
        set whole 0
      }
    }
    dict for {name inst} $cells {
      if {![dict exists $planned $name]} {
        lappend faults "g$group holds [$inst getName], which the table does not list"
        set whole 0
      }
    }
    if {$whole} {
      lappend complete $group
    }
  }
  return [list $complete $faults]
}

# Measure the bar and the reach of every logic cell. A complete group's
# centre is the centre of the box around its cells. The bar is half the
# grid cell's diagonal plus the largest distance of a centre from its point,
# and a cell's reach is the Manhattan distance from its centre to the
# nearest group centre. Positions stay in database units and distances are
# in um.
proc spare_reach {spares complete logic points pitch_x pitch_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]

  # Place every complete group against its grid point
  set groups {}
  set centres {}
  set displacement 0.0
  set displaced ""
  foreach group $complete {
    set left inf
    set bottom inf
    set right -inf
    set top -inf
    dict for {name inst} [dict get $spares $group] {
      set box [$inst getBBox]
      set left [expr {min($left, [$box xMin])}]
      set bottom [expr {min($bottom, [$box yMin])}]
      set right [expr {max($right, [$box xMax])}]
      set top [expr {max($top, [$box yMax])}]
    }
    set x [expr {($left + $right) / 2.0}]
    set y [expr {($bottom + $top) / 2.0}]
    lappend centres [list $group $x $y]
    set point [lindex $points [scan $group %d]]
    if {$point eq ""} {
      lappend groups [list $group $x $y [expr {$right - $left}] [expr {$top - $bottom}] "" "" ""]
      continue
    }
    lassign $point point_x point_y
    set distance [expr {(abs($x - $point_x) + abs($y - $point_y)) / $dbu}]
    if {$distance > $displacement} {
      set displacement $distance
      set displaced g$group
    }
    lappend groups [list $group $x $y [expr {$right - $left}] [expr {$top - $bottom}] $distance $point_x $point_y]
  }
  set half_diagonal [expr {($pitch_x + $pitch_y) / 2.0}]
  set bar [expr {$half_diagonal + $displacement}]

  # Find the nearest group of every logic cell
  set reaches {}
  if {[llength $centres]} {
    foreach inst $logic {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set nearest inf
      foreach centre $centres {
        lassign $centre group centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_group $group
        }
      }
      dict set reaches [$inst getName] [list [expr {$nearest / $dbu}] $nearest_group $x $y]
    }
  }
  return [dict create groups $groups half_diagonal $half_diagonal displacement $displacement \
    displaced $displaced bar $bar reaches $reaches]
}

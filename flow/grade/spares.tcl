# Spare cells of the grade

source flow/stage_setting.tcl
source flow/eco2/grid.tcl
source flow/eco2/group.tcl
source flow/eco2/place.tcl
source flow/eco2/tie.tcl

# Points added to release 1.2's grid. The top's five points at y 1620 um fall
# inside u_lane0, so they move down into the strip under it, on the row edge
# halfway between the lattice cells' edge at 1450 um and the last row under
# the lane. One more stands in the bottom rows at the foot of each plain
# channel, where the repeaters of the stg ports in the first one are placed.
# None of these keeps the grid's 50 um margin, so they are given here and
# not found.
set spare_added_points {
  lane {}
  top {
    {180 1493.10} {520 1493.10} {860 1493.10} {1200 1493.10} {1540 1493.10}
    {1775.52 11.34} {3551.52 11.34}
  }
}

# Hold every group's centre within 30 um of its point. The reach bar is the
# half diagonal plus the largest offset, so a stray group would widen the
# bar that every cell is judged by.
set spare_offset_limit 30

# Grid points of a level, release 1.2's lattice first and then the added
# points, each of which must stand on a row and clear of every macro,
# obstruction and blockage
proc spare_points {level} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [dict get [stage_setting flow/eco2/spares.tcl grids] $level] pitch_x pitch_y origin_x origin_y margin
  set points [spare_grid_points $pitch_x $pitch_y $origin_x $origin_y $margin]
  set lattice [llength $points]

  set keepouts [spare_keepouts]
  foreach point [dict get $::spare_added_points $level] {
    lassign $point x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set on_row 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$px >= [$box xMin] && $px < [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        set on_row 1
      }
    }
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
        set on_row 0
      }
    }
    if {!$on_row} {
      error "place: added point ($x, $y) um is off the rows or inside a keep-out"
    }
    lappend points [list $px $py]
  }
  puts "place: $lattice grid points of release 1.2's lattice and [expr {[llength $points] - $lattice}] added"
  return $points
}

# Boxes that no spare may overlap: macros with their halos, obstructions,
# blockages and cells that the placer may not move
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
      set grow [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
      lassign $grow left bottom right top
      lappend boxes [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
        [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach object [concat [$block getObstructions] [$block getBlockages]] {
    set box [$object getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Free spans of every row after the keep-outs, as release 1.2's placement
# reads them from the fill of a routed level
proc spare_open_rows {} {
  set block [ord::get_db_block]
  set keepouts [spare_keepouts]
  set free {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend free [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  dict for {y spans} $free {
    set intervals {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a b top
      set pieces [list [list $a $b]]
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$y0 >= $top || $y1 <= $y} continue
        set cut {}
        foreach piece $pieces {
          lassign $piece p0 p1
          if {$x1 <= $p0 || $x0 >= $p1} {
            lappend cut $piece
            continue
          }
          if {$x0 > $p0} { lappend cut [list $p0 $x0] }
          if {$x1 < $p1} { lappend cut [list $x1 $p1] }
        }
        set pieces $cut
      }
      lappend intervals {*}$pieces
    }
    dict set free $y $intervals
  }
  return $free
}

# Place the spare groups of a level after global placement and before
# legalization, tie their inputs and keep the logic spares from repair. The
# groups are held FIRM, so the legalizer moves the design's cells off them.
# Spare flops are left free of dont_touch, because clock tree synthesis stops
# on a dont_touch flop (ODB-0370).
proc place_spares {level} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  if {[$block findInst [spare_name $level 0 tielo0]] ne "NULL"} {
    error "place: the $level holds spares already"
  }

  # Find the points and the free rows
  set points [spare_points $level]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] [[$row getBBox] xMin] [$row getOrient]]
  }
  set rows [lsort -unique -integer -index 0 $rows]
  set free [spare_open_rows]
  set fill [dict map {y spans} $free {list}]
  set width [expr {max([spare_row_width 0], [spare_row_width 1])}]
  set limit [expr {round($::spare_offset_limit * $dbu)}]

  # Place each group in two rows at its point, or else cell by cell
  set group 0
  set placed {}
  set clustered 0
  foreach point $points {
    set place [spare_find_place $point $rows $free $width $site]
    if {$place ne "" && [lindex $place 0] <= $limit} {
      spare_place_rows $level $group $place $rows $fill free $width placed
    } else {
      spare_place_cluster $level $group $point $rows $fill free placed
      incr clustered
    }
    incr group
  }

  # Check each group's centre against its point
  set largest 0.0
  for {set index 0} {$index < $group} {incr index} {
    set left inf
    set bottom inf
    set right -inf
    set top -inf
    foreach cell $::spare_cells {
      set box [[$block findInst [spare_name $level $index [lindex $cell 1]]] getBBox]
      set left [expr {min($left, [$box xMin])}]
      set bottom [expr {min($bottom, [$box yMin])}]
      set right [expr {max($right, [$box xMax])}]
      set top [expr {max($top, [$box yMax])}]
    }
    lassign [lindex $points $index] point_x point_y
    set offset [expr {(abs(($left + $right) / 2.0 - $point_x) + abs(($bottom + $top) / 2.0 - $point_y)) / $dbu}]
    if {$offset > $::spare_offset_limit} {
      error [format "place: group %02d stands %.2f um from its point, over the limit of %s um" $index $offset $::spare_offset_limit]
    }
    set largest [expr {max($largest, $offset)}]
  }

  # Hold the groups and tie their inputs
  foreach {inst spot} $placed {
    $inst setPlacementStatus FIRM
  }
  spare_tie_groups $level $group
  global_connect

  # Keep the logic spares from repair
  set held 0
  foreach {inst spot} $placed {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts [format "place: %d spare cells in %d groups, %d spread over more rows, largest offset %.2f um, %d marked dont_touch" \
    [expr {[llength $placed] / 2}] $group $clustered $largest $held]
}

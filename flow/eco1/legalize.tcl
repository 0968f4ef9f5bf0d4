# Legalizing ECO cells among locked ones

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Place the named cells, each put at its spot beforehand, in free sites with
# every other cell locked. The fill nearest each spot is cleared first, three
# times the cell's width, so that fill alone gives way to the new cells; the
# final step fills the rows again.
proc legalize_new_cells {names} {
  set block [ord::get_db_block]
  set spaces {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend spaces $inst [center_of $inst]
    }
  }
  set cleared {}
  foreach name $names {
    set inst [$block findInst $name]
    set spot [center_of $inst]
    set needed [expr {3 * [[$inst getMaster] getWidth]}]
    set nearest {}
    foreach {space where} $spaces {
      if {![dict exists $cleared $space]} {
        lappend nearest [list [distance $where $spot] $space]
      }
    }
    foreach candidate [lsort -integer -index 0 $nearest] {
      if {$needed <= 0} break
      set space [lindex $candidate 1]
      incr needed -[[$space getMaster] getWidth]
      dict set cleared $space 1
    }
  }
  foreach space [dict keys $cleared] {
    odb::dbInst_destroy $space
  }
  puts "legalize: cleared [dict size $cleared] fill cells for [llength $names] new cells"

  # Lock every start cell where it stands
  set status {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $names [$inst getName]] >= 0} {
      $inst setPlacementStatus PLACED
      continue
    }
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  check_placement -verbose
  global_connect
}

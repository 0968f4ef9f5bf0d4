# Wire shapes of a routed net

# Decode a net's wire into segments and vias in database units. A segment is
# {seg layer x1 y1 x2 y2} with x1 <= x2 and y1 <= y2, a via {via name x y
# lower upper}.
proc wire_elements {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set elements {}
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last ""
      if {$op == $::odb::dbWireDecoder_JUNCTION} {
        set last [dict get $::wire_points [$decoder getJunctionValue]]
      }
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set ::wire_points [$decoder getJunctionId] $point
      if {$last ne "" && $last ne $point} {
        lassign $last x1 y1
        lassign $point x2 y2
        lappend elements [list seg $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lassign $last x y
      set lower [[$via getBottomLayer] getName]
      set upper [[$via getTopLayer] getName]
      lappend elements [list via [$via getName] $x $y $lower $upper]
      dict set ::wire_points [$decoder getJunctionId] $last
      set layer [expr {$layer eq $lower ? $upper : $lower}]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      error "wires: [$net getName] has a generated via, which this script does not read"
    }
  }
  return $elements
}

# Whether two elements touch. Wires are 0.2 um wide with 0.1 um ends, so a
# point joins a segment within half a width.
proc elements_touch {a b} {
  set half 100
  if {[lindex $a 0] eq "via" && [lindex $b 0] eq "seg"} {
    lassign [list $b $a] a b
  }
  if {[lindex $a 0] eq "seg" && [lindex $b 0] eq "seg"} {
    lassign $a - layer_a ax1 ay1 ax2 ay2
    lassign $b - layer_b bx1 by1 bx2 by2
    if {$layer_a ne $layer_b} { return 0 }
    return [expr {$ax1 - $half <= $bx2 + $half && $bx1 - $half <= $ax2 + $half && \
                  $ay1 - $half <= $by2 + $half && $by1 - $half <= $ay2 + $half}]
  }
  if {[lindex $a 0] eq "seg"} {
    lassign $a - layer x1 y1 x2 y2
    lassign $b - - x y lower upper
    if {$layer ne $lower && $layer ne $upper} { return 0 }
    return [expr {$x >= $x1 - $half && $x <= $x2 + $half && $y >= $y1 - $half && $y <= $y2 + $half}]
  }
  lassign $a - - ax ay alower aupper
  lassign $b - - bx by blower bupper
  if {$ax != $bx || $ay != $by} { return 0 }
  return [expr {[llength [lsort -unique [list $alower $aupper $blower $bupper]]] < 4}]
}

# Elements that lie on a pin's box, on one of its layers
proc elements_on_pin {elements box layers} {
  lassign $box px1 py1 px2 py2
  set found {}
  set index 0
  foreach element $elements {
    if {[lindex $element 0] eq "seg"} {
      lassign $element - layer x1 y1 x2 y2
      set on [expr {[lsearch $layers $layer] >= 0 && $x1 <= $px2 && $x2 >= $px1 && $y1 <= $py2 && $y2 >= $py1}]
    } else {
      lassign $element - - x y lower upper
      set on [expr {([lsearch $layers $lower] >= 0 || [lsearch $layers $upper] >= 0) && \
                    $x >= $px1 && $x <= $px2 && $y >= $py1 && $y <= $py2}]
    }
    if {$on} { lappend found $index }
    incr index
  }
  return $found
}

# A pin's box in the top's units and the layers of its shapes
proc iterm_pin {iterm} {
  set box [$iterm getBBox]
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend layers [[$geometry getTechLayer] getName]
    }
  }
  return [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [lsort -unique $layers]]
}

# Shortest chain of touching elements from one set to another
proc element_chain {elements from to} {
  set count [llength $elements]
  set previous [dict create]
  set queue {}
  foreach index $from {
    dict set previous $index -1
    lappend queue $index
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[lsearch $to $current] >= 0} {
      set chain {}
      while {$current >= 0} {
        set chain [linsert $chain 0 $current]
        set current [dict get $previous $current]
      }
      return $chain
    }
    for {set next 0} {$next < $count} {incr next} {
      if {[dict exists $previous $next]} continue
      if {[elements_touch [lindex $elements $current] [lindex $elements $next]]} {
        dict set previous $next $current
        lappend queue $next
      }
    }
  }
  return {}
}

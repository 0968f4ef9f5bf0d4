# Notch contents of a database

# Tell whether two boxes {left bottom right top} share more than an edge
proc notch_overlaps {first second} {
  lassign $first left bottom right top
  lassign $second other_left other_bottom other_right other_top
  return [expr {$left < $other_right && $right > $other_left && $bottom < $other_top && $top > $other_bottom}]
}

proc notch_box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Cut a routed wire into boxes: every segment grown by half its width or by
# its own extension, and every via by its cut and enclosures. The decoder's
# patch offsets cannot be read from Tcl, so a patch is taken as the point
# it hangs on, grown by half the wire's width. The GDS check measures the
# patches themselves.
proc notch_wire_boxes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set boxes {}
  set point {}
  set half 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set point {}
      set half [expr {[[$decoder getLayer] getWidth] / 2}]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set grow $half
      } else {
        lassign [$decoder getPoint_ext] x y extension
        set grow [expr {max($half, $extension)}]
      }
      if {$point ne {}} {
        lassign $point last_x last_y
        lappend boxes [list [expr {min($x, $last_x) - $grow}] [expr {min($y, $last_y) - $grow}] \
                            [expr {max($x, $last_x) + $grow}] [expr {max($y, $last_y) + $grow}]]
      }
      set point [list $x $y]
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA] && $point ne {}} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $point x y
      lassign [notch_box [$via getBBox]] left bottom right top
      lappend boxes [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
      set half [expr {max([[$via getTopLayer] getWidth], [[$via getBottomLayer] getWidth]) / 2}]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT && $point ne {}} {
      lassign $point x y
      lappend boxes [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
  }
  return $boxes
}

# List every object of the block that reaches inside the box, given in
# microns: cells (fill cells among them), rows, ports, supply wires and vias,
# routed wires and vias, fill and placement blockages. A shape that only
# touches the box's edge is not counted. Routing obstructions are left out,
# because the floorplan puts one over the notch on every layer.
proc notch_contents {block left bottom right top} {
  set dbu [$block getDbUnitsPerMicron]
  set notch [lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}]
  set found {}

  # Check cells and rows
  foreach inst [$block getInsts] {
    if {[notch_overlaps $notch [notch_box [$inst getBBox]]]} {
      lappend found "cell [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  foreach row [$block getRows] {
    if {[notch_overlaps $notch [notch_box [$row getBBox]]]} {
      lappend found "row [$row getName]"
    }
  }

  # Check ports
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[notch_overlaps $notch [notch_box $box]]} {
          lappend found "port [$bterm getName]"
        }
      }
    }
  }

  # Check supply and signal wires
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[notch_overlaps $notch [notch_box $box]]} {
          lappend found "supply wire of [$net getName] on [expr {[$box isVia] ? "a via" : [[$box getTechLayer] getName]}]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach box [notch_wire_boxes $wire] {
      if {[notch_overlaps $notch $box]} {
        lappend found "routed wire of [$net getName]"
        break
      }
    }
  }

  # Check fill and placement blockages
  foreach fill [$block getFills] {
    if {[notch_overlaps $notch [notch_box [$fill getRect]]]} {
      lappend found "fill on [[$fill getTechLayer] getName]"
    }
  }
  foreach blockage [$block getBlockages] {
    if {[notch_overlaps $notch [notch_box [$blockage getBBox]]]} {
      lappend found "placement blockage"
    }
  }
  return $found
}

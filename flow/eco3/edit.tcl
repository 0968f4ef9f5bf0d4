# Jumper wire edits

# Read a wire into a list of encoder steps. Patches (rectangles) keep their
# offsets, which the decoder does not return, so they are read from the
# wire's own data in the order they are stored.
proc wire_steps {net} {
  set wire [$net getWire]
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  set patch 0
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_PATH} {
      lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lappend steps [list point {*}[lrange [$decoder getPoint] 0 1] [$decoder getJunctionId]]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lappend steps [list point_ext {*}[lrange [$decoder getPoint_ext] 0 2] [$decoder getJunctionId]]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend steps [list via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lappend steps [list rect {*}[lindex $patches $patch]]
      incr patch
    } elseif {$op == $::odb::dbWireDecoder_ITERM} {
      lappend steps [list iterm [$decoder getITerm]]
    } elseif {$op == $::odb::dbWireDecoder_BTERM} {
      lappend steps [list bterm [$decoder getBTerm]]
    } else {
      error "edit: [$net getName] has a wire step ($op) that this script does not copy"
    }
  }
  if {$patch != [llength $patches]} {
    error "edit: [$net getName] has [llength $patches] patches, the decoder gave $patch"
  }
  return $steps
}

# Write the steps back as the net's wire. A Metal4 segment at x that holds
# both cut points ends at the first and starts again at the second, and the
# gap is bridged by Via4, a Metal5 piece and Via4. Each via and the piece are
# paths of their own, as the router writes them, so that every reader takes
# the same layer after a via. Returns how many segments were split.
proc write_wire {net steps x cut_a cut_b} {
  set tech [ord::get_db_tech]
  set via [$tech findVia Via4_YX]
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  set ids [dict create]
  set layer ""
  set type ""
  set last ""
  set split 0
  foreach step $steps {
    switch -- [lindex $step 0] {
      path {
        set layer [lindex $step 1]
        set type [lindex $step 2]
        $encoder newPath [$tech findLayer $layer] $type
        set last ""
      }
      junction {
        set type [lindex $step 2]
        $encoder newPath [dict get $ids [lindex $step 1]] $type
        set last ""
      }
      point - point_ext {
        lassign [lrange $step 1 2] px py
        if {$layer eq "Metal4" && $last ne "" && $px == $x && [lindex $last 0] == $x} {
          set from [lindex $last 1]
          set low [expr {min($from, $py)}]
          set high [expr {max($from, $py)}]
          if {$cut_a > $low && $cut_a < $high && $cut_b > $low && $cut_b < $high} {
            set cuts [expr {($py > $from) == ($cut_b > $cut_a) ? [list $cut_a $cut_b] : [list $cut_b $cut_a]}]
            $encoder addPoint $x [lindex $cuts 0]
            $encoder newPath [$tech findLayer Metal4] $type
            $encoder addPoint $x [lindex $cuts 1]
            incr split
          }
        }
        if {[lindex $step 0] eq "point"} {
          set id [$encoder addPoint $px $py]
          dict set ids [lindex $step 3] $id
        } else {
          set id [$encoder addPoint $px $py [lindex $step 3]]
          dict set ids [lindex $step 4] $id
        }
        set last [list $px $py]
      }
      via {
        set tech_via [$tech findVia [lindex $step 1]]
        dict set ids [lindex $step 2] [$encoder addTechVia $tech_via]
        set layer [expr {$layer eq [[$tech_via getBottomLayer] getName] ? [[$tech_via getTopLayer] getName] : [[$tech_via getBottomLayer] getName]}]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 4]
      }
      iterm {
        $encoder addITerm [lindex $step 1]
      }
      bterm {
        $encoder addBTerm [lindex $step 1]
      }
    }
  }
  if {$split == 1} {
    foreach y [list $cut_a $cut_b] {
      $encoder newPath [$tech findLayer Metal4] ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia $via
    }
    $encoder newPath [$tech findLayer Metal5] ROUTED
    $encoder addPoint $x $cut_a
    $encoder addPoint $x $cut_b
  }
  $encoder end
  return $split
}

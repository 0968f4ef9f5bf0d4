# The pins at the lanes' edges that release 1.8 gives a diode, and the
# diodes already on each net

set diode_name sg13g2_antennanp

# Every signal input of a lane, and every input of a standard cell on a
# net that a lane drives, as {kind iterm name net}. The lanes' clock inputs
# are on the clock tree's nets, whose type is not SIGNAL: they go to the
# list of pins left out, as {name net type}.
proc lane_edge_targets {block targets_var skipped_var} {
  upvar 1 $targets_var targets $skipped_var skipped
  set targets {}
  set skipped {}
  set lanes 0
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "pds_lane"} continue
    incr lanes
    foreach pin [$lane getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set pin_name "[$lane getName]/[[$pin getMTerm] getName]"
      if {[$net getSigType] ne "SIGNAL"} {
        if {[$pin isInputSignal] || [$pin isOutputSignal]} {
          lappend skipped [list $pin_name [$net getName] [$net getSigType]]
        }
        continue
      }
      if {[$pin isInputSignal]} {
        lappend targets [list lane_input $pin $pin_name $net]
      } elseif {[$pin isOutputSignal]} {
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          set master [[$sink getInst] getMaster]
          if {[$master isBlock] || [$master getName] eq $::diode_name} continue
          lappend targets [list lane_load $sink "[[$sink getInst] getName]/[[$sink getMTerm] getName]" $net]
        }
      }
    }
  }
  return $lanes
}

# The centre of a pin or a cell's box
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The diodes on each net, by the centre of the cell
proc diodes_by_net {block} {
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::diode_name} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    dict lappend diodes [$net getName] [box_centre [$inst getBBox]]
  }
  return $diodes
}

# Distance in database units from a point to the nearest diode on a net,
# along x and y, or -1 where the net has none
proc nearest_diode {diodes net_name xy} {
  if {![dict exists $diodes $net_name]} {
    return -1
  }
  lassign $xy x y
  set best -1
  foreach point [dict get $diodes $net_name] {
    lassign $point dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Antenna ratio windows and their gates

proc fail {message} {
  puts "antenna_windows: FAIL, $message"
  exit 1
}

proc need {var} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    fail "$var is not set"
  }
  return $::env($var)
}

proc need_file {var} {
  set path [need $var]
  if {![file readable $path]} {
    fail "$var=$path is not readable"
  }
  return $path
}

# Read a tab-separated table into a header and a list of rows
proc read_table {path} {
  set in [open $path]
  if {[gets $in line] < 0} {
    fail "$path is empty"
  }
  set header [split $line \t]
  set rows {}
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      fail "$path: a row has [llength $fields] fields, the header [llength $header]: $line"
    }
    set row {}
    foreach name $header value $fields {
      dict set row $name $value
    }
    lappend rows $row
  }
  close $in
  return [list $header $rows]
}

proc column {row name path} {
  if {![dict exists $row $name]} {
    fail "$path has no column $name"
  }
  return [dict get $row $name]
}

proc um {value dbu} {
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Map a lane point into the top through the lane instance's placement, the
# inverse of the mapping in antenna_gates.tcl
proc lane_to_top {inst die x y} {
  set box [$inst getBBox]
  set lx [expr {$x - [$die xMin]}]
  set ly [expr {$y - [$die yMin]}]
  switch -- [$inst getOrient] {
    R0 {return [list [expr {[$box xMin] + $lx}] [expr {[$box yMin] + $ly}]]}
    MX {return [list [expr {[$box xMin] + $lx}] [expr {[$box yMax] - $ly}]]}
    MY {return [list [expr {[$box xMax] - $lx}] [expr {[$box yMin] + $ly}]]}
    R180 {return [list [expr {[$box xMax] - $lx}] [expr {[$box yMax] - $ly}]]}
  }
  fail "[$inst getName] has orientation [$inst getOrient], which this script does not map"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no net on pin $pin"
  }
  return [[$iterm getNet] getName]
}

# Write one box per listed gate
proc write_windows {} {
  set nets_path [need_file NETS]
  set windows_path [need WINDOWS]
  set lane_db [odb::dbDatabase_create]
  odb::read_db $lane_db [need_file LANE_ODB]
  set lane [[$lane_db getChip] getBlock]
  set topcell [need TOPCELL]
  set on_lane [expr {$topcell eq [$lane getName]}]
  if {$on_lane} {
    set top $lane
    puts "antenna_windows: boxes of the lane inputs in $topcell alone"
  } else {
    set top_db [odb::dbDatabase_create]
    odb::read_db $top_db [need_file TOP_ODB]
    set top [[$top_db getChip] getBlock]
    if {[$top getName] ne $topcell} {
      fail "TOP_ODB holds [$top getName], not $topcell"
    }
    puts "antenna_windows: boxes of every listed gate in $topcell"
  }
  set dbu [$top getDbUnitsPerMicron]
  if {[$lane getDbUnitsPerMicron] != $dbu} {
    fail "the lane and the top have different database units"
  }

  lassign [read_table $nets_path] header rows
  set out [open $windows_path w]
  set count 0
  foreach row $rows {
    set gate [column $row gate $nets_path]
    set pin [column $row pin $nets_path]
    set kind [column $row kind $nets_path]
    set net [column $row net $nets_path]
    set lane_pin [column $row lane_pin $nets_path]
    set parts [split $gate /]

    # Take a gate inside a lane from the lane's database
    if {[llength $parts] == 2} {
      lassign $parts lane_name cell
      set inst [$lane findInst $cell]
      if {$inst eq "NULL"} {
        fail "$cell is not in [$lane getName]"
      }
      set found [pin_net $inst $pin]
      if {$found ne $lane_pin} {
        fail "$gate pin $pin is on $found in the lane, not on $lane_pin"
      }
      set box [$inst getBBox]
      if {$on_lane} {
        set name $cell
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        set holder [$top findInst $lane_name]
        if {$holder eq "NULL" || [[$holder getMaster] getName] ne [$lane getName]} {
          fail "$lane_name is not a [$lane getName] of $topcell"
        }
        set name $gate
        set die [$lane getDieArea]
        lassign [lane_to_top $holder $die [$box xMin] [$box yMin]] x1 y1
        lassign [lane_to_top $holder $die [$box xMax] [$box yMax]] x2 y2
        set corners [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
      }
      set net $found
    } elseif {[llength $parts] == 1} {
      if {$on_lane} continue
      set inst [$top findInst $gate]
      if {$inst eq "NULL"} {
        fail "$gate is not in $topcell"
      }
      set found [pin_net $inst $pin]
      if {$found ne $net} {
        fail "$gate pin $pin is on $found, not on $net"
      }
      set name $gate
      set box [$inst getBBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      fail "cannot read the gate name $gate"
    }

    set box_um {}
    foreach value $corners {
      lappend box_um [um $value $dbu]
    }
    puts $out "[join $box_um { }] $name $net"
    puts "antenna_windows: $name ([[$inst getMaster] getName]) pin $pin on $net, box [join $box_um { }] um"
    incr count
  }
  close $out
  if {$count == 0} {
    fail "$nets_path lists no gate for $topcell"
  }
  puts "antenna_windows: wrote $count boxes to $windows_path"
}

# Name the ratio groups by the gate whose box holds them
proc name_groups {} {
  set windows_path [need_file WINDOWS]
  set ratios_path [need_file RATIOS]
  set out_path [need OUT]
  lassign [read_table $ratios_path] header groups
  if {[llength $groups] == 0} {
    fail "$ratios_path holds no group"
  }
  set metals {m1_ratio m2_ratio m3_ratio m4_ratio m5_ratio tm1_ratio tm2_ratio}

  set in [open $windows_path]
  set out [open $out_path w]
  puts $out "gate\tnet\t[join $header \t]"
  set count 0
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} continue
    # Split by hand, because a net name may hold backslashes
    set fields [split [regsub -all {\s+} [string trim $line] " "] " "]
    if {[llength $fields] != 6} {
      fail "$windows_path: cannot read the line $line"
    }
    lassign $fields x1 y1 x2 y2 gate net
    set held {}
    foreach group $groups {
      if {[column $group x_min_um $ratios_path] >= $x1 && [column $group x_max_um $ratios_path] <= $x2 &&
          [column $group y_min_um $ratios_path] >= $y1 && [column $group y_max_um $ratios_path] <= $y2} {
        lappend held $group
      }
    }

    # Drop the cell's own inner gates. Their nets join a drain in Metal1, so
    # the stricter deck reads every ratio of theirs as 0, while the listed
    # input pin's net always carries some metal.
    if {[llength $held] > 1} {
      set carrying {}
      foreach group $held {
        set total 0.0
        foreach metal $metals {
          set total [expr {$total + [column $group $metal $ratios_path]}]
        }
        if {$total > 0.0} {
          lappend carrying $group
        }
      }
      set held $carrying
    }
    if {[llength $held] == 0} {
      fail "no gate group lies inside the box of $gate ($x1 $y1 $x2 $y2)"
    }
    if {[llength $held] > 1} {
      fail "[llength $held] gate groups with metal lie inside the box of $gate ($x1 $y1 $x2 $y2)"
    }
    set group [lindex $held 0]
    set values {}
    foreach name $header {
      lappend values [dict get $group $name]
    }
    puts $out "$gate\t$net\t[join $values \t]"
    puts "antenna_windows: $gate $net, sum_m1_tm2 [column $group sum_m1_tm2 $ratios_path]"
    incr count
  }
  close $in
  close $out
  puts "antenna_windows: named $count gates in $out_path"
}

switch -- [need STEP] {
  windows {write_windows}
  name {name_groups}
  default {fail "STEP must be windows or name"}
}

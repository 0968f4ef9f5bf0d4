# Stage checks

# Read an SDC and stop on any name that matches nothing
proc read_checked_sdc {sdc} {
  # Read a grade's own functional constraints in place of the level's, where
  # it has its own
  if {[info exists ::env(GRADE)] && [regexp {^constraints/(pds_[a-z]+)\.func\.sdc$} $sdc -> level]
      && [file exists constraints/${level}_$::env(GRADE).func.sdc]} {
    set sdc constraints/${level}_$::env(GRADE).func.sdc
  }
  tee -variable messages [list read_sdc $sdc]
  set faults [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $faults]} {
    error "$sdc: [llength $faults] warnings while reading:\n[join $faults \n]"
  }
  puts "check: $sdc read cleanly"
}

# Stop on unconstrained endpoints, missing delays, loops and clock faults.
# Until the chains are stitched, no scan flop's SCE is connected, and the
# open SCD and SCE pins of the scan flops are left out.
proc check_constraints {} {
  set stitched 0
  foreach inst [[ord::get_db_block] getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]] && [$enable getNet] ne "NULL"} {
      incr stitched
    }
  }
  tee -variable report {check_setup -verbose}
  set faults {}
  set open_scan_pins 0
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are*" $line]} continue
    if {!$stitched && [regexp {/SC[DE]$} $line]} {
      incr open_scan_pins
      continue
    }
    lappend faults $line
  }
  if {[llength $faults]} {
    error "check_setup is not clean:\n$report"
  }
  puts "check: check_setup clean, $open_scan_pins open scan pins of unstitched flops left out"
}

# Stop on a macro off the grid, outside the core or on another macro
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement:\n[join $faults \n]"
  }
  puts "check: [llength $macros] macros placed legally"
}

# Stop on a supply pin that is on no supply net
proc check_supply_pins {} {
  set faults {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      incr count
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins unconnected, first [lrange $faults 0 9]"
  }
  puts "check: $count supply pins connected"
}

# Read a mode's SDC for the flow, with scan_en left free. Held at 0, its net
# is constant, so repair neither buffers its fanout nor fixes hold on the
# shift paths. Its own paths get four core cycles, as in shift at 40 ns,
# because a single cycle under the functional input delay failed on the
# clock gates' test enables and on the stage registers. Sign-off's modes
# hold it by case analysis.
proc read_flow_sdc {sdc} {
  read_checked_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold -end 3 -from [get_ports scan_en]
  puts "check: scan_en left free for the flow, with four cycles"
}

# Stop on an instance that shares a net's name
proc check_name_clashes {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    dict set nets [$net getName] 1
  }
  set clashes {}
  foreach inst [$block getInsts] {
    if {[dict exists $nets [$inst getName]]} {
      lappend clashes [$inst getName]
    }
  }
  if {[llength $clashes] > 0} {
    error "final: [llength $clashes] instances share a net's name, such as [lrange $clashes 0 4]"
  }
  puts "final: no instance shares a net's name"
}

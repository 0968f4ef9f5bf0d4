# Lane clock balance

namespace eval clock_balance {
  variable registers {}
  variable segments {}
  variable parasitics placement
  variable stage balance
  variable inserted 0
}

# Input pins on a net
proc clock_balance::loads {net} {
  return [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
}

# Timing pin of a database pin
proc clock_balance::sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Slow arrival of core_clk at a pin, midway between early and late
proc clock_balance::slow_arrival {pin edge} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
  if {![dict exists $arrival core_clk slow]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [dict get $arrival core_clk slow]
}

# Mean slow arrival at register clock pins
proc clock_balance::mean_arrival {iterms} {
  variable registers
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [slow_arrival {*}[dict get $registers $iterm]]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Open and close a batch of connection changes. On global routes the
# changed nets are routed again at the close.
proc clock_balance::edit {step} {
  variable parasitics
  if {$parasitics eq "global_routing"} {
    global_route [expr {$step eq "begin" ? "-start_incremental" : "-end_incremental"}]
  }
  if {$step eq "end"} {
    estimate_parasitics -$parasitics
    sta::worst_slack_cmd max
  }
}

# Report the registers' slow arrivals and return their mean and spread
proc clock_balance::summary {label} {
  variable registers
  variable stage
  set times [lsort -real [lmap entry [dict values $registers] {slow_arrival {*}$entry}]]
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  puts [format "%s: balance, %s: mean %.3f ns, min %.3f, max %.3f, spread %.3f, 1%% to 99%% %.3f" $stage $label \
    [expr {$mean * 1e9}] [expr {[lindex $times 0] * 1e9}] [expr {[lindex $times end] * 1e9}] \
    [expr {([lindex $times end] - [lindex $times 0]) * 1e9}] \
    [expr {([lindex $times [expr {int(0.99 * $count)}]] - [lindex $times [expr {int(0.01 * $count)}]]) * 1e9}]]
  return [list $mean [expr {[lindex $times end] - [lindex $times 0]}]]
}

# The tree nets and the registers below a net, through buffers and gates
proc clock_balance::cone {net} {
  variable registers
  set nets [list $net]
  set found {}
  foreach load [loads $net] {
    if {[dict exists $registers $load]} {
      lappend found $load
      continue
    }
    set inst [$load getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [cone [$output getNet]] below_nets below
      lappend nets {*}$below_nets
      lappend found {*}$below
    }
  }
  return [list $nets $found]
}

# The registers' earliest and latest arrivals, and the registers outside them
proc clock_balance::bounds {} {
  variable registers
  set times [lmap entry [dict values $registers] {slow_arrival {*}$entry}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc clock_balance::outside {low high} {
  variable registers
  set found {}
  dict for {iterm entry} $registers {
    set time [slow_arrival {*}$entry]
    if {$time < $low - 0.001e-9 || $time > $high + 0.001e-9} {
      lappend found $iterm
    }
  }
  return $found
}

# Target of a unit. A grade may ask for its interleave input registers later
# than the rest (IL_CLOCK_LATE, in ns), which its one-cycle transfer from the
# top needs, since they sit nearest the clock's entry.
proc clock_balance::unit_target {below target} {
  if {![info exists ::env(IL_CLOCK_LATE)]} {
    return $target
  }
  foreach pin $below {
    if {![regexp {^u_reader\.il_(data|sel|valid)_q} [[$pin getInst] getName]]} {
      return $target
    }
  }
  return [expr {$target + $::env(IL_CLOCK_LATE) * 1e-9}]
}

# Hang each unit whose registers lie off the target on the net of its own
# clock segment whose driver arrival brings them nearest, then take back the
# moves that did not bring them nearer. A unit is an input pin and the
# registers below it.
proc clock_balance::move_units {kind units target threshold max_distance} {
  variable segments
  variable registers
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]

  # Find the candidate nets' drivers, arrivals, free load slots and the
  # tree builder's dummy loads, which a moved pin can replace
  set drivers {}
  dict for {net segment} $segments {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    set dummies {}
    foreach load [loads $net] {
      if {[dict exists $registers $load]} continue
      set driving 0
      foreach pin [[$load getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          incr driving
        }
      }
      if {!$driving} {
        lappend dummies [$load getInst]
      }
    }
    set free [expr {8 - [llength [loads $net]] + [llength $dummies]}]

    # Add no load to a clock gate's output. The gate is a weak driver, and
    # seven registers moved onto one in run L18 slowed its clock edge to
    # 248 ps at the typical corner.
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set free 0
    }
    dict set drivers $net [list [slow_arrival [sta_pin $driver] rise] $x $y $free $dummies]
  }

  # Keep leaf buffers off each other's outputs and branch buffers off the
  # nets below them, either of which could close a loop
  set outputs {}
  foreach unit $units {
    set output [[[lindex $unit 0] getInst] findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      dict set outputs [$output getNet] 1
    }
  }

  # Move the units furthest off first, so that they get the free slots
  set ranked {}
  foreach unit $units {
    set off [expr {[mean_arrival [lindex $unit 1]] - [unit_target [lindex $unit 1] $target]}]
    if {abs($off) >= $threshold} {
      lappend ranked [list [expr {abs($off)}] $off {*}$unit]
    }
  }

  edit begin
  set moves {}
  foreach item [lsort -real -decreasing -index 0 $ranked] {
    lassign $item size off input below branch
    set home [$input getNet]
    set inside {}
    if {$branch ne ""} {
      foreach net [lindex [cone [[[$input getInst] findITerm X] getNet]] 0] {
        dict set inside $net 1
      }
    }
    set now [slow_arrival [sta_pin $input] rise]
    lassign [$input getAvgXY] found x y
    set best ""
    set best_cost [expr {abs($off) - 0.015e-9}]
    dict for {net entry} $drivers {
      if {$net eq $home || [dict exists $inside $net]} continue
      if {$branch eq "" && [dict exists $outputs $net]} continue
      if {[dict get $segments $net] ne [dict get $segments $home]} continue
      lassign $entry time driver_x driver_y free
      if {$free < 1} continue
      set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
      if {$distance > $max_distance} continue
      set cost [expr {abs($off + $time - $now) + $distance * 1e-16}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }

    # Put a delay buffer ahead of an early unit that no net suits
    if {$best eq "" && $kind ne "registers" && $off < -0.06e-9} {
      variable inserted
      while {[[ord::get_db_block] findInst clkbal_[incr inserted]] ne "NULL"} {}
      set name clkbal_$inserted
      set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_16] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $home
      [$buffer findITerm X] connect $net
      $input disconnect
      $input connect $net
      dict set segments $net [dict get $segments $home]
      lappend moves [list $input $home $below $off]
      continue
    }

    # Hang the unit on the best net, in place of a dummy load if it is full
    if {$best eq ""} continue
    set entry [dict get $drivers $best]
    if {[llength [loads $best]] >= 8} {
      set dummies [lassign [lindex $entry 4] dummy]
      odb::dbInst_destroy $dummy
      lset entry 4 $dummies
    }
    $input disconnect
    $input connect $best
    lappend moves [list $input $home $below $off]
    lset entry 3 [expr {[lindex $entry 3] - 1}]
    dict set drivers $best $entry
    if {[dict exists $drivers $home]} {
      set entry [dict get $drivers $home]
      lset entry 3 [expr {[lindex $entry 3] + 1}]
      dict set drivers $home $entry
    }
  }
  edit end

  # Take back the moves that left their registers no nearer
  edit begin
  set kept {}
  foreach move $moves {
    lassign $move input home below off
    if {abs([mean_arrival $below] - [unit_target $below $target]) > abs($off) - 0.005e-9 && [llength [loads $home]] < 8} {
      $input disconnect
      $input connect $home
    } else {
      lappend kept $move
    }
  }
  edit end
  return $kept
}

# Remove the buffers below a tree buffer that the moves left without a
# load. The topmost idle buffer of each chain stays as a dummy load, so that
# the net above keeps the load that it was balanced with.
proc clock_balance::remove_idle {} {
  variable segments
  set block [ord::get_db_block]
  edit begin
  set removed 0
  while {1} {
    set idle {}
    foreach inst [$block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      set input [[$inst findITerm A] getNet]
      if {$output eq "NULL" || ![dict exists $segments $output] || [llength [loads $output]]} continue
      set driver [$input getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
          && [llength [loads $input]] == 1} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} break
    foreach inst $idle {
      set output [[$inst findITerm X] getNet]
      dict unset segments $output
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  edit end
  summary "$removed idle tree buffers removed"
}

# Balance the register tree at the given parasitics: branch buffers, gates,
# leaf buffers and single registers, twice over, and single registers once
# more after the idle buffers are removed. The target is 0.015 ns before the
# registers' mean as built, because the moved pins load the nets that they
# land on, and on L14's tree the mean came out that much later.
proc clock_balance::run {label mode} {
  variable registers
  variable segments
  variable parasitics $mode
  variable stage $label
  set block [ord::get_db_block]
  estimate_parasitics -$parasitics
  sta::worst_slack_cmd max

  # Collect the register clock pins, without the SRAMs
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq $::sram_master} continue
    set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    if {$edge ne ""} {
      dict set registers [sta::sta_to_db_pin $pin] [list $pin $edge]
    }
  }

  # Map each net of the register tree to its segment, the gate that drives
  # it or core for the ungated part. The SRAM branch is left as built.
  set segments {}
  set queue [list [list [$block findNet core_clk] core]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net segment
    if {[string match sram_clk* [$net getName]]} continue
    dict set segments $net $segment
    foreach load [loads $net] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      set output [$inst findITerm X]
      if {[string match sg13g2_buf_* $master] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $segment]
      } elseif {$master eq "sg13g2_slgcp_1" && [[$load getMTerm] getName] eq "CLK"} {
        lappend queue [list [[$inst findITerm GCLK] getNet] $inst]
      }
    }
  }
  dict unset segments [$block findNet core_clk]

  # Leave out the registers off the tree. The spare flops of a grade that
  # places its spares have their clock pins tied low.
  dict for {iterm entry} $registers {
    if {![dict exists $segments [$iterm getNet]]} {
      dict unset registers $iterm
    }
  }

  # Gather the units: branch buffers with the nets and registers below
  # them, gates with the registers of their segment, leaf buffers with their
  # registers, and single registers
  set branches {}
  set gates {}
  set leaves {}
  set singles {}
  set below {}
  dict for {iterm entry} $registers {
    set net [$iterm getNet]
    dict lappend below [dict get $segments $net] $iterm
    lappend singles [list $iterm [list $iterm]]
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set input [$inst findITerm CLK]
      if {[dict exists $segments [$input getNet]] && [dict exists $below $inst]} {
        lappend gates [list $input [dict get $below $inst]]
      }
      continue
    }
    if {![string match sg13g2_buf_* $master]} continue
    set input [$inst findITerm A]
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || ![dict exists $segments [$input getNet]]} continue
    set found {}
    set others 0
    foreach load [loads $output] {
      if {[dict exists $registers $load]} {
        lappend found $load
        continue
      }
      foreach pin [[$load getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          incr others
        }
      }
    }
    if {[llength $found] && !$others} {
      lappend leaves [list $input $found]
    } elseif {$others} {
      set found [lindex [cone $output] 1]
      if {[llength $found]} {
        lappend branches [list $input $found branch]
      }
    }
  }
  puts "$stage: balance, [llength $branches] branch buffers, [llength $gates] gates, [llength $leaves] leaf buffers, [llength $singles] registers"

  lassign [summary "as built"] mean spread
  set target [expr {$mean - 0.015e-9}]

  # Hang single registers within 300 um on placed wires, and within 150 um
  # on global routes, where a long hang is timed on a route that the next
  # stage routes again
  set reach [expr {$parasitics eq "placement" ? 300 : 150}]

  # Take back the moves above any register that a step pushed outside the
  # range that the registers spanned before it, and the whole step if that
  # leaves the spread wider
  foreach {kind units threshold distance} [list "branch buffers" $branches 0.03e-9 400 gates $gates 0.02e-9 400 \
      "leaf buffers" $leaves 0.03e-9 300 registers $singles 0.06e-9 $reach "branch buffers" $branches 0.04e-9 400 \
      gates $gates 0.04e-9 400 "leaf buffers" $leaves 0.05e-9 300 registers $singles 0.06e-9 $reach \
      idle {} 0 0 registers $singles 0.05e-9 $reach] {
    if {$kind eq "idle"} {
      lassign [remove_idle] mean spread
      continue
    }
    lassign [bounds] low high
    set moves [move_units $kind $units $target $threshold $distance]
    set count [llength $moves]
    for {set attempt 0} {$attempt < 3 && [llength $moves]} {incr attempt} {
      set above {}
      foreach iterm [outside $low $high] {
        set net [$iterm getNet]
        while {$net ne "NULL" && ![dict exists $above $net]} {
          dict set above $net 1
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} break
          set input [[$driver getInst] findITerm A]
          if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
          if {$input eq "NULL"} break
          set net [$input getNet]
        }
      }
      if {![dict size $above]} break
      edit begin
      set kept {}
      foreach move $moves {
        lassign $move input home below off
        if {([dict exists $above $home] || [dict exists $above [$input getNet]]) && [llength [loads $home]] < 8} {
          $input disconnect
          $input connect $home
        } else {
          lappend kept $move
        }
      }
      edit end
      set moves $kept
    }
    lassign [summary "$kind, [llength $moves] of $count moves kept"] mean after
    if {$after > $spread + 0.001e-9} {
      edit begin
      foreach move [lreverse $moves] {
        lassign $move input home
        if {[llength [loads $home]] < 8} {
          $input disconnect
          $input connect $home
        }
      }
      edit end
      lassign [summary "$kind, moves taken back"] mean after
    }
    set spread $after
  }

  return [lindex [summary balanced] 0]
}

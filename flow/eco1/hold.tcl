# Hold repair on the ECO's endpoints

source flow/platform.tcl
source flow/checks.tcl
source flow/eco1/legalize.tcl
source flow/eco1/route.tcl
set build_dir $::env(BUILD_DIR)
set round $::env(ECO_ROUND)
set margin $::env(ECO_MARGIN)
read_liberty $::env(LANE_VIEWS)/pds_lane_slow.lib
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_checked_sdc constraints/pds_top.func.sdc
set_platform_rc
set block [ord::get_db_block]

# Find the endpoints that the ECO's cells reach: the new registers, the
# outputs that they drive and the next register of their scan chain
set in [open $build_dir/eco/added.txt]
set added [split [string trim [read $in]] \n]
close $in
set endpoints {}
set queue {}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      dict set endpoints [$term getName] 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      dict set endpoints [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "hold: [dict size $endpoints] endpoints reached by the ECO's cells"

# Read the checks of every mode and corner, for those endpoints alone
set holds {}
set setups {}
foreach file [glob $::env(ECO_CHECKS)/*.tsv] {
  set in [open $file]
  foreach line [split [read $in] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "endpoint"} continue
    lassign $fields - mode scene name hold setup kind
    if {![dict exists $endpoints [string map {\\ {}} $name]]} continue
    dict set holds $name $mode $scene $hold
    if {![dict exists $setups $name] || $setup < [dict get $setups $name]} {
      dict set setups $name $setup
    }
  }
  close $in
}

# Delay cells and their least delay at each corner, as the release's hold
# stage takes them
set delays {
  sg13g2_dlygate4sd1_1 {fast 0.08 typ 0.12 slow 0.20}
  sg13g2_dlygate4sd2_1 {fast 0.11 typ 0.16 slow 0.27}
  sg13g2_dlygate4sd3_1 {fast 0.22 typ 0.32 slow 0.52}
}
set chains {
  {sg13g2_dlygate4sd1_1}
  {sg13g2_dlygate4sd2_1}
  {sg13g2_dlygate4sd3_1}
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
}
proc chain_delay {chain scene} {
  set total 0.0
  foreach cell $chain {
    set total [expr {$total + [dict get $::delays $cell $scene]}]
  }
  return $total
}

# Choose the shortest chain that covers the need at every corner and keeps
# 0.3 ns of setup slack
proc choose_chain {need setup} {
  set chosen {}
  foreach chain $::chains {
    if {[chain_delay $chain slow] + 0.3 > $setup} break
    set chosen $chain
    set covered 1
    dict for {scene amount} $need {
      if {[chain_delay $chain $scene] < $amount} {
        set covered 0
      }
    }
    if {$covered} break
  }
  return $chosen
}

# Work out each short endpoint's need per corner, over both modes
set plan {}
dict for {name modes} $holds {
  set need {}
  set short 0
  dict for {mode scenes} $modes {
    dict for {scene hold} $scenes {
      set amount [expr {$margin - $hold}]
      if {$amount > 0.0} {
        set short 1
      }
      if {![dict exists $need $scene] || $amount > [dict get $need $scene]} {
        dict set need $scene $amount
      }
    }
  }
  if {$short} {
    dict set plan $name [choose_chain $need [dict get $setups $name]]
    puts [format "hold: %s needs %.3f ns at the fast corner, chain %s" $name [dict get $need fast] [dict get $plan $name]]
  }
}

# Find the pin in front of which the chain goes. For an output port it is
# the input of the port's buffer.
proc load_pin_of {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    return $name
  }
  set driver [[[$term getNet] getFirstOutput] getInst]
  return "[string map {\\ {}} [$driver getName]]/A"
}

# Put each chain in front of its pin, beside the pin's cell, and route the
# changed nets incrementally
if {[dict size $plan]} {
  eco_route_start
}
set touched {}
set new_cells {}
set count 0
dict for {name chain} $plan {
  if {![llength $chain]} {
    error "no chain fits the setup slack in front of $name"
  }
  set load [load_pin_of $name]
  set box [[sta::sta_to_db_pin [sta::find_pin $load]] getBBox]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  foreach cell $chain {
    lappend touched [[[sta::sta_to_db_pin [sta::find_pin $load]] getNet] getName]
    set cell_name eco1_hold_${round}_$count
    insert_buffer -buffer_cell $cell -load_pins [sta::find_pin $load] -location [list $x $y] \
      -buffer_name $cell_name -net_name ${cell_name}_net

    # Drop the number that insert_buffer appends to the names
    set net [[sta::sta_to_db_pin [sta::find_pin $load]] getNet]
    set inst [[$net getFirstOutput] getInst]
    if {[$block findInst $cell_name] ne "NULL" || [$block findNet ${cell_name}_net] ne "NULL"} {
      error "$cell_name is taken"
    }
    $inst rename $cell_name
    $net rename ${cell_name}_net
    lappend touched ${cell_name}_net
    lappend new_cells $cell_name
    incr count
  }
}
puts "hold: round $round puts $count delay cells in front of [dict size $plan] endpoints"
if {$count} {
  legalize_new_cells $new_cells
  eco_route_finish hold$round $touched $build_dir/reports
}

# Pass on the new cells and the nets to route
set out [open $build_dir/eco/added.txt a]
foreach name $new_cells {
  puts $out $name
}
close $out
set out [open $::env(ECO_TOUCHED) w]
if {[llength $touched]} {
  puts $out [join [lsort -unique $touched] \n]
}
close $out
write_db $::env(ECO_OUT_ODB)
puts "hold: wrote $::env(ECO_OUT_ODB)"

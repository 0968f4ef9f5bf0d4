# Core reset plan

source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
read_db $::env(START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "plan: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "plan: [$inst getName] $pin is open"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Synchronizer cells of the core reset
set stage1 [find_inst {u_clocks.u_core_reset.stage1$_DFF_PN0_}]
set stage2 [find_inst {u_clocks.u_core_reset.stage2$_DFF_PN0_}]
set bypass [find_inst u_clocks.u_core_reset.u_bypass]
set input_net [pin_net $bypass A1]
set tie_net [pin_net $stage1 D]
set tie_driver [[lindex [$tie_net getITerms] [lsearch -exact [lmap term [$tie_net getITerms] {$term isOutputSignal}] 1]] getInst]
if {[[$tie_driver getMaster] getName] ne "sg13g2_tiehi"} {
  error "plan: stage1 D is not tied high"
}
foreach inst [list $stage1 $stage2] {
  if {[pin_net $inst RESET_B] ne $input_net} {
    error "plan: [$inst getName] RESET_B is not on the reset input net [$input_net getName]"
  }
}
puts "plan: synchronizer stages on [$input_net getName], first stage tied by [$tie_driver getName]"

# Nets of the core reset tree, from the bypass mux through buffers
set tree_nets {}
set queue [list [pin_net $bypass X]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend tree_nets $net
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set master [[[$term getInst] getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      set out [[[$term getInst] findITerm X] getNet]
      if {$out ne "NULL" && $out ni $tree_nets && $out ni $queue} {
        lappend queue $out
      }
    }
  }
}
puts "plan: core reset tree of [llength $tree_nets] nets"

# Status buffers' hub, fed by the divider's reset so far
set hub ""
foreach term [[pin_net [find_inst u_clocks.u_divider_bypass] X] getITerms] {
  if {[regexp {^spare_top_g\d+_buf$} [[$term getInst] getName]]} {
    set hub [$term getInst]
  }
}
if {$hub eq ""} {
  error "plan: no status buffer on the divider's reset"
}
set divider_net [pin_net $hub A]

# Take the tree net with a pin nearest the hub
set hub_point [centre $hub]
set best ""
foreach net $tree_nets {
  foreach term [$net getITerms] {
    lassign [centre [$term getInst]] x y
    set reach [expr {abs($x - [lindex $hub_point 0]) + abs($y - [lindex $hub_point 1])}]
    if {$best eq "" || $reach < $best_reach} {
      set best $net
      set best_reach $reach
      set best_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
}
puts [format "plan: [$hub getName] joins [$best getName] at %.1f um from $best_pin" [expr {$best_reach / double($dbu)}]]

# Write the edits
set edits [open $build_dir/eco/edits.tsv w]
puts $edits "# Edits written by flow/r17/plan.tcl"
puts $edits "move\t[$stage1 getName]\tD\t[$tie_net getName]\t[$input_net getName]"
puts $edits "move\t[$stage1 getName]\tRESET_B\t[$input_net getName]\t[$tie_net getName]"
puts $edits "move\t[$stage2 getName]\tRESET_B\t[$input_net getName]\t[$tie_net getName]"
puts $edits "move\t[$hub getName]\tA\t[$divider_net getName]\t[$best getName]"
close $edits
puts "plan: wrote $build_dir/eco/edits.tsv"

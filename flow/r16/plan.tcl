# Status reset plan

source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
read_db $::env(START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find the registers, grouped by unit
set groups {}
set registers [open flow/r16/registers.tsv]
foreach line [split [read $registers] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "variable*" $line]} continue
  lassign [split $line \t] variable expected
  set pattern "^[string map {. \\.} $variable](\\\\\\\[\[0-9\]+\\\\\\\])?\\\$_"
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != $expected} {
    error "plan: $variable has [llength $found] flip-flops with a reset pin, expected $expected"
  }
  set unit [lindex [split $variable .] 0]
  dict lappend groups $unit {*}$found
  puts "plan: $variable, [llength $found] flip-flops"
}
close $registers

# Source of the taken core reset
set source_net [[[$block findInst u_clocks.u_divider_bypass] findITerm X] getNet]
set source_point [centre [$block findInst u_clocks.u_divider_bypass]]

# Free spare buffers: input on its tie net, output open
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_top_g\d+_buf$} [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || ![string match "spare_top_g*_tie*_net" [$input getName]]} continue
  if {[[$inst findITerm X] getNet] ne "NULL"} continue
  lappend spares $inst
}
puts "plan: [llength $spares] free spare buffers"

# Sign-off allows a fanout of 8, so split each unit's registers into
# chunks of at most 8 along the unit's longer side
set fanout_limit 8
proc middle_of {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr xs $x
    incr ys $y
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

proc take_nearest {point} {
  set best ""
  foreach spare $::spares {
    set reach [distance [centre $spare] $point]
    if {$best eq "" || $reach < $best_reach} {
      set best $spare
      set best_reach $reach
    }
  }
  if {$best eq ""} {
    error "plan: no free spare buffer left"
  }
  set ::spares [lsearch -all -inline -not -exact $::spares $best]
  return $best
}

# Take for each unit the free spare buffer nearest its registers as its hub,
# and chain the hubs outwards from the source. Hops of a few hundred microns
# keep each net within the router's antenna ratio, since this stage places
# no diode.
set hubs {}
foreach unit [dict keys $groups] {
  set hub [take_nearest [middle_of [dict get $groups $unit]]]
  lappend hubs [list [distance [centre $hub] $source_point] $unit $hub]
}
set hubs [lsort -integer -index 0 $hubs]

# A hub drives its unit's registers, or leaf buffers where they exceed the
# fanout with the link to the next hub. Leaves take chunks of at most 8
# along the unit's longer side.
set plan_items {}
foreach link $hubs {
  lassign $link - unit hub
  set members [dict get $groups $unit]
  set room [expr {$link eq [lindex $hubs end] ? $fanout_limit : $fanout_limit - 1}]
  if {[llength $members] <= $room} {
    lappend plan_items [list $unit $hub $members {}]
    continue
  }
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [centre $a] $axis] - [lindex [centre $b] $axis]}
  }} $axis] $members]
  set count [expr {([llength $sorted] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $sorted] + $count - 1) / $count}]
  set leaves {}
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set chunk [lrange $sorted $first [expr {$first + $size - 1}]]
    lappend leaves [list [take_nearest [middle_of $chunk]] $chunk]
  }
  lappend plan_items [list $unit $hub {} $leaves]
}

# Write the edits and the reports
set edits [open $build_dir/eco/edits.tsv w]
set plan [open $build_dir/reports/r16_plan.tsv w]
set used [open $build_dir/reports/r16_spares.tsv w]
puts $edits "# Edits written by flow/r16/plan.tcl"
puts $plan "register\told_net\tnew_net\tbuffer\treach_um"
puts $used "group\tcell\tinstance\tmaster\tdrives"

proc add_buffer {spare input net_name} {
  puts $::edits "net\t$net_name"
  puts $::edits "connect\t[$spare getName]\tA\t$input"
  puts $::edits "connect\t[$spare getName]\tX\t$net_name"
  regexp {^spare_top_(g\d+)_(\w+)$} [$spare getName] -> group cell
  puts $::used "$group\t$cell\t[$spare getName]\t[[$spare getMaster] getName]\t$net_name"
  lassign [centre $spare] x y
  return [format "(%.1f, %.1f) um" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc move_registers {members spare net_name} {
  set spare_point [centre $spare]
  foreach inst $members {
    set old [[$inst findITerm RESET_B] getNet]
    puts $::edits "move\t[$inst getName]\tRESET_B\t[$old getName]\t$net_name"
    set reach [expr {[distance [centre $inst] $spare_point] / double($::dbu)}]
    puts $::plan [format "%s\t%s\t%s\t%s\t%.1f" [$inst getName] [$old getName] $net_name [$spare getName] $reach]
  }
}

set driver_net [$source_net getName]
set index 0
foreach item $plan_items {
  lassign $item unit hub members leaves
  set hub_net status_reset_n_$index
  incr index
  set place [add_buffer $hub $driver_net $hub_net]
  if {[llength $leaves] == 0} {
    move_registers $members $hub $hub_net
    puts "plan: [$hub getName] at $place, fed by $driver_net, drives [llength $members] registers of $unit"
  } else {
    puts "plan: [$hub getName] at $place, fed by $driver_net, drives [llength $leaves] leaves for $unit"
    foreach leaf $leaves {
      lassign $leaf spare chunk
      set leaf_net status_reset_n_$index
      incr index
      set leaf_place [add_buffer $spare $hub_net $leaf_net]
      move_registers $chunk $spare $leaf_net
      puts "plan:   [$spare getName] at $leaf_place drives [llength $chunk] registers of $unit"
    }
  }
  set driver_net $hub_net
}
close $edits
close $plan
close $used
puts "plan: wrote $build_dir/eco/edits.tsv"

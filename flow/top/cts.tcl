# Top clock tree

source flow/platform.tcl
source flow/checks.tcl
source flow/top/arrivals.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
set lane_views $::env(LANE_VIEWS)

# Load the fast corner beside the session's slow one, with the lane's views
read_liberty $lane_views/pds_lane_slow.lib
foreach lib [dict get $corner_libs fast] {
  if {[string match RM_* $lib]} {
    read_liberty $::env(KIT_DIR)/$lib.lib
  } else {
    read_liberty $platform_dir/lib/$lib.lib
  }
}
read_liberty $lane_views/pds_lane_fast.lib
read_db $build_dir/4_place.odb
read_flow_sdc constraints/pds_top.func.sdc
foreach scene {slow fast} {
  define_scene $scene -mode default -liberty [list {*}[dict get $corner_libs $scene] pds_lane_$scene]
}
puts "cts: scenes slow and fast"
set_platform_rc {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Tell a register's clock pin from the other loads of a clock net
proc is_register_clock {pin} {
  set inst [$pin getInst]
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  # The database escapes brackets in names, the timer reads them plain
  set name [string map {\\ {}} [$inst getName]]/[[$pin getMTerm] getName]
  return [get_property [sta::Pin_liberty_port [get_pins $name]] is_register_clock]
}
proc loads_of {net} {
  lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}
}

# Note the registers on the clock port's net, and the clock gates and the
# stage clock mux beside them
set clock_port [get_full_name [lindex [get_property [get_clocks core_clk] sources] 0]]
set port_net [[$block findBTerm $clock_port] getNet]
set gate_pins {}
set core_sinks {}
set core_pins {}
foreach pin [loads_of $port_net] {
  if {[[[$pin getInst] getMaster] isBlock]} continue
  if {[is_register_clock $pin]} {
    lappend core_pins $pin
    lappend core_sinks [get_pins [string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]]
  } else {
    lappend gate_pins $pin
  }
}
puts "cts: [llength $core_sinks] registers and [llength $gate_pins] gate and mux clock pins on $clock_port"

# Build the tree on Metal4 and Metal5, with each lane's clock pin a sink that
# carries its view's insertion delay. The builder puts the lanes on a branch
# of their own and delays the registers' branch to match. Liberty's fanout
# limit of 8 holds on clock nets too, so leaf clusters are 8 sinks at most.
# The trunk spans the die, so the buffers stand 400 um apart.
set_wire_rc -clock -layer Metal5
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 -apply_ndr none
repair_clock_nets
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]]} {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend gate_pins $pin
    }
  }
}

# Split each tree buffer that drives more than 8 pins, the Liberty limit,
# into buffers of 8 loads each, side by side. The tree builder left the root
# buffers of the interleave's word clock gates with 32.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $loads] <= 8} continue
  set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
  for {set first 8} {$first < [llength $loads]} {incr first 8} {
    set name [$inst getName]_split[expr {$first / 8}]
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    set twin_net [odb::dbNet_create $block [$net getName]_split[expr {$first / 8}]]
    $twin_net setSigType CLOCK
    [$twin findITerm X] connect $twin_net
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      $load disconnect
      $load connect $twin_net
    }
  }
  incr split
}
puts "cts: $split tree buffers split to 8 loads or fewer"

# Give each sink over 300 um from its tree buffer a leaf buffer beside it,
# lanes and tree buffers aside. The reset synchronizer's two flops hung on a
# branch buffer 1 mm away, and their clock pins saw 174 ps of slew at the
# typical corner. Buffering every long tree wire instead put the registers
# 1 ns later.
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal] || [[[$pin getInst] getMaster] isBlock]} continue
    if {[string match clkbuf_* [[$pin getInst] getName]]} continue
    lassign [$pin getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 300 * $dbu} {
      lappend far $pin
    }
  }
  while {[llength $far]} {
    lassign [[lindex $far 0] getAvgXY] found x y
    set group {}
    set rest {}
    foreach pin $far {
      lassign [$pin getAvgXY] found pin_x pin_y
      if {abs($pin_x - $x) + abs($pin_y - $y) <= 100 * $dbu && [llength $group] < 8} {
        lappend group $pin
      } else {
        lappend rest $pin
      }
    }
    set far $rest
    set leaf [odb::dbInst_create $block $leaf_master clkleaf_$leaves]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $net
    set leaf_net [odb::dbNet_create $block clkleaf_${leaves}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    foreach pin $group {
      $pin disconnect
      $pin connect $leaf_net
    }
    incr leaves
  }
}
puts "cts: $leaves leaf buffers for sinks over 300 um from their tree buffer"
set crowded 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $loads] > 8} {
    incr crowded
    puts "cts: [$net getName] still drives [llength $loads] pins"
  }
}
puts "cts: $crowded clock nets over 8 loads"
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement
puts "cts: tree built"

# Give a clock pin a buffer of its own beside it, and return the buffer's
# input. Hung straight on the tree's upper nets, the lanes' pins saw 0.4 to
# 4.2 ns of slew at the slow corner, and an interleave gate on the clock
# port's net 0.53 ns.
set pin_buffer [[ord::get_db] findMaster sg13g2_buf_16]
proc buffer_pin {pin name} {
  global block pin_buffer
  lassign [$pin getAvgXY] found x y
  set buffer [odb::dbInst_create $block $pin_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$pin getNet]
  $pin disconnect
  $pin connect $net
  [$buffer findITerm X] connect $net
  return [$buffer findITerm A]
}
proc pin_slew {args} {
  set slew 0.0
  foreach name $args {
    set slew [expr {max($slew, [get_property [get_pins $name] slew_max])}]
  }
  return $slew
}
proc sta_pin {pin} {
  get_pins [string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]
}
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $arrival {
    return [dict get $corners slow]
  }
  error "cts: no clock arrives at [get_full_name $pin]"
}
proc mean_of {pins} {
  # Bring the arrivals up to date first, as ::clock_arrival::latencies does
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    if {$edge eq ""} continue
    set time [core_arrival $pin $edge slow]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "cts: no slow arrival at [llength $pins] clock pins"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Drive each lane's clock pin from a buffer beside it, on the branch that the
# builder gave it. The builder hung the 0.18 pF pins straight on its wires,
# with 0.3 to 1.4 ns of slew at the slow corner. The lanes are balanced at
# their registers' mean, which comes before the view's insertion delay, the
# latest register's.
set lane_insertion [lane_register_mean slow]
set lane_inputs {}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "pds_lane"} continue
  lappend lane_inputs [buffer_pin [$lane findITerm core_clk] clklane_[$lane getName]]
}
estimate_parasitics -placement
proc lane_registers {pin} {
  global lane_insertion
  return [expr {[slow_arrival $pin] + $lane_insertion}]
}

# Bring the lanes level with the latest of them. The builder's branches to
# the four lanes differ by up to 0.4 ns once each pin has its buffer, so an
# early lane takes delay buffers in front of its own.
set latest 0
foreach pin [get_pins u_lane*/core_clk] {
  set latest [expr {max($latest, [lane_registers $pin])}]
}
set delay_master [[ord::get_db] findMaster sg13g2_buf_16]
proc delay_ahead {input name} {
  global block delay_master
  lassign [$input getAvgXY] found x y
  set delay [odb::dbInst_create $block $delay_master $name]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$delay findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $net
  [$delay findITerm X] connect $net
  estimate_parasitics -placement
}
foreach input $lane_inputs {
  set lane [string range [[$input getInst] getName] [string length clklane_] end]
  set pin [get_pins $lane/core_clk]
  set before [lane_registers $pin]
  set count 0
  while {$latest - [lane_registers $pin] > 0.05e-9 && $count < 10} {
    delay_ahead $input clkdelay_${lane}_$count
    incr count
  }
  puts [format "cts: %s with %d delay buffers: registers at %.3f ns, %.3f ns before, the latest lane %.3f ns"     $lane $count [expr {[lane_registers $pin] * 1e9}] [expr {$before * 1e9}] [expr {$latest * 1e9}]]
}

proc lanes_mean {} {
  global lane_insertion
  set times {}
  foreach pin [get_pins u_lane*/core_clk] {
    lappend times [expr {[slow_arrival $pin] + $lane_insertion}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Trim the registers' branch to the lanes. The builder matched it to the
# lanes' pins before their buffers: hang the branch's first buffer on the
# delay chain's net that brings the core registers' mean nearest the lanes'
# registers, or lengthen the chain.
set branch_root ""
set net [[lindex $core_pins 0] getNet]
while {$branch_root eq ""} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "cts: the builder made no registers' branch"
  }
  if {[string match clkbuf_regs_* [[$driver getInst] getName]]} {
    set branch_root [[$driver getInst] findITerm A]
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
set chain [list [$branch_root getNet]]
set net [$branch_root getNet]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
  set net [[[$driver getInst] findITerm A] getNet]
  lappend chain $net
}
set offset_before [expr {([mean_of $core_sinks] - [lanes_mean]) * 1e9}]
set best [$branch_root getNet]
set best_off $offset_before
foreach net $chain {
  if {$net ne [$branch_root getNet]} {
    $branch_root disconnect
    $branch_root connect $net
    estimate_parasitics -placement
  }
  set off [expr {([mean_of $core_sinks] - [lanes_mean]) * 1e9}]
  puts [format "cts: registers' branch on %s: core registers %.3f ns after the lanes'" [$net getName] $off]
  if {abs($off) < abs($best_off) - 0.001} {
    set best $net
    set best_off $off
  }
}
if {$best ne [$branch_root getNet]} {
  $branch_root disconnect
  $branch_root connect $best
  estimate_parasitics -placement
}
set lengthened 0
while {$best_off < -0.05 && $lengthened < 20} {
  delay_ahead $branch_root clkdelay_$lengthened
  incr lengthened
  set best_off [expr {([mean_of $core_sinks] - [lanes_mean]) * 1e9}]
}
puts [format "cts: registers' branch on %s with %d more delay buffers: core registers %.3f ns after the lanes', %.3f ns before" \
  [[$branch_root getNet] getName] $lengthened $best_off $offset_before]

# Hang each gate and the stage mux, through a buffer of its own, on the net
# of the registers' branch where the mean arrival of the registers behind it
# comes nearest the core registers'. The mux passes core_clk only in scan
# mode, and its registers are reckoned as that mode clocks them. A net with
# 8 loads, the Liberty limit, or one where the pin or the buffer's input
# would see over 0.4 ns of slew is passed over.
proc registers_behind {pin} {
  set found {}
  set queue [list [$pin getInst]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[$net getSigType] ne "CLOCK" || [lsearch -exact $seen $net] >= 0} continue
      lappend seen $net
      foreach load [loads_of $net] {
        if {[is_register_clock $load]} {
          lappend found [sta_pin $load]
        } elseif {![[[$load getInst] getMaster] isBlock]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return $found
}
proc tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK" && [lsearch -exact $nets $output] < 0} {
        lappend queue $output
      }
    }
  }
  return $nets
}
# Take the registers' branch alone: its delay chain from the trunk and the
# tree below it. A net of the lanes' branch or of a chain that the builder
# strung ahead of a gate is passed over.
set target [mean_of $core_sinks]
set candidates {}
foreach net [concat $chain [tree_nets [[[$branch_root getInst] findITerm X] getNet]]] {
  if {[$net getFirstOutput] ne "NULL" && [lsearch -exact $candidates $net] < 0} {
    lappend candidates $net
  }
}
set count 0
foreach pin $gate_pins {
  set gate [$pin getInst]
  set gate_name [string map {\\ {}} [$gate getName]]
  set registers [registers_behind $pin]
  if {![llength $registers]} {
    puts "cts: $gate_name clocks no register, left off the tree"
    continue
  }
  set input [buffer_pin $pin clkgate_$count]
  set buffer_name clkgate_$count
  incr count
  estimate_parasitics -placement

  # Reckon the lag from the gate's clock input to its registers' mean
  set lag [expr {[mean_of $registers] - [slow_arrival [sta_pin $pin]]}]
  set wanted [expr {$target - $lag}]

  # Try the nets whose driver comes up to 0.6 ns before the wanted arrival,
  # nearest first, or else the six whose driver comes nearest it
  puts [format "cts: %s lags its registers by %.3f ns, wanted at %.3f ns" $gate_name [expr {$lag * 1e9}] [expr {$wanted * 1e9}]]
  lassign [$input getAvgXY] found x y
  set ranked {}
  set nearest {}
  foreach net $candidates {
    set early [expr {$wanted - [slow_arrival [sta_pin [$net getFirstOutput]]]}]
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    lappend nearest [list [expr {abs($early)}] $net]
    if {$early < 0 || $early > 0.6e-9} continue
    lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
  }
  if {[llength $ranked]} {
    set ranked [lrange [lsort -integer -index 0 $ranked] 0 5]
  } else {
    set ranked [lrange [lsort -real -index 0 $nearest] 0 5]
  }
  set best [$input getNet]
  set best_off ""
  foreach entry $ranked {
    set net [lindex $entry 1]
    if {[llength [loads_of $net]] >= 8} continue
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set off [expr {([slow_arrival [sta_pin $pin]] + $lag - $target) * 1e9}]
    set slew [pin_slew [get_full_name [sta_pin $pin]] $buffer_name/A]
    puts [format "cts: %s on %s: registers %.3f ns after the core's, slew %.3f ns" $gate_name [$net getName] $off $slew]
    if {$slew <= 0.4 && ($best_off eq "" || abs($off) < abs($best_off) - 0.001)} {
      set best $net
      set best_off $off
    }
  }
  if {$best_off eq ""} {
    error "cts: no net of the core tree brings $gate_name's registers near the core's"
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  puts [format "cts: %s on %s for %d registers, %.3f ns after the core's" $gate_name [$best getName] [llength $registers] \
    [expr {([mean_of $registers] - $target) * 1e9}]]
}

# Bring in the late leaves of the registers' branch. A leaf whose registers
# come over 0.03 ns after the core mean is hung, in turn from the latest,
# on the net of the branch, its driver nearer than the leaf's own and its
# loads buffers alone, that most reduces how far the core
# registers lie outside that margin on either side. In T28 the core reset synchronizer's leaf hung
# 1.4 mm from its tree buffer, 0.12 ns late here and 0.40 ns routed, and the
# tracker's leaves on the same buffer 0.04 ns here and 0.17 ns routed. The
# nearest nets are mostly other leaves, one buffer deeper. The builder's
# dummy loads (clkload*, no output net) do not keep a leaf from counting, as
# one did on the reset synchronizer's leaf.
proc lateness {pins target} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    if {$edge eq ""} continue
    set time [core_arrival $pin $edge slow]
    if {$time ne "" && abs($time - $target) > 0.03e-9} {
      set sum [expr {$sum + abs($time - $target) - 0.03e-9}]
    }
  }
  return $sum
}
proc is_dummy_load {pin} {
  set output [[$pin getInst] findITerm X]
  return [expr {$output ne "NULL" && $output ne "" && [$output getNet] eq "NULL"}]
}
proc leaf_registers {net} {
  set found {}
  foreach load [loads_of $net] {
    if {[is_dummy_load $load]} continue
    if {![is_register_clock $load]} {
      return {}
    }
    lappend found [sta_pin $load]
  }
  return $found
}
set target [mean_of $core_sinks]
set late {}
foreach net [tree_nets [[[$branch_root getInst] findITerm X] getNet]] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set registers [leaf_registers $net]
  if {![llength $registers]} continue
  set off [expr {[mean_of $registers] - $target}]
  if {$off > 0.03e-9} {
    lappend late [list $off [$driver getInst] $registers]
  }
}
set late [lsort -real -decreasing -index 0 $late]
puts "cts: [llength $late] leaves of the registers' branch over 0.03 ns after the core mean"
set moved 0
foreach entry $late {
  lassign $entry off leaf registers
  set input [$leaf findITerm A]
  set home [$input getNet]
  set off [expr {([mean_of $registers] - $target) * 1e9}]
  if {$off <= 0.03} continue
  lassign [$input getAvgXY] found x y
  lassign [[$home getFirstOutput] getAvgXY] found home_x home_y
  set home_distance [expr {abs($home_x - $x) + abs($home_y - $y)}]
  set below [tree_nets [[$leaf findITerm X] getNet]]
  set ranked {}
  foreach net $candidates {
    if {$net eq $home || [lsearch -exact $below $net] >= 0} continue
    set loads [loads_of $net]
    if {[llength $loads] >= 8} continue
    if {[llength [lmap load $loads {expr {[is_register_clock $load] ? $load : [continue]}}]]} continue
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance >= $home_distance} continue
    lappend ranked [list $distance $net]
  }
  set ranked [lrange [lsort -integer -index 0 $ranked] 0 7]
  set best $home
  set best_late [lateness $core_sinks $target]
  set home_late $best_late
  foreach entry $ranked {
    set net [lindex $entry 1]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    if {[pin_slew [get_full_name [sta_pin $input]]] > 0.4} continue
    set sum [lateness $core_sinks $target]
    if {$sum < $best_late - 0.001e-9} {
      set best $net
      set best_late $sum
    }
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  if {$best ne $home} {
    incr moved
    puts [format "cts: %s from %s to %s: its registers %.3f ns after the core mean, %.3f ns before, outside the margin %.3f ns in all, %.3f before" \
      [$leaf getName] [$home getName] [$best getName] [expr {([mean_of $registers] - $target) * 1e9}] $off \
      [expr {$best_late * 1e9}] [expr {$home_late * 1e9}]]
  }
}
puts "cts: $moved late leaves moved"

# Bring the lanes up to the top registers' mean as the arrival report counts
# it. In T28 the top's registers ended 0.13 ns after the lanes here, where
# the trim above had read them 0.05 ns before, likely because the gates'
# input buffers load the delay chain above the registers' branch.
proc top_mean {} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies pds_lane] core_clk] {
    lappend times [scene_time $corners slow]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set top [top_mean]
foreach input $lane_inputs {
  set lane [string range [[$input getInst] getName] [string length clklane_] end]
  set pin [get_pins $lane/core_clk]
  set before [lane_registers $pin]
  set count 0
  while {$top - [lane_registers $pin] > 0.05e-9 && $count < 6} {
    delay_ahead $input clkdelay_${lane}_top$count
    incr count
    set top [top_mean]
  }
  puts [format "cts: %s with %d more delay buffers: registers at %.3f ns, %.3f ns before, the top's mean %.3f ns" \
    $lane $count [expr {[lane_registers $pin] * 1e9}] [expr {$before * 1e9}] [expr {$top * 1e9}]]
}

# Remove the tree buffers that the moves left without a load, such as the
# delay buffers that the builder had put ahead of a gate
set removed 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    if {![llength [loads_of $output]] && ![llength [$output getBTerms]]} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} break
  foreach inst $idle {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
estimate_parasitics -placement
puts "cts: $removed tree buffers without a load removed"

# Measure the registers and the lanes
foreach line [report_arrivals tree {slow fast} $reports/5_cts_arrivals_tree.rpt] {
  puts "cts: $line"
}
write_db $build_dir/5_1_cts_tree.odb

# Read the constraints again, so that the port budgets count from the built
# tree's mean register arrival
set ::clock_tree_built 1
read_flow_sdc constraints/pds_top.func.sdc
estimate_parasitics -placement
proc worst_slack_of {args} {
  set paths [find_timing_paths -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
foreach port {ras_ready} {
  puts [format "cts: %s setup slack %.3f ns at the slow corner" $port [worst_slack_of -path_delay max -scenes slow -to [get_ports $port]]]
}

# Repair setup at both corners. Buffering is left out, because rebuffering
# stops with RSZ-2008 on the nets that span the die. Hold is left to global
# route, where it is repaired at the fast corner alone.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -setup -setup_margin 0.1 -skip_buffering
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins
estimate_parasitics -placement
foreach line [report_arrivals final {slow fast} $reports/5_cts_arrivals.rpt] {
  puts "cts: $line"
}

# Count the cells that repair added
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
set added_total [tcl::mathop::+ 0 {*}[dict values $added]]

# Report timing at both corners with the built tree
set lines {}
foreach scene {slow fast} {
  foreach side {max min} {
    set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    lappend lines [format "%s %s: worst slack %.3f ns, tns %.3f ns" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {$worst * 1e9}] [expr {$total * 1e9}]]
  }
}
lappend lines "repair added $added_total cells: $added"
set channel [open $reports/5_cts_wns.rpt w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
  puts "cts: $line"
}
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 3 > $reports/5_cts_latency_$scene.rpt
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/5_cts_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 3 > $reports/5_cts_hold_$scene.rpt
}
report_cell_usage -file $reports/5_cts_cells.rpt

write_db $build_dir/5_cts.odb
puts "cts: wrote $build_dir/5_cts.odb"

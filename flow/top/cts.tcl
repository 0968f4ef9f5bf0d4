# Top clock tree

source flow/platform.tcl
source flow/checks.tcl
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
set_platform_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Build the tree on Metal4 and Metal5. Liberty's fanout limit of 8 holds on
# clock nets too, so leaf clusters are 8 sinks at most. The trunk spans the
# die, so the buffers stand 400 um apart on the upper layers. The lanes'
# clock pins are plain sinks. Balanced with their views' insertion delay, the
# tree put 40 delay buffers ahead of the AXI clock gate and clocked the AXI
# registers 2.6 ns after the core's.
set_wire_rc -clock -layer Metal5
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 -apply_ndr none -no_insertion_delay
repair_clock_nets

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
# input, which then moves up the tree in its place. Hung straight on the
# tree's upper nets, the lanes' pins saw 0.4 to 4.2 ns of slew at the slow
# corner, and an interleave gate on the clock port's net 0.53 ns.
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
  estimate_parasitics -placement
  return [$buffer findITerm A]
}
proc pin_slew {args} {
  set slew 0.0
  foreach name $args {
    set slew [expr {max($slew, [get_property [get_pins $name] slew_max])}]
  }
  return $slew
}

# Move the AXI clock gate up the core tree to where the crossings between
# the AXI and core registers have the most setup slack at the slow corner.
# Hung on a leaf, the gate clocked the AXI registers 0.4 ns after the core's,
# and the register file's paths into the tracker missed setup by that much.
# Matching the two clocks' mean arrival was not enough: the register file's
# configuration registers sit behind a second gate each, and in run T14
# line_pitch[1] was clocked 1.28 ns after the threshold register it feeds
# through a 32-bit adder, which missed setup by 0.30 ns at global route. Hold on the
# crossings is repaired at global route, at the fast corner alone. The slow
# corner alone is read here, because with both corners loaded the gated clock
# takes the slow latency up to the gate at the fast corner too.
proc mean_arrival {clock} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies pds_lane] $clock] {
    lappend times [dict get $corners slow]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc crossing_slack {from to} {
  set paths [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1 \
    -from [all_registers -clock $from] -to [all_registers -clock $to -data_pins]]
  if {[llength $paths] == 0} {
    error "cts: no timed path from $from to $to registers"
  }
  # in ns, the user unit
  return [get_property [lindex $paths 0] slack]
}
set lag [expr {[mean_arrival axi_clk] - [mean_arrival core_clk]}]
set gate_clock [buffer_pin [[$block findInst u_clocks.u_axi_gate.u_cell] findITerm CLK] clkgate_axi]
set start_net [$gate_clock getNet]
set candidates [list $start_net]
set net $start_net
while {1} {
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
  set net [[[$driver getInst] findITerm A] getNet]
  set loads [llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]
  if {$loads < 8} {
    lappend candidates $net
  }
}
set best ""
set best_slack ""
foreach net $candidates {
  if {$net ne [$gate_clock getNet]} {
    $gate_clock disconnect
    $gate_clock connect $net
    estimate_parasitics -placement
  }
  set into_core [crossing_slack axi_clk core_clk]
  set into_axi [crossing_slack core_clk axi_clk]
  set slack [expr {min($into_core, $into_axi)}]
  set slew [pin_slew u_clocks.u_axi_gate.u_cell/CLK clkgate_axi/A]
  puts [format "cts: AXI gate on %s: AXI to core %.3f ns, core to AXI %.3f ns, AXI registers %.3f ns after the core's, slew %.3f ns" \
    [$net getName] $into_core $into_axi \
    [expr {([mean_arrival axi_clk] - [mean_arrival core_clk]) * 1e9}] $slew]
  if {$net eq $start_net || ($slew <= 0.4 && $slack > $best_slack + 0.001)} {
    set best $net
    set best_slack $slack
  }
}
if {$best ne [$gate_clock getNet]} {
  $gate_clock disconnect
  $gate_clock connect $best
  estimate_parasitics -placement
}
puts [format "cts: AXI gate on %s, crossing setup slack %.3f ns, AXI registers %.3f ns after the core's, %.3f ns before the move" \
  [$best getName] $best_slack [expr {([mean_arrival axi_clk] - [mean_arrival core_clk]) * 1e9}] [expr {$lag * 1e9}]]

# Move each interleave word's clock gate up the core tree as well. Each word
# register loads from the return register, which hangs on the free tree, and
# behind the gate it was clocked about 0.3 ns later at the fast corner: every
# one of its 512 bits took two or three delay cells in hold repair (run T14,
# 1,083 delay cells inside the interleave's fence, where most of the router's
# markers then stood). The gate goes where the worst of setup into and out of
# its registers at the slow corner and hold into them at the fast corner is
# best. These gates are on core_clk itself, which both corners time alike.
proc gated_registers {gate} {
  set cells {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$master isSequential]} {
        # The database escapes brackets in names, the timer reads them plain
        lappend cells {*}[get_cells [string map {\\ {}} [$inst getName]]]
      }
    }
  }
  return $cells
}
proc worst_slack_of {args} {
  set paths [find_timing_paths -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
foreach gate [$block getInsts] {
  if {![string match {u_interleave.g_word*.u_gate.u_cell} [$gate getName]]} continue
  set registers [gated_registers $gate]
  set word [regsub -all {\D} [$gate getName] {}]
  set gate_clock [buffer_pin [$gate findITerm CLK] clkgate_word$word]
  set start_net [$gate_clock getNet]
  set candidates [list $start_net]
  set net $start_net
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    set loads [llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]
    if {$loads < 8} {
      lappend candidates $net
    }
  }
  set best ""
  set best_slack ""
  foreach net $candidates {
    if {$net ne [$gate_clock getNet]} {
      $gate_clock disconnect
      $gate_clock connect $net
      estimate_parasitics -placement
    }
    set setup_in [worst_slack_of -path_delay max -scenes slow -to $registers]
    set setup_out [worst_slack_of -path_delay max -scenes slow -from $registers]
    set hold_in [worst_slack_of -path_delay min -scenes fast -to $registers]
    set slack [expr {min($setup_in, $setup_out, $hold_in)}]
    set slew [pin_slew [string map {\\ {}} [$gate getName]]/CLK clkgate_word$word/A]
    puts [format "cts: %s on %s: setup in %.3f ns, setup out %.3f ns, hold in %.3f ns, slew %.3f ns" \
      [$gate getName] [$net getName] $setup_in $setup_out $hold_in $slew]
    if {$net eq $start_net || ($slew <= 0.4 && $slack > $best_slack + 0.001)} {
      set best $net
      set best_slack $slack
    }
  }
  if {$best ne [$gate_clock getNet]} {
    $gate_clock disconnect
    $gate_clock connect $best
    estimate_parasitics -placement
  }
  puts [format "cts: %s on %s for %d registers, worst of setup and hold %.3f ns" \
    [$gate getName] [$best getName] [llength $registers] $best_slack]
}

# Move the rasterizer input's clock gate up the core tree to where its data
# registers' mean arrival comes nearest the core registers' at the slow
# corner. They take the rasterizer port's data, and on their leaf they were
# clocked 0.85 ns after the mean (run T15), past sign-off's 0.5 ns for port
# registers.
proc registers_mean {registers} {
  # Bring the arrivals up to date first, as ::clock_arrival::latencies does
  sta::worst_slack_cmd max
  set times {}
  foreach cell $registers {
    # Flops only: the scan lockup latches among them have no CLK
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq ""} continue
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrival core_clk slow]} {
      lappend times [dict get $arrival core_clk slow]
    }
  }
  if {![llength $times]} {
    error "cts: no core_clk arrival at the gated registers"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
# The tree builder clones the gate for far registers (clone_1_... in run
# T19, with 14 of the 64 data registers, 0.61 ns after the mean): each copy
# moves on its own.
set clone 0
foreach gate [$block getInsts] {
  if {![string match *u_ras_in.u_data_gate.u_cell [$gate getName]]} continue
  set name clkgate_ras$clone
  incr clone
  set registers [gated_registers $gate]
  set gate_clock [buffer_pin [$gate findITerm CLK] $name]
  set start_net [$gate_clock getNet]
  set candidates [list $start_net]
  set net $start_net
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    set loads [llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]
    if {$loads < 8} {
      lappend candidates $net
    }
  }
  set best ""
  set best_off ""
  foreach net $candidates {
    if {$net ne [$gate_clock getNet]} {
      $gate_clock disconnect
      $gate_clock connect $net
      estimate_parasitics -placement
    }
    set off [expr {([registers_mean $registers] - [mean_arrival core_clk]) * 1e9}]
    set slew [pin_slew [string map {\\ {}} [$gate getName]]/CLK $name/A]
    puts [format "cts: %s on %s: registers %.3f ns after the core's, slew %.3f ns" [$gate getName] [$net getName] $off $slew]
    if {$net eq $start_net || ($slew <= 0.4 && abs($off) < abs($best_off) - 0.001)} {
      set best $net
      set best_off $off
    }
  }
  if {$best ne [$gate_clock getNet]} {
    $gate_clock disconnect
    $gate_clock connect $best
    estimate_parasitics -placement
  }
  puts [format "cts: %s on %s for %d registers, %.3f ns after the core's" [$gate getName] [$best getName] [llength $registers] $best_off]
}

# Measure the registers' mean arrival and each lane's clock pin, with the
# lane's own insertion delay to its registers
proc report_arrivals {stage file} {
  set lines {}
  set latencies [dict get [::clock_arrival::latencies pds_lane] core_clk]
  foreach scene {slow fast} {
    set times {}
    dict for {pin corners} $latencies {
      lappend times [dict get $corners $scene]
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%s %s registers: %d pins, mean %.3f ns, min %.3f, max %.3f" \
      $stage $scene [llength $times] [expr {$mean * 1e9}] [expr {[lindex $times 0] * 1e9}] [expr {[lindex $times end] * 1e9}]]
    foreach pin [get_pins u_lane*/core_clk] {
      set vertex [lindex [$pin vertices] 0]
      set arrival [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $scene]
      lappend lines [format "%s %s %s: %.3f ns" $stage $scene [get_full_name $pin] [expr {$arrival * 1e9}]]
    }
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  foreach line $lines {
    puts "cts: $line"
  }
}
report_arrivals tree $reports/5_cts_arrivals_tree.rpt
write_db $build_dir/5_1_cts_tree.odb

# Read the constraints again, so that the port budgets count from the built
# tree's mean register arrival
set ::clock_tree_built 1
read_flow_sdc constraints/pds_top.func.sdc
estimate_parasitics -placement

# Drive each lane's clock pin from a buffer of its own beside it, and move
# that buffer's input up the core tree to where the worst setup slack into
# and out of the lane at the slow corner is best. The tree builder hangs the
# lanes' pins on leaves like any sink, 0.18 pF each, and its top carries the
# AXI and interleave gates since they moved up: u_lane3's pin came 2.38 ns
# after the clock port with 0.59 ns of slew at the slow corner, and
# scan_out[14], fed from its last chain across the die, missed its budget by
# 0.28 ns at global route (run T15). Hung on the tree's upper nets without a
# buffer, the pins saw 0.4 to 4.2 ns of slew. Hold at the lanes' inputs is
# repaired at global route. A position where the lane's pin or the buffer's
# input would see more than 0.4 ns of slew at the slow corner is passed over.
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "pds_lane"} continue
  set name [$lane getName]
  set input [buffer_pin [$lane findITerm core_clk] clklane_$name]
  set outputs [get_pins -filter "direction==output" $name/*]
  set inputs [get_pins -filter "direction==input" $name/*]
  set start_net [$input getNet]
  set candidates [list $start_net]
  set net $start_net
  while {1} {
    set tree_driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set tree_driver $other
      }
    }
    if {$tree_driver eq "" || ![string match sg13g2_buf_* [[[$tree_driver getInst] getMaster] getName]]} break
    set net [[[$tree_driver getInst] findITerm A] getNet]
    set loads [llength [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]]
    if {$loads < 8} {
      lappend candidates $net
    }
  }
  set best ""
  set best_slack ""
  foreach net $candidates {
    if {$net ne [$input getNet]} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
    }
    set setup_out [worst_slack_of -path_delay max -scenes slow -through $outputs]
    set setup_in [worst_slack_of -path_delay max -scenes slow -to $inputs]
    set slew [pin_slew $name/core_clk clklane_$name/A]
    set slack [expr {min($setup_out, $setup_in)}]
    puts [format "cts: %s on %s: setup out %.3f ns, setup in %.3f ns, slew %.3f ns" \
      $name [$net getName] $setup_out $setup_in $slew]
    if {$net eq $start_net || ($slew <= 0.4 && $slack > $best_slack + 0.001)} {
      set best $net
      set best_slack $slack
    }
  }
  if {$best ne [$input getNet]} {
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
  }
  puts [format "cts: %s on %s through clklane_%s, worst setup %.3f ns" $name [$best getName] $name $best_slack]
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
report_arrivals final $reports/5_cts_arrivals.rpt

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

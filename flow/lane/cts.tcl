# Lane clock tree

source flow/platform.tcl
source flow/checks.tcl
source flow/lane/clock_balance.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports

# Load the fast corner beside the session's slow one
foreach lib [dict get $corner_libs fast] {
  if {[string match RM_* $lib]} {
    read_liberty $::env(KIT_DIR)/$lib.lib
  } else {
    read_liberty $platform_dir/lib/$lib.lib
  }
}
read_db $build_dir/4_place.odb
read_flow_sdc constraints/pds_lane.func.sdc
foreach scene {slow fast} {
  define_scene $scene -mode default -liberty [dict get $corner_libs $scene]
}
puts "cts: scenes slow and fast"
set_platform_rc {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the root net. The SRAMs get a short branch of
# their own after the tree, so that they are clocked ahead of the registers
# by the register tree's insertion delay. The tree builder would otherwise
# balance them against the registers, and delay on the register side would
# lengthen every register's clock path.
set clock_net [$block findNet core_clk]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] ne $clock_net} {
    error "[$inst getName]/A_CLK is not on core_clk"
  }
  $pin disconnect
  lappend sram_clock_pins $pin
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off core_clk"

# Build the register tree. Liberty's fanout limit of 8 holds on clock nets
# too, so leaf clusters are 8 sinks at most.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none
repair_clock_nets
set_propagated_clock [all_clocks]
puts "cts: register tree built"

# Split each tree buffer that drives more than 8 pins, the Liberty limit.
# The tree builder left two branch buffers of the SRAM port clock with 16.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm X]
  set net [$output getNet]
  set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $loads] <= 8} continue
  set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  $twin setLocation {*}[$inst getLocation]
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  set twin_net [odb::dbNet_create $block [$net getName]_split]
  $twin_net setSigType CLOCK
  [$twin findITerm X] connect $twin_net
  foreach load [lrange [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads] [expr {[llength $loads] / 2}] end] {
    $load disconnect
    $load connect $twin_net
  }
  incr split
}
puts "cts: $split tree buffers split to 8 loads or fewer"

# Hang each SRAM clock pin on a leaf buffer beside it, fed by one branch
# buffer midway between the four
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set branch_net [odb::dbNet_create $block sram_clk]
$branch_net setSigType CLOCK
set sum_x 0
set sum_y 0
set index 0
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set sram [$pin getInst]
  set into_band [expr {[$sram getOrient] eq "MX" ? 2 : -2}]
  set leaf [odb::dbInst_create $block $leaf_master sram_clk_leaf_$index]
  $leaf setLocation $x [expr {$y + round($into_band * $row_height * $dbu)}]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $branch_net
  set leaf_net [odb::dbNet_create $block sram_clk_$index]
  $leaf_net setSigType CLOCK
  [$leaf findITerm X] connect $leaf_net
  $pin connect $leaf_net
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr index
}
set root [odb::dbInst_create $block $root_master sram_clk_root]
$root setLocation [expr {$sum_x / $index}] [expr {$sum_y / $index}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $branch_net
global_connect
detailed_placement
estimate_parasitics -placement
puts "cts: SRAM branch of one root and $index leaf buffers"

# Balance the registers' arrivals on the placed wires, then legalize the
# delay buffers that the balance put in
clock_balance::run cts placement

# Clock a grade's interleave input registers later than the rest, by a
# buffer between each leaf net and the registers on it (IL_CLOCK_BUFFER).
# They sit nearest the clock's entry and came 0.15 ns early in trials P3
# and P5, which the one-cycle transfer from the top can't spare. The
# buffers go in on placed wires, since the timer refuses nets changed on
# global routes (EST-0104, trial P6).
if {[info exists ::env(IL_CLOCK_BUFFER)]} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_reader\.il_(data|sel|valid)_q} [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    dict lappend leaves [[$clock getNet] getName] $clock
  }
  set added 0
  dict for {net clocks} $leaves {
    insert_buffer -buffer_cell $::env(IL_CLOCK_BUFFER) -load_pins [lmap clock $clocks {clock_balance::sta_pin $clock}] \
      -buffer_name il_clock_$added -net_name il_clock_${added}_net
    [[lindex $clocks 0] getNet] setSigType CLOCK
    incr added
  }
  puts "cts: $added $::env(IL_CLOCK_BUFFER) cells clock the interleave input registers late"
}
detailed_placement
estimate_parasitics -placement

# Measure the registers' mean arrival and the SRAM clock pins at each corner,
# and return the SRAMs' least advance at the slow corner
proc report_arrivals {stage file} {
  set lines {}
  set least_advance Inf
  set latencies [dict get [::clock_arrival::latencies $::sram_master] core_clk]
  foreach scene {slow fast} {
    set times {}
    dict for {pin corners} $latencies {
      lappend times [dict get $corners $scene]
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early [lindex $times 0]
    set late [lindex $times end]
    lappend lines [format "%s %s registers: %d pins, mean %.3f ns, min %.3f, max %.3f, spread %.3f" \
      $stage $scene [llength $times] [expr {$mean * 1e9}] [expr {$early * 1e9}] [expr {$late * 1e9}] [expr {($late - $early) * 1e9}]]
    foreach pin [get_pins */A_CLK] {
      set vertex [lindex [$pin vertices] 0]
      set arrival [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $scene]
      if {$scene eq "slow"} {
        set least_advance [expr {min($least_advance, $mean - $arrival)}]
      }
      lappend lines [format "%s %s %s: %.3f ns, %.3f ns ahead of the registers' mean" \
        $stage $scene [get_full_name $pin] [expr {$arrival * 1e9}] [expr {($mean - $arrival) * 1e9}]]
    }
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  foreach line $lines {
    puts "cts: $line"
  }
  return $least_advance
}

# Stop if the SRAMs are clocked less than the planned 0.9 ns ahead at the slow
# corner, which would leave the SRAM data hold to delay cells
set advance [report_arrivals tree $reports/5_cts_arrivals_tree.rpt]
if {$advance < 0.9e-9} {
  error [format "SRAM clock pins only %.3f ns ahead of the registers" [expr {$advance * 1e9}]]
}

# Balance again on global routes, routed as the next stage routes them,
# because they time the long tree wires apart from the placed estimate
# (L14's registers spread over 0.400 ns there against 0.311 ns here). Repair
# below runs on placed wires, because repair on global routes stops on nets
# that were changed on them in the session (EST-0104).
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
dict for {layer adjustment} {Metal1 0.8 Metal2 0.35 Metal3 0.4 Metal4 0.1 Metal5 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion
clock_balance::run cts global_routing

detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that the port budgets count from the built
# tree's mean register arrival
set ::clock_tree_built 1
read_flow_sdc constraints/pds_lane.func.sdc
estimate_parasitics -placement

# Repair setup, then hold, at both corners
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins
estimate_parasitics -placement

report_arrivals final $reports/5_cts_arrivals.rpt

# Count the cells that repair added, and those in front of the SRAMs' data and
# address pins
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
set added_total [tcl::mathop::+ 0 {*}[dict values $added]]
puts "cts: repair added $added_total cells: $added"
set sram_input_cells 0
foreach pin [$block getITerms] {
  if {![string match {A_DIN\[*} [[$pin getMTerm] getName]] && ![string match {A_ADDR\[*} [[$pin getMTerm] getName]]} continue
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $before [$driver getName]]} break
    incr sram_input_cells
    set net [[$driver findITerm A] getNet]
  }
}
puts "cts: $sram_input_cells added cells drive the SRAMs' A_DIN and A_ADDR pins"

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
lappend lines "$sram_input_cells added cells drive the SRAMs' A_DIN and A_ADDR pins"
set channel [open $reports/5_cts_wns.rpt w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
  puts "cts: $line"
}
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene -digits 3 > $reports/5_cts_skew_$scene.rpt
  report_clock_skew -hold -scenes $scene -digits 3 >> $reports/5_cts_skew_$scene.rpt
  report_clock_latency -scenes $scene -digits 3 > $reports/5_cts_latency_$scene.rpt
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/5_cts_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 3 > $reports/5_cts_hold_$scene.rpt
}
report_design_area
report_cell_usage -file $reports/5_cts_cells.rpt

write_db $build_dir/5_cts.odb
puts "cts: wrote $build_dir/5_cts.odb"

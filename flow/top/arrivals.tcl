# Top clock arrivals

# The mean arrival of a lane's registers after its clock pin, as the lane's
# views step measured it on the routed and extracted lane
proc lane_register_mean {scene} {
  set channel [open $::env(LANE_VIEWS)/pds_lane_${scene}_clock.tsv]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set mean [lindex [split [lindex $lines 1] \t] 1]
  if {[llength $lines] != 2 || ![string is double -strict $mean] || $mean <= 0} {
    error "no registers' mean in $::env(LANE_VIEWS)/pds_lane_${scene}_clock.tsv"
  }
  return [expr {$mean * 1e-9}]
}

# Pick a scene's time, or the only one of a single-scene session
proc scene_time {corners scene} {
  if {[dict exists $corners $scene]} {
    return [dict get $corners $scene]
  }
  if {[dict size $corners] == 1} {
    return [lindex [dict values $corners] 0]
  }
  error "no arrival at scene $scene among [dict keys $corners]"
}

# Count a register's arrival from core_clk at a scene. A register of a
# generated clock is reckoned through the cell that generates it: the core
# clock's arrival at that cell's input, the cell's delay, and the generated
# clock's own tree below it. With both corners loaded, OpenSTA gives a
# generated clock a source latency that mixes them (the AXI registers read
# 4.14 ns at the slow corner in the tree stage's two-corner session and
# 5.30 ns alone), while its tree below the source is timed right.
proc core_arrival {pin edge scene} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
  if {[dict exists $arrival core_clk]} {
    return [scene_time [dict get $arrival core_clk] $scene]
  }
  if {![dict size $arrival]} {
    return ""
  }
  set clock [lindex [dict keys $arrival] 0]
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  if {$source eq "" || [$source is_top_level_port]} {
    return ""
  }
  set below [expr {[scene_time [dict get $arrival $clock] $scene]
    - [scene_time [dict get [::clock_arrival::at_vertex [lindex [$source vertices] 0] rise] $clock] $scene]}]
  set cell [get_cells -of_objects $source]
  foreach input [get_pins -of_objects $cell -filter "direction==input"] {
    set at_input [::clock_arrival::at_vertex [lindex [$input vertices] 0] rise]
    if {![dict exists $at_input core_clk]} continue
    set edges [get_timing_edges -from $input -to $source]
    if {![llength $edges]} continue
    return [expr {[scene_time [dict get $at_input core_clk] $scene] + [get_property $edges delay_max_rise] * 1e-9 + $below}]
  }
  return ""
}

# Report the core and AXI registers' arrivals and each lane's pin with its
# registers' mean at the given scenes, and the window that they span. Each
# lane counts as one register at its pin's arrival plus that mean.
# The AXI registers are counted through their gate, and read at the fast
# corner only where that corner is alone, since the gate's delay is taken
# at the slower corner loaded.
proc report_arrivals {stage scenes file} {
  global lane_views
  set lines {}
  set latencies [::clock_arrival::latencies pds_lane]
  foreach scene $scenes {
    set members {}
    foreach {clock label} {core_clk "top registers" axi_clk "AXI registers"} {
      if {$clock eq "axi_clk" && [llength [sta::scenes]] > 1 && $scene ne "slow"} {
        lappend lines "$stage $scene $label: not read with two scenes loaded"
        continue
      }
      set times {}
      dict for {pin corners} [dict get $latencies $clock] {
        if {$clock eq "core_clk"} {
          lappend times [expr {[scene_time $corners $scene] * 1e9}]
        } else {
          set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
          lappend times [expr {[core_arrival $pin $edge $scene] * 1e9}]
        }
      }
      set times [lsort -real $times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend lines [format "%s %s %s: %d pins, min %.3f ns, mean %.3f, max %.3f" \
        $stage $scene $label [llength $times] [lindex $times 0] $mean [lindex $times end]]
      lappend members [list [lindex $times 0] "$label min"] [list [lindex $times end] "$label max"]
    }
    set insertion [expr {[lane_register_mean $scene] * 1e9}]
    foreach pin [get_pins u_lane*/core_clk] {
      set arrival [scene_time [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk] $scene]
      set arrival [expr {$arrival * 1e9}]
      lappend lines [format "%s %s %s: pin %.3f ns, registers %.3f ns" \
        $stage $scene [get_full_name $pin] $arrival [expr {$arrival + $insertion}]]
      lappend members [list [expr {$arrival + $insertion}] [get_full_name $pin]]
    }
    set members [lsort -real -index 0 $members]
    lassign [lindex $members 0] low low_name
    lassign [lindex $members end] high high_name
    lappend lines [format "%s %s window: %.3f ns, from %.3f (%s) to %.3f (%s), lanes' registers %.3f ns after the pin" \
      $stage $scene [expr {$high - $low}] $low $low_name $high $high_name $insertion]
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  return $lines
}

# Scan chain stitching

# Stitch every scan flop of the block into the chains from scan_in[k] to
# scan_out[k], k in chain_ports, and write the order to report_file. Flops go
# by location, in bands of rows snaked across the die, and by clock branch,
# which is the net on the flop's CLK pin before the tree is built. A lockup
# latch clocked by the launching flop's branch joins two branches.
proc scan_stitch {chain_ports report_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
  set band_height 37.8

  # Find the ports
  set scan_enable [$block findBTerm scan_en]
  if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    error "scan_en is missing or unconnected"
  }
  set enable_net [$scan_enable getNet]
  foreach k $chain_ports {
    foreach name [list scan_in\[$k\] scan_out\[$k\]] {
      if {[$block findBTerm $name] eq "NULL"} {
        error "port $name is missing"
      }
    }
  }

  # Collect the scan flops, and stop on a plain flop or a stitched one
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || ![$master isSequential] || [string match *lgcp* $master_name]} continue
    set name [$inst getName]
    if {![string match sg13g2_sdf* $master_name]} {
      error "$name ($master_name) is not a scan flop"
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL" || [[$inst findITerm SCE] getNet] ne "NULL"} {
      error "$name is already stitched"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "$name has no clock"
    }
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set band [expr {int($y / $band_height)}]
    set key [expr {$band * 1e5 + ($band % 2 ? $die_width - $x : $x)}]
    dict set flops $name [dict create inst $inst x $x y $y key $key \
      branch $clock_net]
  }
  if {[dict size $flops] < [llength $chain_ports]} {
    error "[dict size $flops] scan flops for [llength $chain_ports] chains"
  }

  # Trace each branch back through buffers, clock gates and the clock mux's
  # functional input to its root, and count the flops on each root
  set roots {}
  set root_flops {}
  dict for {name flop} $flops {
    set branch [dict get $flop branch]
    if {![dict exists $roots $branch]} {
      set net $branch
      for {set hops 0} {$net ne "NULL" && $hops < 20} {incr hops} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq "NULL"} break
        switch -glob [[[$driver getInst] getMaster] getName] {
          sg13g2_slgcp* {set input CLK}
          sg13g2_mux2* {set input A0}
          sg13g2_buf* {set input A}
          default {break}
        }
        set net [[[$driver getInst] findITerm $input] getNet]
      }
      dict set roots $branch $net
    }
    dict incr root_flops [dict get $roots $branch]
  }
  set main_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $root_flops] 0]

  # Pair each synchronizer's first stage with its own second stage, so that
  # the two always shift in order and no chain ends on a first stage
  set second_stages {}
  set units {}
  dict for {name flop} $flops {
    if {![regexp {^(.*)\.stage1(\$.*)?$} $name -> prefix suffix]} continue
    set partner "$prefix.stage2$suffix"
    if {![dict exists $flops $partner]} {
      error "synchronizer stage $name has no second stage $partner"
    }
    set first [dict get $flop inst]
    set second [dict get $flops $partner inst]
    if {[[$first findITerm Q] getNet] ne [[$second findITerm D] getNet] ||
        [dict get $flop branch] ne [dict get $flops $partner branch]} {
      error "$name does not feed $partner on the same clock"
    }
    dict set second_stages $partner 1
    lappend units [list [dict get $flop key] [list $name $partner]]
  }
  set pairs [llength $units]
  dict for {name flop} $flops {
    if {[regexp {^(.*)\.stage1(\$.*)?$} $name] || [dict exists $second_stages $name]} continue
    lappend units [list [dict get $flop key] [list $name]]
  }
  set units [lsort -real -index 0 $units]

  # Cut the snake into regions of equal size. A pair that would straddle a
  # cut swaps places with the next single flop.
  set chain_count [llength $chain_ports]
  set total [dict size $flops]
  set regions {}
  set next 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set region {}
    set count 0
    while {$count < $target} {
      set unit [lindex $units $next]
      if {$count + [llength [lindex $unit 1]] > $target} {
        set single -1
        for {set index $next} {$index < [llength $units]} {incr index} {
          if {[llength [lindex $units $index 1]] == 1} {
            set single $index
            break
          }
        }
        if {$single < 0} {
          error "no single flop left to balance chain $chain"
        }
        set unit [lindex $units $single]
        set units [lreplace $units $single $single]
        set units [linsert $units $next $unit]
      }
      lappend region $unit
      incr count [llength [lindex $unit 1]]
      incr next
    }
    lappend regions $region
  }

  # Shared tie for the lockups' resets
  set lockup_master [$db findMaster sg13g2_dllrq_1]
  set tie_net "NULL"

  # Stitch each region
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report "# chain position instance clock_net cell"
  set lockups 0
  foreach k $chain_ports region $regions {
    set scan_in [$block findBTerm scan_in\[$k\]]
    set scan_out [$block findBTerm scan_out\[$k\]]

    # Order the branches by their centre along the snake, and each branch's
    # flops along it. Branches of another root, such as the stage clock, go
    # first and hand over to the main root's own branch, because only that
    # crossing is bounded in functional timing, where SCD is still checked.
    set branch_units {}
    foreach unit $region {
      set first [lindex $unit 1 0]
      dict lappend branch_units [dict get $flops $first branch] $unit
    }
    set branch_order {}
    dict for {branch members} $branch_units {
      set sum 0.0
      foreach unit $members {
        set sum [expr {$sum + [lindex $unit 0]}]
      }
      set rank [expr {[dict get $roots $branch] ne $main_root ? 0 : ($branch eq $main_root ? 1 : 2)}]
      lappend branch_order [list $rank [expr {$sum / [llength $members]}] $branch]
    }
    set ordered {}
    set foreign 0
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $branch_order]] {
      lappend ordered {*}[lsort -real -index 0 [dict get $branch_units [lindex $entry 2]]]
      incr foreign [expr {[lindex $entry 0] == 0}]
    }

    # End the chain at the flop nearer its scan_out pin, because the last Q
    # drives the port in functional timing too. A chain that starts on
    # another root keeps its order.
    set pin [$scan_out getBBox]
    set pin_x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
    set pin_y [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]
    set head [dict get $flops [lindex $ordered 0 1 0]]
    set tail [dict get $flops [lindex $ordered end 1 end]]
    set head_distance [expr {abs([dict get $head x] - $pin_x) + abs([dict get $head y] - $pin_y)}]
    set tail_distance [expr {abs([dict get $tail x] - $pin_x) + abs([dict get $tail y] - $pin_y)}]
    if {!$foreign && $head_distance < $tail_distance} {
      set ordered [lreverse $ordered]
    }
    set names {}
    foreach unit $ordered {
      lappend names {*}[lindex $unit 1]
    }

    # Connect the chain from scan_in, with a lockup latch wherever the
    # clock branch changes
    set scan_net [$scan_in getNet]
    if {$scan_net eq "NULL"} {
      set scan_net [odb::dbNet_create $block scan_in_$k]
      $scan_in connect $scan_net
    }
    set branch "NULL"
    set launch "NULL"
    set position 0
    set chain_lockups 0
    foreach name $names {
      set flop [dict get $flops $name]
      set inst [dict get $flop inst]
      if {$branch ne "NULL" && [dict get $flop branch] ne $branch} {
        if {$tie_net eq "NULL"} {
          set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
          set tie_net [odb::dbNet_create $block scan_lockup_high]
          [$tie findITerm L_HI] connect $tie_net
          $tie setLocation {*}[$launch getLocation]
          $tie setPlacementStatus PLACED
        }
        set lockup_name scan_lockup_${k}_$chain_lockups
        set lockup [odb::dbInst_create $block $lockup_master $lockup_name]
        set lockup_net [odb::dbNet_create $block ${lockup_name}_q]
        [$lockup findITerm D] connect $scan_net
        [$lockup findITerm GATE_N] connect $branch
        [$lockup findITerm RESET_B] connect $tie_net
        [$lockup findITerm Q] connect $lockup_net
        $lockup setLocation {*}[$launch getLocation]
        $lockup setPlacementStatus PLACED
        puts $report "$k $position $lockup_name [$branch getName] sg13g2_dllrq_1"
        incr position
        incr chain_lockups
        set scan_net $lockup_net
      }
      [$inst findITerm SCD] connect $scan_net
      [$inst findITerm SCE] connect $enable_net
      puts $report "$k $position $name [[dict get $flop branch] getName] [[$inst getMaster] getName]"
      incr position
      set scan_net [[$inst findITerm Q] getNet]
      if {$scan_net eq "NULL"} {
        set scan_net [odb::dbNet_create $block scan_q_${k}_$position]
        [$inst findITerm Q] connect $scan_net
      }
      set branch [dict get $flop branch]
      set launch $inst
    }

    # Drive scan_out through a buffer from the last flop, in place of its
    # constant, so that the port meets no logic directly
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] scan_out_buffer_$k]
    $buffer setLocation {*}[$launch getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_net
    set port_net [odb::dbNet_create $block scan_out_port_$k]
    [$buffer findITerm X] connect $port_net
    $scan_out disconnect
    $scan_out connect $port_net
    incr lockups $chain_lockups
    puts "place: scan chain $k has [llength $names] flops, $chain_lockups lockups"
  }
  close $report

  # Remove the tie cells that the scan_out ports leave without a load
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
      }
    }
  }

  # Stop on a scan flop left out
  set open {}
  dict for {name flop} $flops {
    set inst [dict get $flop inst]
    if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] ne $enable_net} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    error "[llength $open] scan flops left unstitched, first [lrange $open 0 4]"
  }
  global_connect
  puts "place: $total flops in $chain_count chains with $lockups lockups and $pairs synchronizers, $removed tie cells removed"
  puts "place: wrote $report_file"
}

# Top hold and setup ECO on the routed database

source flow/platform.tcl
source flow/checks.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
set round $::env(ECO_ROUND)
set margin $::env(ECO_MARGIN)
read_liberty $::env(LANE_VIEWS)/pds_lane_slow.lib
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_checked_sdc constraints/pds_top.func.sdc
set_platform_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Read the checks of every mode and corner. A row gives the hold slack and
# the setup slack at one endpoint in one mode at one corner.
set corners {fast typ slow}
set holds {}
set setups {}
set worst_setup 1e6
foreach file [glob $::env(ECO_CHECKS)/*.tsv] {
  set in [open $file]
  foreach line [split [read $in] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "summary"} {
      set worst_setup [expr {min($worst_setup, [lindex $fields 3])}]
    }
    if {[lindex $fields 0] ne "endpoint"} continue
    lassign $fields - mode scene name hold setup kind
    dict set holds $name $mode $scene $hold
    if {![dict exists $setups $name] || $setup < [dict get $setups $name]} {
      dict set setups $name $setup
    }
  }
  close $in
}

# Delay cells and their least delay at each corner, as read from the kit's
# tables at light load, less the early derate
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
# 0.3 ns of setup slack at the slow corner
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

# Work out each endpoint's need per corner, the hold it lacks against the
# margin in its worst mode
proc need_of {name extra} {
  set need {}
  dict for {mode scenes} [dict get $::holds $name] {
    dict for {scene hold} $scenes {
      set amount [expr {$::margin - $hold + ($mode eq "func" ? [dict get $extra $scene] : 0.0)}]
      if {![dict exists $need $scene] || $amount > [dict get $need $scene]} {
        dict set need $scene $amount
      }
    }
  }
  return $need
}

# The AXI ports are timed against the forwarded clock at its pin in the
# functional mode, so a delay put in front of axi_aclk is added to each AXI
# output's need there as well
set forwarded axi_aclk
set forwarded_extra {fast 0.0 typ 0.0 slow 0.0}
set plan {}
if {[dict exists $holds $forwarded]} {
  set chain [choose_chain [need_of $forwarded $forwarded_extra] [dict get $setups $forwarded]]
  dict set plan $forwarded $chain
  foreach scene $corners {
    dict set forwarded_extra $scene [chain_delay $chain $scene]
  }
}
set no_extra {fast 0.0 typ 0.0 slow 0.0}
foreach name [dict keys $holds] {
  if {$name eq $forwarded} continue
  set extra $no_extra
  if {[string match axi_* $name]} {
    set extra $forwarded_extra
  }
  set need [need_of $name $extra]
  set short 0
  dict for {scene amount} $need {
    if {$amount > 0.0} {
      set short 1
    }
  }
  if {$short} {
    dict set plan $name [choose_chain $need [dict get $setups $name]]
  }
}
# Find the pin in front of which the chain goes. For an output port it is
# the input of the port's buffer.
proc load_pin_of {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    return $name
  }
  foreach iterm [[$term getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          return "[string map {\\ {}} [$driver getName]]/[[$input getMTerm] getName]"
        }
      }
    }
  }
  error "no buffer drives output port $name"
}

# Keep the rows clear for the new cells, and start an incremental global route
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} {Metal2 0.25 Metal3 0.3 Metal4 0.1 Metal5 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set placed {}
set masters {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set touched {}

# Repair setup on the extracted wires of the slow corner. Global routes
# underestimate the long interleave wires to the far lanes, which lost
# 0.3 ns of setup in detailed routing. Resized and new cells are legalized
# below with the chains, and their nets are routed again. The margin covers
# the changed nets, which are timed on estimates here.
if {$worst_setup < 0.0} {
  read_spef $::env(ECO_SPEF)
  read_checked_sdc constraints/pds_top.func.sdc

  # Time the lane inputs against their budget rather than the lane's view.
  # The budget gives the top 6.0 ns from its registers' mean arrival, and
  # T27's flat timing read that 0.36 ns tighter than the view at u_lane3.
  set_clock_uncertainty -setup [expr {0.26 + 0.45}] [get_pins u_lane*/core_clk]
  puts [format "eco: setup %.3f ns before repair, lane inputs on their budget" [worst_slack -max]]

  # Fall back to sizing where a rebuffered net has no usable global route
  # (RSZ-0074 in run T28)
  if {[catch {repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -max_passes 20} message]} {
    puts "eco: repair with buffering stopped: $message"
    repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering -max_passes 20
  }
  puts [format "eco: setup %.3f ns after repair, with estimates on the changed nets" [worst_slack -max]]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    incr changed
    dict unset placed $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $touched} {
        lappend touched [$net getName]
      }
    }
  }
  puts "eco: setup repair changed or added $changed cells on [llength $touched] nets"
}

# Put each chain in front of its pin, beside the pin's cell
set added 0
set cells {}
dict for {name chain} $plan {
  if {![llength $chain]} {
    puts "eco: no chain fits the setup slack in front of $name"
    continue
  }
  set load [load_pin_of $name]

  # Place the chain at the pin itself. A lane's origin lies up to 1.7 mm from
  # its pins, and cells put there drove 381 fF of wire in run T23.
  set box [[sta::sta_to_db_pin [sta::find_pin $load]] getBBox]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  foreach cell $chain {
    set net [[[sta::sta_to_db_pin [sta::find_pin $load]] getNet] getName]
    if {$net ni $touched} {
      lappend touched $net
    }
    insert_buffer -buffer_cell $cell -load_pins [sta::find_pin $load] -location [list $x $y] \
      -buffer_name hold_eco_${round}_$added -net_name hold_eco_${round}_${added}_net
    lappend touched hold_eco_${round}_${added}_net
    dict incr cells $cell
    incr added
  }
}
puts "eco: round $round put $added delay cells in front of [dict size $plan] endpoints: $cells"

# Legalize the new cells alone, with every other cell locked where it stands
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus [dict get $placed [$inst getName]]
  }
}
check_placement -verbose

# Route the touched nets again from scratch
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_iterations 50
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
detailed_route -output_drc $reports/7_1_eco_drc.rpt -droute_end_iter 24 -save_guide_updates -verbose 1

# Count the router's markers
proc read_markers {file} {
  set markers 0
  if {[file exists $file]} {
    set drc [open $file]
    set markers [regexp -all -line {^violation type} [read $drc]]
    close $drc
  }
  return $markers
}
set markers [read_markers $reports/7_1_eco_drc.rpt]
puts "eco: $markers routing markers left"

# Repair antennas on the new wires, three rounds at most
set antenna_nets 0
for {set pass 1} {$pass <= 3} {incr pass} {
  tee -variable antenna_log [list check_antennas -report_file $reports/7_1_eco_antenna.rpt]
  set antenna_nets 0
  regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
  puts "eco: $antenna_nets nets over the antenna ratio before pass $pass"
  if {$antenna_nets == 0} break
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  global_connect
  detailed_route -output_drc $reports/7_1_eco_drc.rpt -droute_end_iter 24 -save_guide_updates -verbose 1
  set markers [read_markers $reports/7_1_eco_drc.rpt]
}

# Fill the rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins

write_db $::env(ECO_OUT_ODB)
puts "eco: wrote $::env(ECO_OUT_ODB) with $markers markers and $antenna_nets antenna nets"
if {$markers > 0} {
  error "the ECO route left $markers markers"
}

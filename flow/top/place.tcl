# Top placement

source flow/platform.tcl
source flow/checks.tcl
set build_dir $::env(BUILD_DIR)
read_liberty $::env(LANE_VIEWS)/pds_lane_$corner.lib
read_db $build_dir/3_pdn.odb
read_flow_sdc constraints/pds_top.func.sdc
set_platform_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports
buffer_ports
global_connect

# Place the cells for wirelength. The timing-driven mode stops with RSZ-2008
# as soon as it rebuffers a net that spans the die, such as a reset or a
# select line, so the long wires are left to repair_design below.
set density 0.60
global_placement -density $density

# Move the core reset synchronizer among the core registers, on the hub's
# centre line above u_lane2's west edge. Beside its pin on the west edge its
# clock leaf hung 1.4 mm from the core tree and clocked it 0.35 ns after the
# core registers' mean (run T28). Its reset input is timed from the pin with
# 4 ns to spare, so the longer wire there costs nothing. The detailed placer
# legalizes the cells where they land.
set lane2_x [expr {double([lindex [[$block findInst u_lane2] getLocation] 0]) / $dbu}]
set sync_x [expr {round($lane2_x * $dbu)}]
set sync_y [expr {round(double([[$block getDieArea] yMax]) / 2)}]
set sync_cells 0
foreach inst [$block getInsts] {
  if {[string match {u_clocks.u_core_reset.*} [$inst getName]]} {
    $inst setLocation [expr {$sync_x + $sync_cells * 4 * round(0.96 * $dbu)}] $sync_y
    incr sync_cells
  }
}
if {$sync_cells < 2} {
  error "place: found $sync_cells cells of the core reset synchronizer"
}
puts [format "place: %d cells of the core reset synchronizer moved to (%.2f, %.2f)" $sync_cells [expr {$sync_x / double($dbu)}] [expr {$sync_y / double($dbu)}]]

# Stitch the scan chains
source flow/scan_stitch.tcl
scan_stitch {16 17 18 19} $build_dir/reports/scan_chains.rpt
global_connect

# Buffer each lane's scan_out at its pin. The chains cross the die from lane
# to lane, and the lane's own output buffer, left with 0.24 pF of top wire,
# took 4 ns and missed the output budget of scan_out[14] by 0.27 ns.
set scan_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set scan_buffers 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "pds_lane"} continue
  foreach pin [$lane getITerms] {
    if {![string match scan_out* [[$pin getMTerm] getName]]} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lassign [$pin getAvgXY] found x y
    # No brackets in the new name: the database escapes those of the netlist's
    # names, and a bare one here left the buffer's pins out of the SPEF that
    # sign-off read back (run T15: 32 nets without parasitics)
    set chain [regsub -all {\D} [[$pin getMTerm] getName] {}]
    set buffer [odb::dbInst_create $block $scan_buffer [$lane getName]_scan_out_${chain}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set loads [lmap other [$net getITerms] {expr {$other ne $pin ? $other : [continue]}}]
    set ports [$net getBTerms]
    set buffered [odb::dbNet_create $block [$net getName]_buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    foreach load $loads {
      $load disconnect
      $load connect $buffered
    }
    foreach port $ports {
      $port disconnect
      $port connect $buffered
    }
    incr scan_buffers
  }
}
puts "place: $scan_buffers lane scan outputs buffered at the pin"
global_connect

# Dissolve the fence once the cells are placed. The detailed placer fails
# its own region check on every member even when all lie inside (DPL-0008),
# and with the members taken out it moves every cell out of the region, so
# the fence serves the global placer alone.
odb::dbGroup_destroy [$block findGroup cluster]
odb::dbRegion_destroy [$block findRegion cluster]

# Stop on a fault that later stages would only hide
check_macros
check_supply_pins

# Stop on unconstrained endpoints, missing delays, loops and clock faults.
# Until the chains are stitched, the open SCD and SCE pins and the scan_out
# ports behind the lanes' open chains are left out. So is axi_aclk, which
# carries the forwarded clock and no data. An asynchronous input that the
# constraints bound with a maximum delay has no input delay, and its
# synchronizer's first stage no clocked path, so the inputs and stages that
# the settings name (ASYNC_INPUTS, ASYNC_STAGES) are left out too.
set async_inputs [split [expr {[info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : ""}] ,]
set async_stages [split [expr {[info exists ::env(ASYNC_STAGES)] ? $::env(ASYNC_STAGES) : ""}] ,]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
tee -variable report {check_setup -verbose}
set faults {}
set left_out 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning: There*" $name]} continue
  if {$name in $clock_ports || $name in $async_inputs} {
    incr left_out
    continue
  }
  set first_stage 0
  foreach stage $async_stages {
    if {[string first "$stage\[" $name] == 0} {
      set first_stage 1
    }
  }
  if {$first_stage} {
    incr left_out
    continue
  }
  if {[regexp {^(.*)/(SC[DE])$} $name -> inst_name pin_name]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst ne "NULL" && [[$inst findITerm $pin_name] getNet] eq "NULL"} {
      incr left_out
      continue
    }
  }
  if {[string match scan_out* $name]} {
    set fanin [lmap pin [get_fanin -to [get_ports $name] -flat] {get_full_name $pin}]
    if {[lsearch -glob $fanin {u_lane*/scan_out*}] >= 0} {
      incr left_out
      continue
    }
  }
  lappend faults $name
}
if {[llength $faults]} {
  error "check_setup is not clean on [llength $faults] items, first [lrange $faults 0 9]"
}
puts "check: check_setup clean, $left_out open scan pins, open lane chains, forwarded clocks and asynchronous inputs left out"
write_db $build_dir/4_1_place_gp.odb
puts "place: wrote $build_dir/4_1_place_gp.odb"

# Give each tied pin its own tie cell next to it
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set cell [lindex [split $tie /] 0]
  set library [get_name [get_property [get_lib_cells $cell] library]]
  repair_tie_fanout -separation 0 $library/$tie
}

# Repair slew, capacitance, fanout and long wires. The Liberty limit of
# 2.5 ns let the reset tree grow 1.5 ns slews and miss recovery by 0.9 ns
# after the clock tree, so repair holds every net to 0.6 ns. test_mode is
# freed meanwhile, because repair skips a net held constant, and unbuffered
# it reached its far pins with a 3.6 ns slew.
estimate_parasitics -placement
set_max_transition 0.6 [current_design]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
global_connect

# Size for setup. Buffering is left out, because rebuffering stops with
# RSZ-2008 on the nets that span the die.
estimate_parasitics -placement
repair_timing -setup -skip_buffering
global_connect

# Place the grade's spare groups, which the 115 MHz releases add by an ECO
if {[info exists ::env(SPARES)]} {
  source flow/grade/spares.tcl
  place_spares top
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supply_pins

# Measure the top's own cells against its own region, the L without the
# lanes
set die [$block getDieArea]
set own_area [expr {0.75 * [$die dx] * [$die dy] / $dbu / $dbu}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set own_area [expr {$own_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "place: %d cells, %.0f um2, %.1f%% of the top's own %.0f um2" \
  $cells $cell_area [expr {100 * $cell_area / $own_area}] $own_area]

# Report timing at the slow corner, with ideal clocks
estimate_parasitics -placement
set reports $build_dir/reports
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3 > $reports/4_place_wns.rpt
report_tns -max -digits 3 >> $reports/4_place_wns.rpt
report_worst_slack -min -digits 3 >> $reports/4_place_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/4_place_hold.rpt
report_design_area
report_cell_usage -file $reports/4_place_cells.rpt

write_db $build_dir/4_place.odb
puts "place: wrote $build_dir/4_place.odb"

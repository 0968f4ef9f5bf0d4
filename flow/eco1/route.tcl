# Incremental route of the ECO's nets

# Start an incremental global route with the release's layers and
# adjustments. The edits must follow in the same session: nets made in an
# earlier session were left unrouted in run E2.
proc eco_route_start {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  foreach {layer adjustment} {Metal2 0.25 Metal3 0.3 Metal4 0.1 Metal5 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

proc read_markers {file} {
  set markers 0
  if {[file exists $file]} {
    set drc [open $file]
    set markers [regexp -all -line {^violation type} [read $drc]]
    close $drc
  }
  return $markers
}

# Route the changed nets from scratch, in detail, and repair antennas on the
# new wires in three rounds at most. Stop on any marker or antenna net left.
proc eco_route_finish {step touched reports} {
  set block [ord::get_db_block]
  set nets 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr nets
  }
  puts "route: $step routes $nets nets"
  global_route -end_incremental -congestion_iterations 50

  # Route in detail
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set_thread_count $threads
  set drc_report $reports/eco1_${step}_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 24 -save_guide_updates -verbose 1
  set markers [read_markers $drc_report]
  puts "route: $step left $markers routing markers"

  # Repair antennas
  set antenna_nets 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    tee -variable antenna_log [list check_antennas -report_file $reports/eco1_${step}_antenna.rpt]
    set antenna_nets 0
    regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
    puts "route: $step has $antenna_nets nets over the antenna ratio before pass $pass"
    if {$antenna_nets == 0} break
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter 24 -save_guide_updates -verbose 1
    set markers [read_markers $drc_report]
  }
  if {$markers > 0 || $antenna_nets > 0} {
    error "the ECO route left $markers markers and $antenna_nets antenna nets"
  }
}

# Lane views

source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
set view_dir $build_dir/views
file mkdir $view_dir
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
read_db $build_dir/$source.odb
puts "views: from $build_dir/$source.odb"
set block [ord::get_db_block]

# Write the abstract and the pin order
if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/pds_lane.lef
  puts "views: wrote $view_dir/pds_lane.lef"
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $layer [$bterm getName]]
    }
  }
  set order [open $view_dir/pds_lane_pins.txt w]
  puts $order [format "%-24s %-8s %10s %10s" Pin Layer X Y]
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin x y layer name
    puts $order [format "%-24s %-8s %10.3f %10.3f" $name $layer $x $y]
  }
  close $order
  puts "views: wrote $view_dir/pds_lane_pins.txt, [llength $pins] pins"
  exit
}

# Time the placed lane with ideal clocks and estimated wires
if {$source eq "4_place"} {
  read_sdc $view_dir/pds_lane.sdc
  set_platform_rc
  estimate_parasitics -placement
  write_timing_model -library_name pds_lane_$corner -cell_name pds_lane $view_dir/pds_lane_$corner.lib
  puts "views: wrote $view_dir/pds_lane_$corner.lib, an estimate from placement"
  exit
}

# Time the routed lane at this session's corner with its own parasitics and
# the built tree
set ::clock_tree_built 1
read_sdc $view_dir/pds_lane.sdc
set_propagated_clock [all_clocks]

# Free scan_en, so that the model carries the shift arcs beside the
# functional ones
unset_case_analysis [get_ports scan_en]
extract_platform_parasitics $view_dir/pds_lane_$corner
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name pds_lane_$corner -cell_name pds_lane $view_dir/pds_lane_$corner.lib
puts "views: wrote $view_dir/pds_lane_$corner.lib and .spef"

# Write the registers' clock arrival after the pin. The model's insertion
# delay is the latest register's, and the top balances its own registers
# against the lanes' mean.
set times {}
dict for {pin corners} [dict get [::clock_arrival::latencies $sram_master] core_clk] {
  lappend times [lindex [dict values $corners] 0]
}
set times [lsort -real $times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set clock_file [open $view_dir/pds_lane_${corner}_clock.tsv w]
puts $clock_file "registers\tmean_ns\tmin_ns\tmax_ns"
puts $clock_file [format "%d\t%.4f\t%.4f\t%.4f" [llength $times] [expr {$mean * 1e9}] [expr {[lindex $times 0] * 1e9}] [expr {[lindex $times end] * 1e9}]]
close $clock_file
puts [format "views: %d registers clocked %.3f ns after the pin on average, %.3f to %.3f ns" \
  [llength $times] [expr {$mean * 1e9}] [expr {[lindex $times 0] * 1e9}] [expr {[lindex $times end] * 1e9}]]

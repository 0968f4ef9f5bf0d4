# Worst paths through the repaired nets

source flow/platform.tcl
source flow/checks.tcl
set mode $::env(MODE)
read_liberty $::env(LANE_VIEWS)/pds_lane_$corner.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_checked_sdc constraints/pds_top.$mode.sdc
read_spef $::env(SPEF)
read_checked_sdc constraints/pds_top.$mode.sdc

# Time the worst setup and hold path through each net, from its driver
set in [open $::env(NETS)]
gets $in header
set out [open $::env(OUT) w]
puts $out "net\tmode\tcorner\tcheck\tslack_ns\tstartpoint\tendpoint"
while {[gets $in line] >= 0} {
  set name [lindex [split $line \t] 0]
  set nets [get_nets -quiet $name]
  if {[llength $nets] != 1} {
    error "net_paths: no net $name in the timing session"
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $nets -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "net_paths: no $check path through $name"
    }
    set path [lindex $paths 0]
    puts $out [format "%s\t%s\t%s\t%s\t%.4f\t%s\t%s" $name $mode $corner $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $in
close $out
puts "net_paths: $mode $corner, paths through the nets of $::env(NETS) in $::env(OUT)"

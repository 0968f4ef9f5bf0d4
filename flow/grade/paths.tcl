# Worst paths of a placed level

source flow/platform.tcl
source flow/checks.tcl
set level $::env(LEVEL)
if {$level eq "pds_top"} {
  read_lef $::env(LANE_VIEWS)/pds_lane.lef
  read_liberty $::env(LANE_VIEWS)/pds_lane_slow.lib
}
read_db $::env(ODB)
read_checked_sdc constraints/$level.func.sdc
set_platform_rc
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3

# Group endpoints by register or port name without bit indices
proc path_class {pin} {
  set name [get_full_name $pin]
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {/[A-Z_0-9]+$} $name {} name
  regsub {\$_[A-Z0-9_]+$} $name {} name
  return $name
}

set paths [find_timing_paths -path_delay max -group_path_count $::env(COUNT) -endpoint_path_count 1 -sort_by_slack]
set classes {}
foreach path $paths {
  set key "[path_class [get_property $path startpoint]] -> [path_class [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $classes $key]} {
    dict set classes $key [list $slack 1 [get_property $path endpoint]]
  } else {
    lassign [dict get $classes $key] worst count first
    dict set classes $key [list $worst [expr {$count + 1}] $first]
  }
}

# Write the classes, worst first, and the worst path of each of the first
# ones. Each class keeps its worst endpoint rather than the path, because a
# report invalidates the paths found before it.
set out [open $::env(OUT) w]
puts $out "slack\tendpoints\tstart -> end"
set shown 0
foreach key [dict keys $classes] {
  lassign [dict get $classes $key] worst count first
  puts $out [format "%.3f\t%d\t%s" $worst $count $key]
}
close $out
puts "paths: [llength $paths] endpoints in [dict size $classes] classes, written to $::env(OUT)"
foreach key [lrange [dict keys $classes] 0 [expr {$::env(DETAIL) - 1}]] {
  lassign [dict get $classes $key] worst count first
  puts "paths: class $key, $count endpoints, worst $worst"
  report_checks -path_delay max -to $first -fields {fanout capacitance} -digits 3
}

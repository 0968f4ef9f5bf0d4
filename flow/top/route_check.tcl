# Top detailed route, judged in a session of its own: the router reads the
# written database, checks every routed shape, repairs what it can in three
# iterations, and the stage stops on any marker left. The database is
# written again with any repair.

source flow/platform.tcl
source flow/top/markers.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
read_db $build_dir/7_route.odb

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
file delete -force $reports/7_route_check_drc.rpt
detailed_route -output_drc $reports/7_route_check_drc.rpt -droute_end_iter 3 -verbose 1
set markers [count_markers $reports/7_route_check_drc.rpt]
puts "route_check: $markers routing markers in a new session"
write_db $build_dir/7_route.odb
puts "route_check: wrote $build_dir/7_route.odb"
if {$markers > 0} {
  error "detailed route left $markers markers"
}

# The route stage's marker count on its cases (tests/cases/route_markers_*.rpt,
# written by hand in the router's report format, the marker being run R5's):
# an empty report counts 0, a report of one marker 1, and a missing report,
# a marker without its box and a line that is no marker are errors.
source flow/top/markers.tcl
set cases tests/cases/route_markers
set failed 0
proc expect {what file want} {
  global failed
  if {[catch {count_markers $file} got]} {
    set got "error"
  }
  if {$got eq $want} {
    puts "route_markers_cases: $what: $got, as expected"
  } else {
    puts "route_markers_cases: FAIL, $what: $got, expected $want"
    incr failed
  }
}
expect "empty report" ${cases}_none.rpt 0
expect "one marker" ${cases}_one.rpt 1
expect "missing report" ${cases}_missing.rpt error
expect "marker without its box" ${cases}_no_box.rpt error
expect "line that is no marker" ${cases}_unread.rpt error
if {$failed > 0} {
  error "$failed cases gave the wrong count"
}
puts "route_markers_cases: every case counted as expected"

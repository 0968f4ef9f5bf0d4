# Clock insertion delay of the final top

set odb_file $::env(ODB)
set sdc_file $::env(SDC)
set spef_file $::env(SPEF)
set lane_lib $::env(LANE_LIB)
set out_file $::env(OUT)
puts "clock_latency: reading $odb_file"
read_db $odb_file
source flow/platform.tcl
read_liberty $lane_lib
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
puts "clock_latency: $sdc_file, parasitics from $spef_file"

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Take a pin's arrival of a rising clock, midway between early and late as
# the budgets count it
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [lindex [dict values [::clock_arrival::edges $vertex rise min]] 0]
  set late [lindex [dict values [::clock_arrival::edges $vertex rise max]] 0]
  return [expr {($early + $late) / 2}]
}

set stream [open $out_file w]
puts $stream [join {corner point sinks earliest_ns mean_ns latest_ns reference} \t]

# Measure each register clock over the top's own registers, as the port
# budgets count them, and name the register that the budgets refer to
foreach clock {core_clk axi_clk stage_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times [lmap {pin corners} $pins {lindex [dict values $corners] 0}]
  set reference [lindex [at_mean_arrival $clock] end]
  set line [list $corner "$clock at the top's registers" [llength $times] [ns [tcl::mathfunc::min {*}$times]] \
    [ns [lindex [dict values $means] 0]] [ns [tcl::mathfunc::max {*}$times]] [get_full_name $reference]]
  puts $stream [join $line \t]
  puts "clock_latency: [join $line {, }]"
}

# Measure the forwarded AXI clock at its port
set line [list $corner "axi_aclk at its port" 1 - [ns [arrival [sta::find_pin axi_aclk]]] - -]
puts $stream [join $line \t]
puts "clock_latency: [join $line {, }]"

# Measure each lane's clock pin, and add the lane's own tree from its timing
# model
set model [open $lane_lib]
set text [read $model]
close $model
set clock_pin [string range $text [string first {pin("core_clk")} $text] end]
set pattern {timing_type : KIND_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
foreach kind {min max} {
  if {![regexp [string map [list KIND $kind] $pattern] $clock_pin -> inside($kind)]} {
    puts "clock_latency: FAIL, $lane_lib has no $kind clock tree path on core_clk"
    exit 1
  }
}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set pin_arrival [arrival [get_pins $lane/core_clk]]
  set line [list $corner "$lane clock pin" 1 - [ns $pin_arrival] - -]
  puts $stream [join $line \t]
  puts "clock_latency: [join $line {, }]"
  set line [list $corner "$lane registers and SRAMs, by the lane's model" - [ns [expr {$pin_arrival + $inside(min) * 1e-9}]] - \
    [ns [expr {$pin_arrival + $inside(max) * 1e-9}]] -]
  puts $stream [join $line \t]
  puts "clock_latency: [join $line {, }]"
}
close $stream
puts "clock_latency: wrote $out_file"

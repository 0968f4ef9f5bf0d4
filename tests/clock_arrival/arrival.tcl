# Flat clock arrival at every register

set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $out_dir
puts "arrival: corner $corner"

# Stop on a file that is missing or empty before any tool reads it
proc require_file {kind path} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    error "$kind '$path' is missing or empty"
  }
}

# Read the corner's Liberty
set cell_libs {
  slow sg13g2_stdcell_slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
if {![dict exists $cell_libs $corner]} {
  error "unknown corner $corner, expected one of [dict keys $cell_libs]"
}
# Read the platform's copy, as the flow and sign-off do. The kit's copy under
# libs.ref is another release, which read T28's paths up to 4% slower.
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $cell_libs $corner].lib
require_file "cell Liberty" $cell_lib
require_file "SRAM Liberty" $::env(SRAM_LIB)
read_liberty $cell_lib
read_liberty $::env(SRAM_LIB)
puts "arrival: read $cell_lib and $::env(SRAM_LIB)"

# Link the top with the lane's netlist in its four instances
require_file "lane netlist" $::env(LANE_NETLIST)
require_file "top netlist" $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pds_top
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    error "$lane is not linked to the lane's netlist"
  }
}
puts "arrival: linked pds_top from $::env(TOP_NETLIST) and $::env(LANE_NETLIST)"

# Read the top's parasitics, then the lane's once for each instance
require_file "top SPEF" $::env(TOP_SPEF)
require_file "lane SPEF" $::env(LANE_SPEF)
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}
puts "arrival: read $::env(TOP_SPEF), and $::env(LANE_SPEF) for each lane"

# Count from the top's own registers, as the top's sign-off does: it reads
# each lane as a Liberty macro, whose registers are no sinks there. Every
# register inside a lane is hidden from the arrival measure while the SDC
# is read, so that at_mean_arrival picks the same reference pin.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set found {}
  foreach object [::sta::all_registers_flat {*}$args] {
    if {![regexp {^u_lane\d+/} [get_full_name $object]]} {
      lappend found $object
    }
  }
  return $found
}
set ::clock_tree_built 1
require_file "SDC" $::env(SDC)
read_sdc $::env(SDC)
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
set_propagated_clock [all_clocks]
puts "arrival: read $::env(SDC) against the top's own registers, clocks propagated"

# Name the reference pins that the port budgets count from
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "arrival: port budgets of $clock count from $pin"
}

# Measure every register's clock arrival at its active edge, midway between
# early and late, as the port budgets are measured
set pins [::sta::all_registers -clock_pins]
sta::worst_slack_cmd max
set table [open $out_dir/arrivals.tsv w]
set measured 0
foreach pin $pins {
  set name [get_full_name $pin]
  set cell [[[$pin instance] cell] name]
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} continue
  if {[string match RM_* $cell]} {
    set group sram
  } elseif {[regexp {^(u_lane\d+)/} $name -> lane]} {
    set group $lane
  } else {
    set group top
  }
  # One corner is loaded, so each clock holds one time
  dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
    set time [lindex [dict values $corners] 0]
    puts $table [join [list $name $group $clock [format %.4f [expr {$time * 1e9}]]] \t]
    incr measured
  }
}

# Add each lane's clock pin, which is no register, at the earliest of the
# leaf pins that it drives inside the lane
foreach lane $lanes {
  set earliest ""
  foreach leaf [sta::net_connected_pins_sorted [sta::Pin_net [get_pins $lane/core_clk]]] {
    if {[$leaf is_hierarchical] || ![string match $lane/* [get_full_name $leaf]]} continue
    if {[get_property $leaf direction] ne "input"} continue
    set arrival [::clock_arrival::at_vertex [lindex [$leaf vertices] 0] rise]
    if {![dict exists $arrival core_clk]} continue
    set time [lindex [dict values [dict get $arrival core_clk]] 0]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
  }
  if {$earliest eq ""} {
    error "$lane/core_clk reaches no leaf pin inside the lane"
  }
  puts $table [join [list $lane/core_clk pin core_clk [format %.4f [expr {$earliest * 1e9}]]] \t]
}
close $table
puts "arrival: wrote $measured arrivals of [llength $pins] register clock pins to $out_dir/arrivals.tsv"
puts "arrival: done"

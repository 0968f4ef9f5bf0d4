# Flat timing of the top with its four lanes

set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $out_dir
puts "flat: mode $mode, corner $corner"
if {$estimate} {
  puts "flat: parasitics are placement estimates, not extracted from a routed layout"
}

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
puts "flat: read $cell_lib"
puts "flat: read $::env(SRAM_LIB)"

# Read both netlists and link the top
require_file "lane netlist" $::env(LANE_NETLIST)
require_file "top netlist" $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pds_top
puts "flat: linked pds_top from $::env(TOP_NETLIST) and $::env(LANE_NETLIST)"

# Check that each lane is the lane's netlist and not a black box
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "pds_lane"} {
    error "$lane is not an instance of pds_lane"
  }
  if {![get_property $cell is_hierarchical]} {
    error "$lane is a leaf, the lane's netlist did not define pds_lane"
  }
}

# Check that every leaf cell has a Liberty view
set leaves [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]
set unbound {}
set srams 0
foreach cell $leaves {
  set lib_cell [get_property -quiet $cell liberty_cell]
  if {$lib_cell eq ""} {
    lappend unbound [get_full_name $cell]
  } elseif {[get_name $lib_cell] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    incr srams
  }
}
if {[llength $unbound]} {
  error "[llength $unbound] cells have no Liberty view, first [lrange $unbound 0 4]"
}
puts "flat: [llength $leaves] leaf cells, $srams SRAMs, all with a Liberty view"

# Read the top's parasitics, then the lane's once for each placement
require_file "top SPEF" $::env(TOP_SPEF)
require_file "lane SPEF" $::env(LANE_SPEF)
read_spef $::env(TOP_SPEF)
puts "flat: read $::env(TOP_SPEF)"
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
  puts "flat: read $::env(LANE_SPEF) for $lane"
}

# Find a pin's net, a top port's by its terminal
proc pin_net {pin} {
  set net [sta::Pin_net $pin]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [sta::Term_net [$pin term]]
  }
  return $net
}

# Tell whether any other leaf pin shares the pin's flat net
proc has_load {pin} {
  set net [pin_net $pin]
  if {$net eq "NULL"} {
    return 0
  }
  set found 0
  set pins [$net connected_pin_iterator]
  while {!$found && [$pins has_next]} {
    set other [$pins next]
    set found [expr {$other ne $pin && ![$other is_hierarchical]}]
  }
  $pins finish
  return $found
}

# Fail on a loaded net without parasitics. A driver with no load, such as an
# input port that the logic leaves unused, has no wire to annotate.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "report_parasitic_annotation names '$name', which is not a pin or port"
  }
  if {[has_load $pin]} {
    lappend unannotated $name
  } else {
    lappend unloaded $name
  }
}
if {[llength $unloaded]} {
  puts "flat: [llength $unloaded] drivers without loads and without parasitics: [lrange $unloaded 0 9]"
}
if {[llength $unannotated]} {
  set file [open $out_dir/unannotated.rpt w]
  puts $file $text
  close $file
  error "[llength $unannotated] loaded nets have no parasitics, first [lrange $unannotated 0 4]"
}
puts "flat: every loaded net is annotated"

# Read the mode's constraints with the clock tree taken as built. The port
# budgets count from the top's own registers, as in the top's sign-off, which
# reads each lane as a Liberty macro: the lanes' registers are hidden from
# the arrival measure while the SDC is read.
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
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "flat: port budgets of $clock count from $pin"
}
puts "flat: read $::env(SDC), clocks [lsort [lmap clock [all_clocks] {get_name $clock}]] propagated"

# Find the spare flops whose clock pin a tie cell holds. They are on no
# chain and never clocked, so check_setup lists them as unclocked.
proc clock_tied {flop} {
  set pin [sta::find_pin $flop/CLK]
  if {$pin eq "NULL"} {
    return 0
  }
  set net [pin_net $pin]
  if {$net eq "NULL"} {
    return 0
  }
  set drivers 0
  foreach other [sta::net_connected_pins_sorted $net] {
    if {[$other is_hierarchical] || [get_property $other direction] ne "output"} continue
    if {[[[$other instance] cell] name] ni {sg13g2_tielo sg13g2_tiehi}} {
      return 0
    }
    incr drivers
  }
  return [expr {$drivers > 0}]
}

set spares {}
set loose {}
set levels {}
foreach cell $leaves {
  set name [get_full_name $cell]
  if {![regexp {(^|/)spare_(lane|top)_g[0-9]+_dff[0-9]+$} $name]} continue
  if {[clock_tied $name]} {
    dict set spares $name 1
    set level [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "pds_top"}]
    dict incr levels $level
  } else {
    lappend loose $name
  }
}
set message "flat: [dict size $spares] spare flops set aside, their clock held by a tie cell"
if {[dict size $spares]} {
  set counts [lmap {level count} [lsort -stride 2 -index 0 $levels] {format "%d in %s" $count $level}]
  append message ": [join $counts {, }]"
}
puts $message
if {[llength $loose]} {
  puts "flat: [llength $loose] flops named as spares keep their place in the check, their clock is not on a tie cell: first [lrange $loose 0 4]"
}

# Fail on unconstrained endpoints, loops and clock faults. The forwarded
# clock's output carries no data. The placed stand-in has its scan chains
# still open, so its unconnected SCD and SCE pins and the ports that the
# open chains tie off are set aside there and only there. An asynchronous
# input that the constraints bound with a maximum delay has no input delay,
# and its synchronizer's first stage no clocked path, so the inputs and
# stages that ASYNC_INPUTS and ASYNC_STAGES name (comma-separated) are set
# aside too; the maximum delay is still timed.
set async_inputs [split [expr {[info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : ""}] ,]
set async_stages [split [expr {[info exists ::env(ASYNC_STAGES)] ? $::env(ASYNC_STAGES) : ""}] ,]
set async_items 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable text { check_setup -verbose }
set faults {}
set set_aside 0
set spare_items 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning: *" $name]} continue
  if {$name in $clock_ports} continue
  set first_stage [expr {$name in $async_inputs}]
  foreach stage $async_stages {
    if {[string first "$stage\[" $name] == 0} {
      set first_stage 1
    }
  }
  if {$first_stage} {
    incr async_items
    continue
  }
  if {[dict exists $spares [file dirname $name]]} {
    incr spare_items
    continue
  }
  if {$estimate} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [regexp {/SC[DE]$} $name] && [sta::Pin_net $pin] eq "NULL"} {
      incr set_aside
      continue
    }
    if {[string match scan_out* $name]} {
      incr set_aside
      continue
    }
  }
  lappend faults $name
}
if {[llength $faults]} {
  set file [open $out_dir/check_setup.rpt w]
  puts $file $text
  close $file
  error "check_setup is not clean on [llength $faults] items, first [lrange $faults 0 9]"
}
if {$set_aside} {
  puts "flat: check_setup clean but for $set_aside open scan pins and ports of the unstitched chains"
} else {
  puts "flat: check_setup clean"
}
if {$spare_items} {
  puts "flat: $spare_items check_setup items on the spare flops set aside"
}
if {$async_items} {
  puts "flat: $async_items check_setup items on the asynchronous inputs and their first stages set aside"
}

# Record the worst and total negative slack
set figures [open $out_dir/figures.tsv w]
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts $figures [format "%s\t%.4f\t%.4f" $check $worst $total]
  puts [format "flat: %s WNS %.3f ns, TNS %.3f ns" $check $worst $total]
}
close $figures

# Write the worst paths
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance} -digits 3 > $out_dir/hold.rpt
puts "flat: wrote $out_dir/setup.rpt and hold.rpt"

# Take each lane pin's slack from the leaf pins on the flat net beyond it:
# the loads inside the lane for an input, the loads outside for an output.
# Every path through such a load passes the lane pin.
set ports [open $out_dir/lane_ports.tsv w]
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    set name [string range [get_full_name $pin] [string length $lane/] end]
    set direction [get_property $pin direction]
    set net [sta::Pin_net $pin]
    set setup ""
    set hold ""
    set kind data
    if {$net ne "NULL"} {
      foreach leaf [sta::net_connected_pins_sorted $net] {
        if {[$leaf is_hierarchical] || [get_property $leaf direction] ne "input"} continue
        set inside [string match $lane/* [get_full_name $leaf]]
        if {($direction eq "input") != $inside} continue
        if {[sta::is_clock $leaf]} {
          set kind clock
          continue
        }
        set max [get_property $leaf slack_max]
        set min [get_property $leaf slack_min]
        if {$setup eq "" || $max < $setup} {
          set setup $max
        }
        if {$hold eq "" || $min < $hold} {
          set hold $min
        }
      }
    }
    puts $ports [join [list $lane $name $direction $kind $setup $hold] \t]
  }
}
close $ports
puts "flat: wrote $out_dir/lane_ports.tsv"
puts "flat: done"

# Core reset clear paths

source flow/platform.tcl
source flow/checks.tcl
set mode $::env(MODE)
read_liberty $::env(LANE_VIEWS)/pds_lane_$corner.lib
read_db $::env(CLEAR_ODB)
set ::clock_tree_built 1
read_checked_sdc constraints/pds_top.$mode.sdc
read_spef $::env(CLEAR_SPEF)
read_checked_sdc constraints/pds_top.$mode.sdc

# Time through the flip-flops' clear arcs, which path searches leave out by
# default, so that a register's change on the taken reset is timed into
# every register that captures it
if {$::env(CLEAR_ARCS)} {
  set sta_preset_clear_arcs_enabled 1
}

# Follow the core reset from the synchronizer's mux through its buffers
set block [ord::get_db_block]
set queue [list [[[$block findInst u_clocks.u_core_reset.u_bypass] findITerm X] getNet]]
set tree_nets {}
set clear_terms {}
set lane_terms {}
set diodes 0
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend tree_nets $net
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin_name [[$term getMTerm] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && $out ni $tree_nets && $out ni $queue} {
        lappend queue $out
      }
    } elseif {$pin_name eq "RESET_B"} {
      lappend clear_terms "[$inst getName]"
    } elseif {$master eq "pds_lane"} {
      lappend lane_terms "[$inst getName]/$pin_name"
    } elseif {$master eq "sg13g2_antennanp"} {
      # A diode has no timing arc
      incr diodes
    } elseif {![string match u_clocks.u_core_reset.* [$inst getName]]} {
      error "clear_paths: [$inst getName]/$pin_name of $master is on the core reset"
    }
  }
}
puts "clear_paths: [llength $tree_nets] nets of the core reset reach [llength $clear_terms] clear pins, [llength $lane_terms] lane pins and $diodes diodes"
if {[llength $clear_terms] == 0} {
  error "clear_paths: no clear pin on the core reset"
}

# Take the clear pins and the outputs behind them
set pins {}
set outputs {}
foreach name $clear_terms {
  set cell [get_cells -quiet [string map {\\ {}} $name]]
  if {[llength $cell] != 1} {
    set cell [get_cells -quiet $name]
  }
  if {[llength $cell] != 1} {
    error "clear_paths: no cell $name in the timer"
  }
  lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == RESET_B"]
  lappend outputs [get_pins -of_objects $cell -filter "direction == output"]
}

# Report the worst setup and hold path through those pins
set out [open $::env(CLEAR_OUT) w]
foreach {delay check} {max setup min hold} {
  set paths [find_timing_paths -through $pins -through [concat {*}$outputs] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    close $out
    error "clear_paths: no $check path through the clear of [llength $pins] reset pins"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%s\t%s\t%s\t%.4f\t%s" $mode $corner $check $slack $end]
  puts [format "clear_paths: %s %s %s %.3f ns to %s" $mode $corner $check $slack $end]
  report_checks -through $pins -through [concat {*}$outputs] -path_delay $delay -format full -digits 3
}
close $out

# Status reset clear paths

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
# every register that captures it, axi_rdata among them
if {$::env(CLEAR_ARCS)} {
  set sta_preset_clear_arcs_enabled 1
}

# Find the reset pins that the change moved and the outputs behind them
set pins {}
set outputs {}
foreach net [get_nets -quiet status_reset_n_*] {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[string match */RESET_B [get_full_name $pin]]} {
      lappend pins $pin
      lappend outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    }
  }
}
if {[llength $pins] == 0} {
  error "clear_paths: no reset pin on the status reset nets"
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

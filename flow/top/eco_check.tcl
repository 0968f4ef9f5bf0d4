# Top timing on the routed wires, one corner and one mode a session
#
# Sign-off times one corner at a time, and a session with several corners
# gives the AXI clock the slow corner's latency up to its gate at the fast
# corner too. This session loads the corner named by CORNER, the mode's SDC
# named by MODE and the SPEF named by ECO_SPEF, and writes every endpoint
# whose hold or removal slack is under ECO_MARGIN, with the worst setup or
# recovery slack at the same pin, to ECO_OUT.

source flow/platform.tcl
source flow/checks.tcl
set mode $::env(MODE)
set margin $::env(ECO_MARGIN)
read_liberty $::env(LANE_VIEWS)/pds_lane_$corner.lib
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_checked_sdc constraints/pds_top.$mode.sdc
read_spef $::env(ECO_SPEF)

# Read the constraints again, so that the port budgets count from the
# registers' mean arrival on the routed wires, as sign-off counts them
read_checked_sdc constraints/pds_top.$mode.sdc

set out [open $::env(ECO_OUT) w]
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
puts $out [format "summary\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $mode $corner \
  $worst_setup [total_negative_slack -max] $worst_hold [total_negative_slack -min]]

# Collect the short endpoints first: a later search frees these paths
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  lappend ends [get_property $path endpoint] [get_property $path slack]
}

# Add every output port, short or not, since a delay on the forwarded clock
# moves the AXI outputs' hold as well
foreach port [get_ports -quiet *] {
  if {[sta::port_direction $port] ne "output"} continue
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin] || [lsearch -exact $ends $pin] >= 0} continue
  set hold [get_property $pin slack_min]
  if {$hold ne "" && $hold < 1e6} {
    lappend ends $pin $hold
  }
}
foreach {pin hold} $ends {
  set setup [get_property $pin slack_max]
  set port [expr {[$pin is_top_level_port] ? "port" : "pin"}]
  puts $out [format "endpoint\t%s\t%s\t%s\t%.4f\t%.4f\t%s" $mode $corner [get_full_name $pin] \
    $hold $setup $port]
}
set short [llength [lsearch -all -regexp $ends {^-}]]
close $out
puts [format "eco_check: %s %s, setup %.3f ns, hold %.3f ns, %d endpoints short of hold" \
  $mode $corner $worst_setup $worst_hold $short]

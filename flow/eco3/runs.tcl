# Metal4 runs to cut

source flow/platform.tcl
source flow/eco3/wires.tcl
set build_dir $::env(BUILD_DIR)
read_db $::env(START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# The gate end and the driver end of each net
proc net_ends {net gate pin kind lane lane_pin} {
  set block [ord::get_db_block]
  set gate_end ""
  set driver_end ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$kind eq "output" && $name eq "$gate/$pin"} { set gate_end $iterm }
    if {$kind eq "input" && $name eq "$lane/$lane_pin"} { set gate_end $iterm }
    if {[$iterm isOutputSignal]} { set driver_end $iterm }
  }
  if {$gate_end eq "" || $driver_end eq ""} {
    error "runs: [$net getName] lacks its gate's or its driver's pin"
  }
  return [list $gate_end $driver_end]
}

set in [open $build_dir/eco/nets.tsv]
gets $in header
set out [open $build_dir/eco/runs.tsv w]
puts $out "net\tx_um\tentry_y_um\texit_y_um\tlength_um\tjoins_y_um\tnote"
set runs 0
set skipped 0
while {[gets $in line] >= 0} {
  lassign [split $line \t] net_name gate pin master kind lane lane_pin ratio
  set net [$block findNet $net_name]
  set ::wire_points [dict create]
  set elements [wire_elements $net]
  lassign [net_ends $net $gate $pin $kind $lane $lane_pin] gate_end driver_end
  lassign [iterm_pin $gate_end] gate_box gate_layers
  lassign [iterm_pin $driver_end] driver_box driver_layers
  set from [elements_on_pin $elements $gate_box $gate_layers]
  set to [elements_on_pin $elements $driver_box $driver_layers]
  if {$from eq "" || $to eq ""} {
    error "runs: $net_name has no wire on its gate's or its driver's pin"
  }
  set chain [element_chain $elements $from $to]
  if {$chain eq ""} {
    error "runs: $net_name has no chain of wires from its gate to its driver"
  }

  # Take the first vertical Metal4 segment from the gate's end. Its entry is
  # where the chain reaches it, its exit where the chain leaves it.
  set found 0
  for {set position 0} {$position < [llength $chain]} {incr position} {
    set element [lindex $elements [lindex $chain $position]]
    if {[lindex $element 0] ne "seg" || [lindex $element 1] ne "Metal4"} continue
    lassign $element - - x1 y1 x2 y2
    if {$x1 != $x2} continue
    set found 1
    break
  }
  if {!$found} {
    puts $out [join [list $net_name - - - - - "no vertical Metal4 between the gate and the driver in the top's wire"] \t]
    puts "runs: $net_name, no vertical Metal4 on the top's wire from $gate to [[$driver_end getInst] getName]"
    incr skipped
    continue
  }
  if {$position == 0} {
    # The run starts on the gate's own pin (a lane pin on Metal4)
    set entry [expr {abs($y1 - [lindex $gate_box 1]) < abs($y2 - [lindex $gate_box 1]) ? $y1 : $y2}]
    if {$y1 >= [lindex $gate_box 1] && $y1 <= [lindex $gate_box 3]} { set entry $y1 } \
      elseif {$y2 >= [lindex $gate_box 1] && $y2 <= [lindex $gate_box 3]} { set entry $y2 }
  } else {
    set before [lindex $elements [lindex $chain [expr {$position - 1}]]]
    if {[lindex $before 0] ne "via"} {
      error "runs: $net_name reaches its Metal4 run from [lindex $before 1], not from a via"
    }
    set entry [lindex $before 3]
  }
  set after [lindex $elements [lindex $chain [expr {$position + 1}]]]
  if {[lindex $after 0] eq "via"} {
    set exit [lindex $after 3]
  } else {
    lassign $after - - ax1 ay1 ax2 ay2
    set exit [expr {abs($ay1 - $entry) > abs($ay2 - $entry) ? $ay1 : $ay2}]
    if {$ay1 == $ay2} { set exit $ay1 }
  }
  set length [expr {abs($exit - $entry)}]

  # Note where any other wire of the net joins the run past its entry, since
  # no cut may fall between the gate and such a join
  set run_index [lindex $chain $position]
  set joins {}
  set index 0
  foreach other $elements {
    if {$index != $run_index && [elements_touch $element $other]} {
      if {[lindex $other 0] eq "via"} {
        set y [lindex $other 3]
      } else {
        lassign $other - - ox1 oy1 ox2 oy2
        set y [expr {max($y1, min($y2, abs($oy1 - $entry) < abs($oy2 - $entry) ? $oy2 : $oy1))}]
      }
      if {$y != $entry} { lappend joins [um $y] }
    }
    incr index
  }
  if {$joins eq ""} { set joins - }
  puts $out [join [list $net_name [um $x1] [um $entry] [um $exit] [um $length] [join [lsort -unique $joins] ,] ok] \t]
  puts "runs: $net_name, Metal4 at x [um $x1] from [um $entry] to [um $exit] um ([um $length] um)"
  incr runs
}
close $in
close $out
puts "runs: $runs Metal4 runs to cut, $skipped nets without one, in $build_dir/eco/runs.tsv"

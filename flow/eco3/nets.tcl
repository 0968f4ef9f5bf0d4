# Antenna nets of the release top

source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
read_db $::env(START_ODB)
set block [ord::get_db_block]

# Read the stricter check's named markers
set in [open $::env(ANTENNA_NAMED)]
gets $in header
if {$header ne "ratio\tinstance\tmaster\tinputs"} {
  error "nets: $::env(ANTENNA_NAMED) has the header '$header'"
}
set markers {}
while {[gets $in line] >= 0} {
  lappend markers [split $line \t]
}
close $in
if {[llength $markers] == 0} {
  error "nets: $::env(ANTENNA_NAMED) names no marker"
}

# Check each name against the database and find the net at the top. A gate
# inside a lane is reached through the lane's pin of the same name, since the
# lane's port nets carry their ports' names.
set out [open $build_dir/eco/nets.tsv w]
puts $out "net\tgate\tpin\tmaster\tkind\tlane\tlane_pin\tratio"
foreach marker $markers {
  lassign $marker ratio gate master inputs
  set pins [split $inputs ,]
  if {[llength $pins] != 1} {
    error "nets: $gate has [llength $pins] inputs ($inputs), so the marker's net is not known"
  }
  regexp {^([^=]+)=(.*)$} [lindex $pins 0] -> pin inner_net
  set inner_net [string map {\\ ""} $inner_net]
  if {[regexp {^(u_lane[0-9])/(.*)$} $gate -> lane cell]} {
    set lane_inst [$block findInst $lane]
    if {$lane_inst eq "NULL" || ![[$lane_inst getMaster] isBlock]} {
      error "nets: $lane is no lane in the database"
    }
    set iterm [$lane_inst findITerm $inner_net]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "nets: $lane has no connected pin $inner_net for $gate"
    }
    if {![$iterm isInputSignal]} {
      error "nets: $lane/$inner_net is not an input, so $gate is not behind a lane input"
    }
    set kind input
    set lane_pin $inner_net
  } else {
    set inst [$block findInst $gate]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "nets: $gate ($master) is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "nets: $gate/$pin is not connected"
    }
    set net_name [[$iterm getNet] getName]
    if {[string map {\\ ""} $net_name] ne $inner_net} {
      error "nets: $gate/$pin is on $net_name, the report names $inner_net"
    }
    set kind output
    set lane -
    set lane_pin -
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] isBlock] && [$other isOutputSignal]} {
        set lane [[$other getInst] getName]
        set lane_pin [[$other getMTerm] getName]
      }
    }
    if {$lane eq "-"} {
      error "nets: $net_name is driven by no lane"
    }
  }
  set net [$iterm getNet]
  if {[$net getWire] eq "NULL"} {
    error "nets: [$net getName] has no routed wire"
  }
  puts $out [join [list [$net getName] $gate $pin $master $kind $lane $lane_pin $ratio] \t]
  puts "nets: $ratio [$net getName] ($kind, $gate/$pin, $lane $lane_pin)"
}
close $out
puts "nets: [llength $markers] nets checked against the database, in $build_dir/eco/nets.tsv"

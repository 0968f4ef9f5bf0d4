# SLVERR patch on the released top

source flow/platform.tcl
source flow/checks.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports
read_liberty $::env(LANE_VIEWS)/pds_lane_slow.lib
read_db $::env(RELEASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $build_dir/eco/cone.tcl
source flow/eco1/legalize.tcl
source flow/eco1/route.tcl

# Keep the release's cells and masters, to report what the ECO changed
set out [open $build_dir/eco/release_cells.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $out [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $out

# Liberty's fanout limit, which binds every net
set fanout_limit 8
set scan_master_of {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# Find an instance by its netlist name, which the database keeps with its
# brackets escaped
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the released database"
  }
  return $inst
}

proc sinks_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Find the net of a signal with room for more loads, anywhere in the buffer
# tree that carries it, the nearest to a point first
proc net_with_room {net extra point} {
  set root $net
  while {[set driver [$root getFirstOutput]] ne "NULL"
         && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set candidates {}
  set queue [list $root]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[sinks_of $current] + $extra <= $::fanout_limit} {
      set driver [$current getFirstOutput]
      set where [expr {$driver ne "NULL" ? [center_of [$driver getInst]] : $point}]
      lappend candidates [list [distance $where $point] $current]
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  if {![llength $candidates]} {
    error "no net of [$net getName] has room for $extra more loads"
  }
  return [lindex [lsort -integer -index 0 $candidates] 0 1]
}

# Choose the clock leaf of the new registers: the nearest leaf of a register
# that shares their clock and reset in the patched netlist, with room for
# them all under the fanout limit
set new_registers {}
set reference ""
foreach entry $cone_entries {
  if {[lindex $entry 0] eq "register"} {
    lappend new_registers [lindex $entry 1]
    set references [lindex $entry 4]
  }
}
set count [llength $new_registers]
foreach name $references {
  set inst [find_inst $name]
  set leaf [[$inst findITerm CLK] getNet]
  if {[sinks_of $leaf] + $count <= $fanout_limit} {
    set reference $inst
    break
  }
}
if {$reference eq ""} {
  error "no leaf of [lindex $references 0]'s clock has room for $count registers"
}
set leaf [[$reference findITerm CLK] getNet]
set origin [center_of $reference]
puts "patch: new registers on leaf [$leaf getName] ([sinks_of $leaf] sinks), beside [$reference getName]"

# Route the edits incrementally from here on
eco_route_start

# Start the changed nets' list
set touched {}
proc touch {net} {
  if {[lsearch -exact $::touched [$net getName]] < 0} {
    lappend ::touched [$net getName]
  }
}

# Remove the tie cells on the outputs that the patch drives
set removed {}
foreach output $cone_outputs {
  set port [lindex $output 0]
  set term [$block findBTerm $port]
  set net [$term getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} {
      error "$port is driven by [$inst getName] ($master), not a tie cell"
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  touch $net
}
puts "patch: removed tie cells $removed"

# Resolve a cone net reference to a database net
set created {}
proc net_of {reference point} {
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $::created $name]} {
        dict set ::created $name [odb::dbNet_create $::block $name]
      }
      return [dict get $::created $name]
    }
    register {
      set net [[[find_inst $name] findITerm $pin] getNet]
      return [net_with_room $net 1 $point]
    }
    port {
      return [[$::block findBTerm $name] getNet]
    }
  }
  error "unknown net reference $reference"
}

# Copy the cones' gates and registers, the registers as scan flops
set added {}
set place_at [dict create]
foreach entry $cone_entries {
  lassign $entry kind name master connections
  if {$kind eq "register"} {
    if {![dict exists $scan_master_of $master]} {
      error "no scan flop for $master"
    }
    set master [dict get $scan_master_of $master]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  lappend added $name
  dict set place_at $name $origin
  foreach connection $connections {
    lassign $connection pin source
    set net [net_of $source $origin]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# Hang the new registers on the leaf, the reset net and the scan enable of
# the reference register, or on a buffered copy with room
foreach name $new_registers {
  set inst [$block findInst $name]
  [$inst findITerm CLK] connect $leaf
  foreach pin {RESET_B SCE} {
    set net [net_with_room [[$reference findITerm $pin] getNet] 1 $origin]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}
touch $leaf

# Stitch the new registers into the reference register's chain, in front of
# the chain's next element, so that any hold cells on that link stay in place
set next ""
set queue [list [[$reference findITerm Q] getNet]]
while {$next eq "" && [llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
      set next $iterm
      break
    }
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend queue [[$inst findITerm X] getNet]
    }
  }
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} {
      error "[$reference getName] ends its chain; choose a register inside a chain"
    }
  }
}
if {$next eq ""} {
  error "no scan successor found for [$reference getName]"
}
set chain_net [$next getNet]
set previous $chain_net
foreach name $new_registers {
  set inst [$block findInst $name]
  [$inst findITerm SCD] connect $previous
  touch $previous
  set previous [[$inst findITerm Q] getNet]
}
$next disconnect
$next connect $previous
touch $chain_net
touch $previous
puts "patch: stitched $new_registers in front of [[$next getInst] getName]/[[$next getMTerm] getName]"

# Buffer the outputs that the patch drives, as the release's placement
# buffered every output port
set port_buffer [$db findMaster sg13g2_buf_1]
foreach output $cone_outputs {
  lassign $output port source
  set port_net [[$block findBTerm $port] getNet]
  set name eco1_output_[regsub -all {[^A-Za-z0-9]+} $port _]
  set name [string trimright $name _]
  set inst [odb::dbInst_create $block $port_buffer $name]
  [$inst findITerm A] connect [net_of $source $origin]
  [$inst findITerm X] connect $port_net
  lappend added $name
  dict set place_at $name $origin
}
puts "patch: added [llength $added] cells, removed [llength $removed]"

# Place the new cells next to the AXI slave
foreach name $added {
  set inst [$block findInst $name]
  lassign [dict get $place_at $name] x y
  $inst setLocation $x $y
}
legalize_new_cells $added

# Report the cells and nets
set out [open $reports/eco1_patch.rpt w]
puts $out "removed [llength $removed]: $removed"
puts $out "added [llength $added]"
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $out [format "  %s %s %.2f %.2f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $out "clock leaf [$leaf getName], [sinks_of $leaf] sinks"
puts $out "scan: in front of [[$next getInst] getName]/[[$next getMTerm] getName]"
puts $out "touched nets [llength $touched]"
close $out
set out [open $build_dir/eco/touched.txt w]
puts $out [join $touched \n]
close $out
set out [open $build_dir/eco/added.txt w]
puts $out [join $added \n]
close $out

# Route the changed nets
eco_route_finish patch $touched $reports
write_db $build_dir/1_patch.odb
puts "patch: wrote $build_dir/1_patch.odb"

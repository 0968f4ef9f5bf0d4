# Jumpers on the antenna nets

source flow/platform.tcl
source flow/eco3/wires.tcl
source flow/eco3/edit.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
read_db $::env(START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# Split each net's Metal4 run and bridge it
set in [open $build_dir/eco/jumpers.tsv]
gets $in header
set edited {}
while {[gets $in line] >= 0} {
  lassign [split $line \t] net_name x cut_a cut_b
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "jumpers: no net $net_name"
  }
  set ::wire_points [dict create]
  set before [wire_elements $net]
  set steps [wire_steps $net]
  set split [write_wire $net $steps [dbu $x] [dbu $cut_a] [dbu $cut_b]]
  if {$split != 1} {
    error "jumpers: $net_name has $split Metal4 segments across the cut at x $x um"
  }

  # Compare the wire with the one read: the run gives way to its two parts,
  # two vias and the Metal5 piece, and every other shape stays
  set ::wire_points [dict create]
  set after [wire_elements $net]
  set gone {}
  set added {}
  foreach element $before { if {[lsearch -exact $after $element] < 0} { lappend gone $element } }
  foreach element $after { if {[lsearch -exact $before $element] < 0} { lappend added $element } }
  set layers [lsort [lmap element $added {lindex $element 1}]]
  if {[llength $gone] != 1 || [lindex $gone 0 1] ne "Metal4" || $layers ne {Metal4 Metal4 Metal5 Via4_YX Via4_YX}} {
    error "jumpers: $net_name lost {$gone} and gained {$added}"
  }
  lappend edited $net_name
  puts "jumpers: $net_name, Metal4 at x $x um cut between $cut_a and $cut_b um, bridged on Metal5"
}
close $in
puts "jumpers: [llength $edited] nets edited"
set out [open $build_dir/eco/edited_nets.txt w]
puts $out [join $edited \n]
close $out
write_db $build_dir/1_jumpers.odb
puts "jumpers: wrote $build_dir/1_jumpers.odb"

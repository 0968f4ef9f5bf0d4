# Clock path slew

set odb_file $::env(ODB)
set sdc_files $::env(SDC)
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set label "check-clock-slew:"

# Stop on a missing layout or SDC before anything else
foreach path [concat [list $odb_file] $sdc_files] {
  if {![file isfile $path]} {
    puts "$label FAIL, $path is missing"
    exit 1
  }
}

# Find the limits that the SDC sets on clock paths
set limits {}
foreach sdc $sdc_files {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  foreach line [split [string map {"\\\n" " "} $text] \n] {
    set line [string trim $line]
    if {[regexp {^set_max_transition\s} $line] && [regexp -- {-clock_path} $line]} {
      if {![regexp {^set_max_transition\s+(?:-\S+\s+)*?([0-9.]+(?:[eE][-+]?[0-9]+)?)} $line -> value]} {
        puts "$label FAIL, cannot read the limit of \"$line\" in $sdc"
        exit 1
      }
      lappend limits $value
      puts "$label $sdc limits clock paths to $value ns"
    }
  }
}
if {[llength $limits] == 0} {
  puts "$label NOT LIMITED, no set_max_transition -clock_path in [join $sdc_files {, }], nothing measured"
  exit 0
}

# Limits per clock are not told apart: the tightest one holds every clock pin
set limit [tcl::mathfunc::min {*}$limits]

# Time the layout at the corner
puts "$label reading $odb_file at the $corner corner"
read_db $odb_file
set ::env(CORNER) $corner
source flow/platform.tcl
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}
set_platform_rc
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  if {![file isfile $spef_file]} {
    puts "$label FAIL, $spef_file is missing"
    exit 1
  }
  read_spef $spef_file
  puts "$label parasitics from $spef_file"
} else {
  estimate_parasitics -placement
  puts "$label parasitics estimated from placement, since no SPEF was given"
}

# Read the slew at every pin of the clock network
set clock_pins 0
set worst 0.0
set worst_pin ""
set over {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr clock_pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [format "%s %.3f ns" [get_full_name $pin] $slew]
  }
}
if {$clock_pins == 0} {
  puts "$label FAIL, no pin of the layout is on a clock network"
  exit 1
}
puts [format "%s %d clock pins, worst %.3f ns at %s" $label $clock_pins $worst $worst_pin]
foreach entry [lrange $over 0 9] {
  puts "$label   $entry"
}
if {[llength $over]} {
  puts [format "%s FAIL, %d clock pins over %.3f ns at the %s corner, worst %.3f ns" $label [llength $over] $limit $corner $worst]
  exit 1
}
puts [format "%s PASS, worst clock slew %.3f ns at the %s corner (limit %.3f ns)" $label $worst $corner $limit]
exit 0

# IHP SG13G2 platform settings

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $platform_dir/lef/$sram_master.lef
set site_name CoreSite
set row_height 3.78

# Liberty of the session's corner. The SRAM's comes from a run-time copy
# whose read data limit is given in the file's unit.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner, expected one of [dict keys $corner_libs]"
}
lassign [dict get $corner_libs $corner] cell_lib sram_lib
read_liberty $platform_dir/lib/$cell_lib.lib
read_liberty $::env(KIT_DIR)/$sram_lib.lib
puts "platform: corner $corner"

# Cells that repair must not use
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Signal layers. Global routing starts at Metal2 and leaves Metal1 to the
# rails and the cells' pins.
set signal_layers {Metal2 Metal5}
set pin_layers {Metal2 Metal4}

# Lay tracks on the cells' grid
proc make_platform_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Wire capacitance per corner. Sign-off times the nominal extraction with
# 1.12 times the capacitance at the slow corner and 0.88 times at the fast
# one (its wire capacitance figures of run L17), and the platform gives one
# set of layer RC for estimates, so both are scaled here in the same way.
set cap_scale {slow 1.12 typ 1.0 fast 0.88}

# Set layer and wire RC for each loaded scene, or for the session's corner,
# and the routing range
proc set_platform_rc {{scenes {}}} {
  set file [open $::platform_dir/setRC.tcl]
  set commands {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_(layer|wire)_rc\s} $line]} {
      lappend commands [string trim $line]
    }
  }
  close $file
  set targets {}
  if {[llength $scenes]} {
    foreach scene $scenes {
      lappend targets $scene [list -corner $scene]
    }
  } else {
    lappend targets $::corner {}
  }
  foreach {scene option} $targets {
    set scale [dict get $::cap_scale $scene]
    foreach command $commands {
      set at [lsearch -exact $command -capacitance]
      if {$at >= 0} {
        lset command [expr {$at + 1}] [expr {[lindex $command [expr {$at + 1}]] * $scale}]
      }
      {*}$command {*}$option
    }
  }
  puts "platform: wire capacitance scaled for [join [dict keys $targets] { and }]"
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::signal_layers -]
}

# Extract the routed wires as sign-off does, with its via resistances, and
# time them from a SPEF per scene, or for the session's corner, read back.
# Timed in the session that extracts them, the wires lose their coupling
# capacitance (0.021 pF for a net that the SPEF gives 0.108 pF). The
# database must not be written after this, because extraction drops the
# routed wires' patches.
proc extract_platform_parasitics {stem {scenes {}}} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules

  # Scale from the nominal extraction each time
  if {[llength $scenes]} {
    foreach scene $scenes {
      set scale [dict get $::cap_scale $scene]
      adjust_rc -cc_factor $scale -gndc_factor $scale
      write_spef ${stem}_$scene.spef
      read_spef -corner $scene ${stem}_$scene.spef
    }
  } else {
    set scale [dict get $::cap_scale $::corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $stem.spef
    read_spef $stem.spef
  }
}

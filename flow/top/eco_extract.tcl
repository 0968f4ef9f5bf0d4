# Top parasitics for the ECO

source flow/platform.tcl
read_liberty $::env(LANE_VIEWS)/pds_lane_$corner.lib
read_db $::env(ECO_ODB)

# Extract the routed wires once and write a SPEF for each corner, scaled as
# sign-off scales the nominal rules. The database is left unwritten, because
# extraction drops the routed wires' patches.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
set stem $::env(ECO_SPEF_STEM)
foreach scene {typ slow fast} {
  set scale [dict get $cap_scale $scene]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef ${stem}_$scene.spef
}
puts "eco_extract: wrote ${stem}_typ.spef, ${stem}_slow.spef and ${stem}_fast.spef"

# Lane final database

source flow/platform.tcl
source flow/checks.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/7_1_eco.odb

# Stop on an instance and a net of the same name. The clock balance of run
# L16 named its delay buffers' output nets as the buffers, and sign-off's
# netlist read and extraction lost those nets.
check_name_clashes

# Write the database, its DEF and the netlist without supplies
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: wrote $build_dir/final.odb, final.def and final.v"

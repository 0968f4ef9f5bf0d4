# Top final database

source flow/platform.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/7_route.odb

# Write the database, its DEF and the netlist without supplies
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: wrote $build_dir/final.odb, final.def and final.v"

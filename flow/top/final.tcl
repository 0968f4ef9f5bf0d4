# Top final database

source flow/platform.tcl
source flow/checks.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/7_1_eco.odb

# Stop on an instance and a net of the same name, which the netlist cannot
# hold: sign-off's netlist read stopped on clkgate_axi in run T15, where the
# clock tree stage had named a buffer and its output net alike.
check_name_clashes

# Write the database, its DEF and the netlist without supplies
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: wrote $build_dir/final.odb, final.def and final.v"

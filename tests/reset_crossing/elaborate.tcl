# Reset crossing netlists

yosys -import

set rtl_dir $::env(CROSSING_RTL)
set out_dir $::env(CROSSING_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib
set cell_lib $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_lib $lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

# Read cells with their functions, the clock gate and the SRAM as black boxes
read_liberty -ignore_miss_func $cell_lib
read_liberty -lib -ignore_redef $cell_lib
read_liberty -lib $sram_lib

# Read the RTL folder
set files [lsort [glob -directory $rtl_dir *.sv]]
puts "elaborate: reading [llength $files] files from $rtl_dir"
read_slang --ignore-assertions --top pds_top {*}$files
hierarchy -check -top pds_top
yosys proc
flatten
setattr -set keep 1 t:\$*dff* t:\$*dlatch*

# Write the simulation netlist. Icarus has no model of the wide mux cells,
# so they are lowered to gates first.
bwmuxmap
bmuxmap
demuxmap
write_verilog -noattr $out_dir/pds_top_flat.v

# Tie the test inputs to their functional values for the analysis
delete -input w:test_mode w:scan_en
connect -set test_mode 1'b0
connect -set scan_en 1'b0
opt_clean
opt_expr
opt_clean
write_json $out_dir/pds_top_flat.json
puts "elaborate: wrote $out_dir/pds_top_flat.v and pds_top_flat.json"

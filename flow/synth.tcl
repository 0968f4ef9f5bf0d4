# Synthesis

yosys -import

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_lib $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
file mkdir $build_dir/reports

# Read cells and the SRAM as black boxes
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

# Read the RTL
puts "synth: reading [llength $::env(RTL_FILES)] files for $design"
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Elaborate, flatten and optimize generic logic
synth -top $design -flatten -run :check
chformal -remove
delete t:\$print

# Name each flop after the register bit it holds
splitnets
yosys rename -wire t:*DFF*

# Map flops, keeping off the scan flops and the hand-placed cells
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# Map logic with the area script, which gives faster logic on this kit than
# the speed script does. The target is the core period in picoseconds, which
# a grade sets for itself.
set clock_ps [expr {[info exists ::env(CLOCK_PS)] ? $::env(CLOCK_PS) : 8695}]
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use_args -D $clock_ps
splitnets
opt_clean -purge

# Tie constants and buffer feed-through ports
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Write the netlist and the cell count
tee -o $build_dir/reports/1_synth_stat.txt stat -liberty $cell_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
puts "synth: wrote $build_dir/1_synth.v"

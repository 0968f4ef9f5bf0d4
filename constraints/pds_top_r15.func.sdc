# Release 1.5 top constraints, functional mode

# Core clock
create_clock -name core_clk -period 8.695 [get_ports core_clk]

# AXI clock. The gate passes every other core pulse. The clock is combinational
# so that its latency is traced through the gate's clock pin only, and not
# through the divider flop that drives the gate's enable, which would make it
# about 1 ns late.
set axi_gate [get_pins u_clocks.u_axi_gate.u_cell/GCLK]
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} -combinational $axi_gate

# Forwarded AXI clock. Its master is the gate's clock, so that the AXI ports
# are timed from the pin that the slave's clock leaves by.
create_generated_clock -name axi_aclk -source $axi_gate -master_clock axi_clk -divide_by 1 -combinational [get_ports axi_aclk]

# Stage clock
create_clock -name stg_clk -period 100.0 [get_ports stg_clk]

# Stage registers' clock, defined again at the output of the clock mux that
# takes core_clk in scan test. Without it the timer sees core_clk at the stage
# registers through the mux's other input, whatever test_mode holds.
create_generated_clock -name stage_clk -source [get_ports stg_clk] -divide_by 1 -combinational [get_pins u_clocks.u_stage_mux.u_cell/X]

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test controls at their functional values, so that the stage
# registers take stg_clk through their clock mux, the clock gates follow their
# enables and each reset comes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Rasterizer stream and blanker port
set core_outside [at_mean_arrival core_clk]
set raster_inputs [get_ports {ras_data* ras_valid ras_sos ras_last}]
set_input_delay {*}$core_outside -max 4.3 $raster_inputs
set_input_delay {*}$core_outside -min 0.0 $raster_inputs
set_output_delay {*}$core_outside -max 4.3 [get_ports ras_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports ras_ready]
set_output_delay {*}$core_outside -max 3.1 [get_ports blk_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports blk_*]

# Remaining core ports, by the specification's catch-all
set other_inputs [get_ports {core_rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -max 4.3 $other_inputs
set_input_delay {*}$core_outside -min 0.0 $other_inputs
set_output_delay {*}$core_outside -max 3.1 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# AXI4-Lite slave, against the forwarded clock at its pin
set axi_outside [at_mean_arrival axi_aclk]
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay {*}$axi_outside -max 7.8 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 7.8 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# The AXI reset is taken by a two-flop synchronizer on core_clk at every core
# edge, between axi_aclk edges as well, so it is an asynchronous input and has
# no budget against axi_aclk. Its path to the first stage is held to half a
# core cycle, which leaves the stage the rest of the cycle to settle, and has
# no hold relation.
set_max_delay -ignore_clock_latency 4.3 -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]

# Stage samples, against the stage registers' mean arrival. They take the
# clock through the stage clock mux as stage_clk, so stg_clk itself reaches
# no register and gave the inputs no reference pin: sign-off then read their
# budget as 39.03 ns against 40 in run T15.
set stage_outside [at_mean_arrival stage_clk]
set stage_inputs [get_ports {stg_rst_n stg_sample* stg_valid}]
set_input_delay {*}$stage_outside -max 40.0 $stage_inputs
set_input_delay {*}$stage_outside -min 0.0 $stage_inputs

# Bound every path from the stage domain into the core instead of timing it
# against unrelated edges. The core loads the held sample two core edges after
# the synchronizer sees its toggle, so the sample's bits have at least
# 17.39 ns to settle. 12 ns leaves a margin for the toggle's synchronizer.
set_max_delay -ignore_clock_latency 12.0 -from [get_clocks stage_clk] -to [get_clocks core_clk]

# The same crossing has no hold relation, since the two clocks are unrelated
set_false_path -hold -from [get_clocks stage_clk] -to [get_clocks core_clk]

# The only core paths into the stage domain are scan chains that enter a
# stage register through its SCD pin, which this mode never selects. They
# keep the crossing's bound instead of a timed relation to unrelated edges.
set_max_delay -ignore_clock_latency 12.0 -from [get_clocks core_clk] -to [get_clocks stage_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks stage_clk]

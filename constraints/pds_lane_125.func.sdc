# Lane constraints, functional mode, 125 MHz grade

# Core clock
create_clock -name core_clk -period 8.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test controls at their functional values, so that the scan
# multiplexers and the clock gates' test enables pass only functional paths.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Hold the SRAMs' read data pins to 64 fF. The kit's SRAM Liberty writes this
# limit as 6.4e-14 in a file whose unit is the picofarad, which no load meets.
set_max_capacitance 0.064 [get_pins */A_DOUT*]

# Port budgets
#
# All four lanes are placed with one budget. The far lanes sit about 1,700 um
# of wire from the top's interleave register at the inner corner, and a
# re-dealt word must reach a lane's il_ register within one cycle. Repeated,
# that wire takes about 2 ns at the slow corner. With the register's
# clock-to-output, the 4:1 select, uncertainty and the skew between the two
# levels' clock trees, the top is given 6.0 ns outside every data and control
# port. The lane keeps 2.0 ns for a port buffer and about 200 um of wire down
# the pin channel to a register at the edge of the logic band. Outputs are the
# mirror image, from a register at the band's edge up to the pin window.
#
# The reset is the exception. It reaches every register of the lane through a
# buffer tree, so the lane keeps 4.0 ns for recovery and the top drives it
# within 4.0 ns of the edge. The static lane_id and the scan ports take the
# data budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set data_inputs [get_ports {pix_* il_* ln_* cfg_*}]
set_input_delay {*}$outside -max 6.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

set data_outputs [get_ports {rd_* dw_* st_*}]
set_output_delay {*}$outside -max 6.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

set_input_delay {*}$outside -max 4.0 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

set other_inputs [get_ports {lane_id* scan_en scan_in*}]
set_input_delay {*}$outside -max 6.0 $other_inputs
set_input_delay {*}$outside -min 0.0 $other_inputs
set_output_delay {*}$outside -max 6.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

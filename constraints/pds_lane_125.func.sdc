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
# All four lanes are placed with one budget per port, derived from the placed
# grade (Design plan, Release 2.0). The far lanes sit about 1,700 um of wire
# from the top's interleave register, and a re-dealt word must reach a lane's
# il_ register within one cycle, so the top is given 6.9 ns outside the il_
# ports and the lane keeps 1.1 ns. The lane holds its il_ registers in rows
# under the pin window to meet that, and the top keeps the words for 0.3 ns
# after the edge, which its least path to an il_ pin (0.37 ns at the fast
# corner, placed) leaves. Every other data and control port has
# 3 ns or more to spare on the top's side at placement, so the top is given
# 4.5 ns outside them and the lane keeps 3.5 ns. Outputs are the mirror image.
#
# The reset reaches every register of the lane through a buffer tree, so the
# lane keeps 4.0 ns for recovery and the top drives it within 4.0 ns of the
# edge. The static lane_id takes the data budget. The scan ports take the il_
# ports' budget, since the top's scan chain reaches the far lane as the il_
# words do, and scan_in is held for 0.15 ns after the edge (the top's least
# path to a scan_in pin was 0.168 ns at the fast corner in routed trial T1),
# so that the lane's hold repair on the first flop of each chain fits in the
# 1.1 ns. A
# chain may end on an il_ register, whose clock comes late (trial P4), so
# scan_out leaves the lane 2.5 ns, of which the top had 2.9 ns to spare.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set interleave_inputs [get_ports {il_*}]
set_input_delay {*}$outside -max 6.9 $interleave_inputs
set_input_delay {*}$outside -min 0.3 $interleave_inputs

set data_inputs [get_ports {pix_* ln_* cfg_* lane_id*}]
set_input_delay {*}$outside -max 4.5 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

set data_outputs [get_ports {rd_* dw_* st_*}]
set_output_delay {*}$outside -max 4.5 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

set_input_delay {*}$outside -max 4.0 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

set_input_delay {*}$outside -max 6.9 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$outside -max 6.9 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.15 [get_ports scan_in*]
set_output_delay {*}$outside -max 5.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

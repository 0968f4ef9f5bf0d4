# Lane constraints, scan shift, 125 MHz grade

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the lane in shift, so that every flop takes its scan input, every clock
# gate passes its clock and the reset comes straight from its pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Hold the SRAMs' read data pins to 64 fF. The kit's SRAM Liberty writes this
# limit as 6.4e-14 in a file whose unit is the picofarad, which no load meets.
set_max_capacitance 0.064 [get_pins */A_DOUT*]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 10.0 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs

# Hold scan_in for 0.15 ns, as the grade's functional constraints do
set_input_delay {*}$outside -min 0.15 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

create_clock -name clk -period 9.615 [get_ports clk]
set_clock_uncertainty -setup 0.289 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan is off in functional operation, so scan_en and test_mode are tied low
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps the functional reset path
set_case_analysis 0 [get_ports test_mode]

# board side of every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ports, half the period each side, against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4.8 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 4.8 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

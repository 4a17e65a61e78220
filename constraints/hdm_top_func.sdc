# clocks
create_clock -name clk -period 9.615 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.289 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# scan is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# test_mode low selects the synchronized resets and lets the power controller drive the clamps
set_case_analysis 0 [get_ports test_mode]

# budgets outside the block in ns
set spectra_budget 3.8
set strobe_budget 3.8
set results_budget 4.3
set pulse_budget 3.4
set ahb_budget 10.0

set mode func
source constraints/hdm_top_common.sdc

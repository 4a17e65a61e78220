# clocks, both at the tester's 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# scan shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test_mode high hands the resets to the tester and releases every clamp
set_case_analysis 1 [get_ports test_mode]

# every port has the tester's 10 ns outside the block
set spectra_budget 10.0
set strobe_budget 10.0
set results_budget 10.0
set pulse_budget 10.0
set ahb_budget 10.0
set scan_budget 10.0

set mode shift
source constraints/hdm_top_common.sdc

# clocks; the slice clocks stay propagated through their gates, so that every slice pin stays clocked
create_clock -name clk -period 9.615 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.289 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# scan is off while the slices sleep
set_case_analysis 0 [get_ports scan_en]
# test_mode low, so the clamps follow the power controller
set_case_analysis 0 [get_ports test_mode]
# slices off: every clamp is raised, which cuts each path out of a slice, since its rail is down
set_case_analysis 0 [get_pins {u_clamp?.g_bit*.u_and/B}]
# slices off: the power controller holds each slice in reset
set_case_analysis 0 [get_pins {u_slice?/rst_n}]

# budgets outside the block in ns, as in func
set spectra_budget 3.8
set strobe_budget 3.8
set results_budget 4.3
set pulse_budget 3.4
set ahb_budget 10.0

set mode sleep
source constraints/hdm_top_common.sdc

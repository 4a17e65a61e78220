# board side of every port, clocks included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# spectra, west
set spectra_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$clk_outside -max $spectra_budget $spectra_in
set_input_delay {*}$clk_outside -min 0.0 $spectra_in
set_output_delay {*}$clk_outside -max $spectra_budget [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports s_axis_tready]

# results, east
set_input_delay {*}$clk_outside -max $results_budget [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports m_axis_tready]
set results_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_outside -max $results_budget $results_out
set_output_delay {*}$clk_outside -min 0.0 $results_out

# gate, north
set_input_delay {*}$clk_outside -max $strobe_budget [get_ports gate_strobe]
set_input_delay {*}$clk_outside -min 0.0 [get_ports gate_strobe]
set_output_delay {*}$clk_outside -max $pulse_budget [get_ports gate_pulse]
set_output_delay {*}$clk_outside -min 0.0 [get_ports gate_pulse]

# AHB-Lite, north, on hclk
set ahb_in [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set ahb_out [get_ports {ahb_rdata* ahb_readyout ahb_resp}]
set_input_delay {*}$hclk_outside -max $ahb_budget $ahb_in
set_input_delay {*}$hclk_outside -min 0.0 $ahb_in
set_output_delay {*}$hclk_outside -max $ahb_budget $ahb_out
set_output_delay {*}$hclk_outside -min 0.0 $ahb_out

# scan chains 0 to 19 on clk (slices and top), chain 20 on hclk
if {$mode eq "shift"} {
    set clk_chains {}
    for {set chain 0} {$chain < 20} {incr chain} {
        lappend clk_chains $chain
    }
    set clk_scan_in [get_ports [lmap chain $clk_chains {format {scan_in[%d]} $chain}]]
    set clk_scan_out [get_ports [lmap chain $clk_chains {format {scan_out[%d]} $chain}]]
    set_input_delay {*}$clk_outside -max $scan_budget $clk_scan_in
    set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
    set_output_delay {*}$clk_outside -max $scan_budget $clk_scan_out
    set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
    set_input_delay {*}$hclk_outside -max $scan_budget [get_ports {scan_in[20]}]
    set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[20]}]
    set_output_delay {*}$hclk_outside -max $scan_budget [get_ports {scan_out[20]}]
    set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[20]}]
} else {
    # With scan_en low the scan ports carry nothing that the tester reads,
    # and no budget is given for them outside shift, so their wires are
    # bounded like the asynchronous inputs.
    set_max_delay 9.6 -ignore_clock_latency -from [get_ports scan_in*]
    # no hold on a scan input while scan_en is low
    set_false_path -hold -from [get_ports scan_in*]
    # scan outputs bounded for the same reason
    set_max_delay 9.6 -ignore_clock_latency -to [get_ports scan_out*]
    # no hold on a scan output while scan_en is low
    set_false_path -hold -to [get_ports scan_out*]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# clk and hclk are asynchronous, and every path between them passes a toggle
# handshake or a two-flop synchronizer. Bound each direction by the shorter
# period so that a request never overtakes its data, and drop hold, which has
# no meaning between unrelated edges.
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# hold between unrelated clocks, see above
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# same bound from hclk to clk
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hold between unrelated clocks, see above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# pwr_good comes from the board's rail monitor with no clock. It reaches a
# two-flop synchronizer and, asynchronously, the power-fail flag behind the
# clamp enable, so its wire delay is bounded instead of timed.
set_max_delay 9.6 -ignore_clock_latency -from [get_ports pwr_good]
# no hold on an asynchronous input
set_false_path -hold -from [get_ports pwr_good]

# rst_n and hresetn assert asynchronously. rst_n reaches the reset synchronizer
# and the power-fail flag, and hresetn clears the hclk registers directly, so
# their wires are bounded like pwr_good, and the bound keeps the release of
# hresetn well inside one hclk period.
set_max_delay 9.6 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# no hold on an asynchronous reset input
set_false_path -hold -from [get_ports {rst_n hresetn}]

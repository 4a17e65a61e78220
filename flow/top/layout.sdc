source constraints/hdm_top_func.sdc

# The layout leaves scan_en and test_mode free, so that their nets get buffer
# trees and the shift paths get hold repair; the sign-off modes hold them.
unset_case_analysis [get_ports {scan_en test_mode}]

# Flat timing counts the port budgets from the mean arrival over every
# register, the slices' own included, which at the fast corner can lie ahead
# of the band's. The layout keeps more hold on the clk inputs, so that the
# input registers pass in both readings. The allowance follows the trees: it
# was 0.3 ns with the trees of release 1.4, and the trees built under the
# clock current rule put the flat mean 0.04 ns ahead of the band's, so 0.1 ns
# is kept. The 0.3 ns padded m_axis_tready with a delay cell of 0.87 ns at the
# slow corner, which cost its paths to the merge FIFO counters their setup
# with crosstalk.
set_input_delay {*}$clk_outside -min -0.1 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready gate_strobe}]

# Flat timing takes a slice register as the outputs' reference, which shares
# less of the clock path with the output registers than the band's own
# reference does, and the hand-off constraints give the budgets as literal
# delays that lose that credit altogether. With the trees of release 1.5 the
# flat reading of the m_axis_tdata outputs lies 0.11 ns below the top's at the
# fast corner, and their wires lose another 0.09 ns to crosstalk, so the layout
# keeps 0.2 ns more hold on the clk outputs.
set_output_delay {*}$clk_outside -min -0.2 [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast gate_pulse}]

# The scan inputs keep their hold in the layout too, against the shift
# budget with the same allowance, because the flat reading puts the mean
# arrival ahead of the band's scan flops.
unset_path_exceptions -hold -from [get_ports scan_in*]
set clk_scan_in {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$clk_outside -min -0.1 $clk_scan_in
set_input_delay {*}$hclk_outside -min -0.1 [get_ports {scan_in[20]}]

# The slices' timing models carry no crosstalk, and the wires from a slice's
# input pins to its first registers lose up to 0.12 ns of hold to it, which
# flat timing with crosstalk counts against the band's registers. The layout
# times hold at the slices' clock pins with 0.2 ns of uncertainty, 0.15 ns more
# than sign-off's, so that the band pads those paths.
set_clock_uncertainty -hold 0.2 [get_pins u_slice*/clk]

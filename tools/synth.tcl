# synthesis of one level, from the design that make passes in the environment
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set stages $env(SYNTH_STAGES)
set_thread_count $env(SYNTH_THREADS)

# libraries, slow corner, macros last
source flow/common/liberty.tcl
read_lef -tech $env(VIEW_TECH_LEF)
foreach lib [concat $env(SYNTH_LIBS) $env(SYNTH_EXTRA_LIBS)] {
    read_view_liberty $lib
}

# scan flops come in after the floorplan, and clock gates only as instantiated
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers kept by name so that the sign-off equivalence check pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $env(SYNTH_RESETS)
}
foreach box $env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $stages
write_netlist $out
report_design_area
report_cell_usage
report_wns -max
report_worst_slack -max

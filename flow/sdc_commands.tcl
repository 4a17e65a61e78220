# commands of standard SDC that the hand-off constraints may hold
set sdc_commands {
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups set_clock_latency
    set_clock_sense set_clock_transition set_clock_uncertainty set_propagated_clock
    set_case_analysis set_disable_timing set_drive set_driving_cell set_fanout_load set_input_transition set_load
    set_input_delay set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path
    set_max_capacitance set_max_fanout set_max_transition set_timing_derate set_units current_design
}

# object queries of standard SDC
set sdc_queries {all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells get_lib_pins get_nets get_pins get_ports}

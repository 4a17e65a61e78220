set stage_input 5_2_route.odb
source flow/top/open.tcl
source flow/common/decap.tcl
set ::clock_tree_built 1
read_modes
set_mode layout
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_scenes

# Misses left on the extracted layout, or slack under the margins that cover
# sign-off's own extraction corners, are mended here. The fill is taken out
# for the new cells and laid again after, and the touched nets are rerouted.
set setup_margin 0.05
set hold_margin 0.05
if {[worst_slack max] < $setup_margin || [worst_slack min] < $hold_margin} {
    remove_plain_fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args "-ext_model_file $rules" \
        -route_args "-bottom_routing_layer $::env(TOP_MIN_LAYER) -top_routing_layer $::env(TOP_MAX_LAYER)"
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    check_antennas -report_file $::env(TOP_OUT)/reports/antenna.rpt
    detailed_route -check_only -output_drc $::env(TOP_OUT)/reports/route_drc.rpt
    extract_parasitics -ext_model_file $rules -for_timing
    report_scenes
}

write_db $::env(TOP_OUT)/5_3_eco.odb

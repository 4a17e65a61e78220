set stage_input 4_cts.odb
source flow/top/open.tcl
set ::clock_tree_built 1
read_modes
set_mode layout

source flow/top/antenna_diodes.tcl

# capacity held back for the detailed router, most on Metal2 where the cell pins are reached
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

file mkdir $::env(TOP_OUT)/reports
global_route -congestion_report_file $::env(TOP_OUT)/reports/congestion.rpt -verbose

# repairs on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
place_slice_diodes $diode_reach
keep_logic_in_band
detailed_placement
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas
global_connect
check_placement
check_slice_diodes $diode_reach

estimate_parasitics -global_routing
report_design_area
report_scenes
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(TOP_OUT)/5_1_grt.odb
write_def $::env(TOP_OUT)/5_1_grt.def
write_guides $::env(TOP_OUT)/5_1_grt.guide

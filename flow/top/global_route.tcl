source flow/top/setup.tcl
read_db $::env(TOP_OUT)/3_place.odb
read_sdc $::env(TOP_SDC)
source $::env(TOP_RC_TCL)
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# capacity held back for the detailed router, most on Metal2 where the cell pins are reached
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

file mkdir $::env(TOP_OUT)/reports
global_route -congestion_report_file $::env(TOP_OUT)/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3

write_db $::env(TOP_OUT)/4_grt.odb
write_def $::env(TOP_OUT)/4_grt.def
write_guides $::env(TOP_OUT)/4_grt.guide

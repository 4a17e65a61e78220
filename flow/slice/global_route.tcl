source flow/common/kit.tcl
source flow/slice/banks.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set ::clock_tree_built 1
open_stage $results/4_cts.odb
set block [ord::get_db_block]

# room on each layer left to the global router. Metal2 and Metal3 carry the
# cells' own pins and local wires, so less of them is offered.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)

# nothing is routed over the SRAMs. They block Metal1 to Metal4 themselves,
# and their Metal5 is left to the supply straps.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment -layer Metal5 -adjustment 1.0 \
        [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
read_modes

# antenna diodes where the global routes break the ratio, with a margin for
# the detailed routes, then repair on global-route parasitics. Both are
# edits of one incremental session.
global_route -start_incremental
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
keep_bank_cells
detailed_placement
global_connect
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $reports/grt_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 3 > $reports/grt_hold_ends.rpt
report_checks -path_delay max -digits 3 -fields {slew cap fanout} > $reports/grt_setup_worst.rpt
report_checks -path_delay max -through [get_pins -hierarchical */A_DOUT*] -digits 3 > $reports/grt_sram_read.rpt

write_db $results/5_1_grt.odb

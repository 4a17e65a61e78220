source flow/common/kit.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set ::clock_tree_built 1
open_stage $results/5_1_grt.odb

# decap before detailed routing, since the router keeps M1.b clean only around
# cells that it sees
source flow/slice/decap.tcl

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/route_drc.rpt -or_seed $::env(OR_SEED)
write_db $results/5_2_route.odb

# antenna ratios after detailed routing
check_antennas -report_file $reports/route_antennas.rpt

# plain fill in what the decap left
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $results/5_3_fill.odb
write_def $results/5_3_fill.def

source flow/common/kit.tcl
source flow/common/decap.tcl
source flow/common/noise_rules.tcl
source flow/slice/banks.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set ::clock_tree_built 1
open_stage $results/5_4_eco.odb

# The last repair moves and adds cells, so some quiet nets that met their
# noise margin on the routed layout no longer do. The noise check of the
# repaired layout names their fixes, made here in one more incremental route.
remove_plain_fill $::env(FILL_CELLS)
global_route -start_incremental
noise_apply_fixes $::env(NOISE_FIXES)
keep_bank_cells
detailed_placement
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/noise_drc.rpt -or_seed $::env(OR_SEED)
check_antennas -report_file $reports/noise_antennas.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $results/5_5_noise.odb

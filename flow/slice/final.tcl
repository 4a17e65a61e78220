source flow/common/kit.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set ::clock_tree_built 1
open_stage $results/5_5_noise.odb

# antennas and placement of the finished layout
check_antennas -report_file $reports/final_antennas.rpt
check_placement

# hand-off files, from which the next step extracts the parasitics
write_def $results/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/final.v
write_db $results/6_final.odb

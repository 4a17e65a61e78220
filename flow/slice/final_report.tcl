source flow/common/kit.tcl
source flow/common/extract.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set ::clock_tree_built 1
open_stage $results/6_final.odb
read_corner_spefs $results/final
read_modes

# reports on the extracted layout
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/final_electrical.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $reports/final_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 3 > $reports/final_hold_ends.rpt
report_checks -path_delay max -digits 3 -fields {slew cap fanout} > $reports/final_setup_worst.rpt
report_checks -path_delay min -digits 3 -fields {slew cap fanout} > $reports/final_hold_worst.rpt
report_checks -path_delay max -through [get_pins -hierarchical */A_DOUT*] -digits 3 > $reports/final_sram_read.rpt
report_clock_skew -digits 3 > $reports/final_skew.rpt

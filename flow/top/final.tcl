set stage_input 5_3_eco.odb
source flow/top/open.tcl
source flow/common/extract.tcl
set ::clock_tree_built 1
read_modes
set_mode layout

# views before extraction, which drops the router's patches
write_def $::env(TOP_OUT)/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(TOP_OUT)/final.v
write_db $::env(TOP_OUT)/final.odb

extract_corners $::env(TOP_OUT)/final $::env(TOP_TECH_LEF) \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
foreach scene [sta::scenes] {
    set corner [lindex [split [$scene name] _] end]
    read_spef -corner [$scene name] $::env(TOP_OUT)/final_$corner.spef
}

# reports
set reports $::env(TOP_OUT)/reports
report_scenes
report_design_area
foreach scene [sta::scenes] {
    report_clock_skew -scenes [$scene name] -digits 3
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
    > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
    > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas -report_file $reports/final_antenna.rpt
drt::check_drc -output_file $reports/final_drc.rpt
check_wiring

set stage_input final.odb
source flow/top/open.tcl
set ::clock_tree_built 1
read_modes
set_mode layout
foreach scene [sta::scenes] {
    set corner [lindex [split [$scene name] _] end]
    read_spef -corner [$scene name] $::env(TOP_OUT)/final_$corner.spef
}
read_modes
set_mode layout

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

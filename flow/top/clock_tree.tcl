set stage_input 3_place.odb
source flow/top/open.tcl
estimate_parasitics -placement

# Fanout 8 is the kit's own limit, clock nets included. The skew bound keeps
# the port registers near the mean arrival that the port budgets count from.
# The distance between tree cells bounds each clock wire: with none, nets of
# 0.4 to 1.1 mm behind fourth-size drivers, mostly on TopMetal1, were over the
# noise margin (0.33 to 0.40 of the supply), and a larger driver would break
# the current rule.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -max_slew $::env(TOP_CTS_MAX_SLEW) -max_skew $::env(TOP_CTS_MAX_SKEW) -apply_ndr half \
    -buf_list $::env(TOP_CTS_BUF_LIST) -root_buf $::env(TOP_CTS_ROOT_BUFFER) \
    -distance_between_buffers $::env(TOP_CTS_BUF_DISTANCE)

# clock nets within one via cut's current
source flow/common/clock_rule.tcl
split_clock_nets $::env(CLOCK_RULE_CURRENT_MA) $::env(CLOCK_RULE_MAX_SPAN) $::env(CLOCK_RULE_VOLTS) $::env(CLOCK_RULE_PASSES) \
    $::env(CLOCK_RULE_BUFFER) {} 1
detailed_placement
source $::env(CLOCK_BALANCE_TCL)
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_modes
set_mode layout
estimate_parasitics -placement

# skew as built
foreach scene {layout_slow layout_fast} {
    report_clock_skew -scenes $scene -digits 3
}
report_clock_skew -hold -scenes layout_fast -digits 3

# repair after the tree, every mode and corner at once
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
keep_logic_in_band
detailed_placement
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

estimate_parasitics -placement
report_design_area
report_scenes
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(TOP_OUT)/4_cts.odb
write_def $::env(TOP_OUT)/4_cts.def

# interim abstract of hdm_slice from its placed or clocked database, one corner
# a session, until the slice flow writes its own
source flow/common/liberty.tcl
set corner $::env(TOP_ABSTRACT_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_lef $::env(TOP_TECH_LEF)
read_lef $::env(TOP_CELL_LEF)
read_lef $::env(VIEW_SRAM_LEF)
read_view_liberty $::env(VIEW_CELL_LIB_DIR)/sg13g2_stdcell_$cell_corner.lib
read_view_liberty $::env(VIEW_SRAM_LIB_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_corner.lib
read_db $::env(TOP_ABSTRACT_DB)
# a database with its clock tree gives the slice's own clock latency to the view
if {[string match *cts* [file tail $::env(TOP_ABSTRACT_DB)]]} {
    set ::clock_tree_built 1
}
read_sdc constraints/hdm_slice_func.sdc
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $::env(TOP_RC_TCL)
estimate_parasitics -placement

set views [file dirname $::env(TOP_SLICE_LEF)]
write_timing_model -library_name hdm_slice_$cell_corner $views/hdm_slice_$cell_corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/hdm_slice.lef
}

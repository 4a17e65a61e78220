# timing view of the routed slice at one corner, and its LEF abstract. Each
# corner needs a session of its own, because with several corners loaded the
# fast view takes the slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
source flow/common/liberty.tcl
foreach lib $::env(VIEW_LIBS) {
    read_view_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# the view's constraints carry no driving cell, which would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/final_[lindex [split $corner _] 0].spef

write_timing_model -library_name hdm_slice_$corner $views/hdm_slice_$corner.lib
if {$corner eq "slow_1p08V_125C"} {
    write_abstract_lef -bloat_occupied_layers $views/hdm_slice.lef
}

# views
source flow/common/liberty.tcl
read_lef $::env(TOP_TECH_LEF)
read_lef $::env(TOP_CELL_LEF)
read_lef $::env(TOP_SLICE_LEF)
read_view_liberty $::env(TOP_CELL_LIB_SLOW)
if {[file exists $::env(TOP_SLICE_LIB_SLOW)]} {
    read_view_liberty $::env(TOP_SLICE_LIB_SLOW)
}
set_thread_count $::env(TOP_THREADS)

set stage_input 5_4_noise.odb
source flow/top/open.tcl
set ::clock_tree_built 1
read_modes
set_mode layout

# hand-off files, from which the next step extracts the parasitics
write_def $::env(TOP_OUT)/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(TOP_OUT)/final.v
write_db $::env(TOP_OUT)/final.odb

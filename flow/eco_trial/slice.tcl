source flow/common/kit.tcl
source flow/common/extract.tcl
set eco_out $::env(ECO_OUT)
set eco_fill $::env(FILL_CELLS)
set eco_bottom $::env(MIN_ROUTING_LAYER)
set eco_top $::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
open_stage $::env(ECO_START)/6_final.odb
read_corner_spefs $::env(ECO_START)/final
read_modes
source flow/eco_trial/eco.tcl

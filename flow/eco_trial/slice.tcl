source flow/common/kit.tcl
set eco_out $::env(ECO_OUT)
set eco_fill $::env(FILL_CELLS)
set eco_bottom $::env(MIN_ROUTING_LAYER)
set eco_top $::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
open_stage $::env(ECO_START)/6_final.odb
read_spef -corner slow $::env(ECO_START)/final_slow.spef
read_spef -corner fast $::env(ECO_START)/final_fast.spef
source flow/eco_trial/eco.tcl

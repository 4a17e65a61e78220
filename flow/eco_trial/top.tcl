set stage_input final.odb
source flow/top/open.tcl
set ::clock_tree_built 1
read_modes
set_mode layout
foreach scene [sta::scenes] {
    set corner [lindex [split [$scene name] _] end]
    read_spef -corner [$scene name] $::env(TOP_OUT)/final_$corner.spef
}
set eco_out $::env(ECO_OUT)
set eco_fill $::env(ECO_FILL)
set eco_bottom $::env(TOP_MIN_LAYER)
set eco_top $::env(TOP_MAX_LAYER)
source flow/eco_trial/eco.tcl

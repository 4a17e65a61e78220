# views of every corner, for the stages from the clock tree on
source flow/common/liberty.tcl
read_lef $::env(TOP_TECH_LEF)
read_lef $::env(TOP_CELL_LEF)
read_lef $::env(TOP_SLICE_LEF)
set corner_libraries {}
foreach corner {slow fast} {
    set cells $::env(TOP_CELL_LIB_[string toupper $corner])
    set slice $::env(TOP_SLICE_LIB_[string toupper $corner])
    read_view_liberty $cells
    read_view_liberty $slice
    dict set corner_libraries $corner [list $cells $slice]
}
set_thread_count $::env(TOP_THREADS)
source flow/top/band.tcl
read_db $::env(TOP_OUT)/$stage_input

# One scene for each mode and corner. The layout mode leaves scan_en and
# test_mode free, so that repairs see the functional and shift paths together.
proc read_modes {} {
    read_sdc -mode layout $::env(TOP_SDC)
    foreach mode {shift sleep} {
        read_sdc -mode $mode constraints/hdm_top_$mode.sdc
    }
}
read_modes
foreach mode {layout shift sleep} {
    dict for {corner libraries} $corner_libraries {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
}
set_mode layout

source $::env(TOP_RC_TCL)
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# worst slack over every scene, in ns
proc worst_slack {side} {
    set worst 1e9
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
    return $worst
}

proc report_scenes {} {
    foreach scene [sta::scenes] {
        puts [format "slack: %-12s setup %7.3f hold %7.3f" [$scene name] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}

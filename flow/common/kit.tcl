source flow/common/liberty.tcl

# libraries by corner, for every stage after the netlist or database is read
proc read_corners {} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) {
        read_view_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_view_liberty -corner fast $lib
    }
}

proc read_lefs {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}

proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc open_stage {odb} {
    read_db $odb
    read_corners
    read_sdc $::env(SDC_FILE)
    set_wire_values
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_dont_use $::env(DONT_USE_CELLS)
}

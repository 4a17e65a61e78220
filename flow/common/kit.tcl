source flow/common/liberty.tcl

# libraries by corner, for every stage after the netlist or database is read
proc read_corners {} {
    foreach corner {slow fast} {
        set libraries $::env([string toupper $corner]_LIB_FILES)
        foreach lib $libraries {
            read_view_liberty $lib
        }
        dict set ::corner_libraries $corner $libraries
    }
}

# sign-off's modes, each timed at both corners as a scene of its own
# (func_slow, func_fast, shift_slow, shift_fast), so that the repairs see the
# paths and port budgets that sign-off judges, and a scan mode that times
# the tester's switching of scan_en, which no sign-off mode does
proc define_modes {} {
    read_modes
    foreach mode {func shift scan} {
        dict for {corner libraries} $::corner_libraries {
            define_scene ${mode}_$corner -mode $mode -liberty $libraries
        }
    }
    set_mode func
}

# The port budgets count from a reference register that the constraints pick
# by the clock arrivals at the time they are read. Read before the parasitics,
# they took another register than sign-off and put input paths 35 ps off, so
# every stage reads them again once its parasitics are in.
proc read_modes {} {
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    read_sdc -mode scan $::env(SCAN_SDC_FILE)
    set_mode func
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
    define_modes
    set_wire_values
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_dont_use $::env(DONT_USE_CELLS)
}

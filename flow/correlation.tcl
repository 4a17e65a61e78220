# One routed slice timed as the flow's repairs saw it and as sign-off does,
# with one term changed at a time: CORRELATION_MODES (layout: the functional
# constraints with scan_en and test_mode free, as the flow had them; signoff:
# sign-off's func and shift modes), CORRELATION_PARASITICS (own: the layout
# tool's extraction of the database; signoff: sign-off's extractor on the
# DEF, the flow's final_*.spef) and CORRELATION_SDC_AFTER (1 reads the
# constraints again once the parasitics are in).
source flow/common/kit.tcl
source flow/common/extract.tcl
source flow/common/decap.tcl
set ::clock_tree_built 1
set out $::env(CORRELATION_OUT)
set modes $::env(CORRELATION_MODES)
set parasitics $::env(CORRELATION_PARASITICS)
set tag ${modes}_${parasitics}_sdc$::env(CORRELATION_SDC_AFTER)
file mkdir $out

read_db $::env(CORRELATION_ODB)
read_corners
if {$modes eq "layout"} {
    read_sdc -mode func $::env(SDC_FILE)
    dict for {corner libraries} $::corner_libraries {
        define_scene func_$corner -mode func -liberty $libraries
    }
    set_mode func
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
} elseif {$modes eq "signoff"} {
    define_modes
} else {
    error "CORRELATION_MODES must be layout or signoff, not $modes"
}
set_wire_values

if {$parasitics eq "own"} {
    remove_plain_fill $::env(FILL_CELLS)
    extract_corners $out/$tag $::env(TECH_LEF) $::env(PLATFORM_DIR)/rcx_patterns.rules
    read_corner_spefs $out/$tag
} elseif {$parasitics eq "signoff"} {
    read_corner_spefs $::env(CORRELATION_SPEF)
} else {
    error "CORRELATION_PARASITICS must be own or signoff, not $parasitics"
}
if {$::env(CORRELATION_SDC_AFTER)} {
    if {$modes eq "layout"} {
        read_sdc -mode func $::env(SDC_FILE)
        unset_case_analysis [get_ports scan_en]
        unset_case_analysis [get_ports test_mode]
    } else {
        read_modes
    }
}

# worst slack of every scene, then the named path at the slow corner
foreach scene [sta::scenes] {
    puts [format "correlation: %-28s %-11s setup %8.4f hold %8.4f" $tag [$scene name] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
proc pin_named {name} { get_pins [string map {[ \\[ ] \\]} $name] }
report_checks -path_delay max -digits 4 -fields {cap slew} \
    -from [pin_named $::env(CORRELATION_FROM)] -to [pin_named $::env(CORRELATION_TO)] > $out/${tag}_path.rpt
set path_slack [get_property [lindex [find_timing_paths -path_delay max \
    -from [pin_named $::env(CORRELATION_FROM)] -to [pin_named $::env(CORRELATION_TO)]] 0] slack]
puts [format "correlation: %-28s path        setup %8.4f" $tag $path_slack]
report_checks -path_delay max -digits 4 -fields {cap slew} > $out/${tag}_worst_setup.rpt
report_checks -path_delay min -digits 4 -fields {cap slew} > $out/${tag}_worst_hold.rpt

# Flat timing of hdm_top with the four slices' own netlists and parasitics in
# place of their timing views, one mode and one corner a session.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# the view set's libraries, which sign-off's corners name too
source flow/common/liberty.tcl
set libraries [list $::env(VIEW_CELL_LIB_DIR)/sg13g2_stdcell_$cell_corner.lib \
    $::env(VIEW_SRAM_LIB_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_corner.lib]
foreach library $libraries {
    read_view_liberty $library
}
set_thread_count $::env(FLAT_THREADS)

# the slice's netlist defines hdm_slice, so no view of it is read
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hdm_top

# The SDC picks the reference register of the port budgets from the clock
# arrivals when it is read, so the parasitics go in first, as in sign-off.
read_spef $::env(FLAT_TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# the port budgets count from the tree, as in sign-off
set ::clock_tree_built 1
read_sdc constraints/hdm_top_$mode.sdc
set_propagated_clock [all_clocks]

set failed 0
set reports $::env(FLAT_OUT)
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat: %-6s %-5s setup %7.3f ns hold %7.3f ns" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} { incr failed }
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 \
    > $reports/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 \
    > $reports/${mode}_${corner}_hold.rpt
check_setup -verbose > $reports/${mode}_${corner}_check_setup.rpt

# paths that start and end inside one slice, against the slice's own sign-off
set inside {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set cells [get_cells $slice/*]
    foreach side {max min} {
        set ends [find_timing_paths -from $cells -to $cells -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
            puts "flat: no path found inside $slice"
            incr failed
            continue
        }
        set slack [[lindex $ends 0] slack]
        if {![dict exists $inside $side] || $slack < [dict get $inside $side]} {
            dict set inside $side $slack
        }
    }
}
if {[dict size $inside] == 2} {
    puts [format "flat: %-6s %-5s setup %7.3f ns hold %7.3f ns inside the slices" $mode $corner \
        [expr {[dict get $inside max] * 1e9}] [expr {[dict get $inside min] * 1e9}]]
}

# ports whose hold the layout allows for with a lead of the clock
set lead_ports {func {spectra {s_axis_tdata* s_axis_tvalid s_axis_tlast}} shift {scan scan_in*}}
if {[dict exists $lead_ports $mode]} {
    lassign [dict get $lead_ports $mode] label ports
    set report $reports/${mode}_${corner}_hold_$label.rpt
    report_checks -from [get_ports $ports] -path_delay min -digits 3 > $report
    set file [open $report]
    set found [regexp -line {^\s*(-?[0-9.]+)\s+slack} [read $file] -> slack]
    close $file
    if {$found} {
        puts [format "flat: %-6s %-5s hold %7.3f ns from the %s inputs" $mode $corner $slack $label]
        if {$slack < 0} { incr failed }
    } else {
        puts "flat: no $label input path found in $report"
        incr failed
    }
}

exit [expr {$failed ? 1 : 0}]

source flow/common/decap.tcl

# the band from the input distribution to the merge, one box a unit over the
# middle 80% of its cells, below the slices and outside the keep-out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc quantile {values share} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}
set boxes {}
foreach unit $::env(TOP_DECAP_UNITS) {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $unit.* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
        lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    }
    if {![llength $xs]} { error "decap: no cells of $unit" }
    lappend boxes [list [quantile $xs 0.1] [quantile $ys 0.1] [quantile $xs 0.9] [quantile $ys 0.9]]
}

place_decap $boxes [expr {$::env(TOP_DECAP_TARGET_PF) * 1000.0}] $::env(TOP_DECAP_KEEP_SITES)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
if {[report_decap VDD VSS typ_1p20V_25C]} { error "decap cells off their supplies" }

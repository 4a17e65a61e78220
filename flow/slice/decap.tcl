source flow/common/decap.tcl

# where the current is drawn: the rows beside the macros, the bank bands along
# their pin edges, and the lane, gather and bank issue logic, whose box also
# holds the steering logic that has no registers of its own
set block [ord::get_db_block]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [um [$core xMin]] [um [$box yMin]] [um [$box xMin]] [um [$box yMax]]]
    lappend boxes [list [um [$box xMax]] [um [$box yMin]] [um [$core xMax]] [um [$box yMax]]]
}
foreach region [$block getRegions] {
    if {![string match bank_band_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}

# each unit's box spans the middle 80% of its registers, so that a few
# registers pulled out to the ports do not stretch it
proc quantile {values share} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}
foreach unit $::env(DECAP_UNITS) {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $unit.* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [um [$box xMin]] [um [$box xMax]]
        lappend ys [um [$box yMin]] [um [$box yMax]]
    }
    if {![llength $xs]} { error "decap: no cells of $unit" }
    lappend boxes [list [quantile $xs 0.1] [quantile $ys 0.1] [quantile $xs 0.9] [quantile $ys 0.9]]
}

place_decap $boxes [expr {$::env(DECAP_TARGET_PF) * 1000.0}] $::env(DECAP_KEEP_SITES)
global_connect
check_placement
if {[report_decap VDD_SW VSS typ_1p20V_25C]} { error "decap cells off their supplies" }

# spare groups over the band, from the input distribution to the merge, clear of the keep-out
source flow/common/spares.tcl

proc spare_spread {pattern} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {[llength $xs] / 20}]
    set high [expr {[llength $xs] * 19 / 20}]
    list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

set spare_block [ord::get_db_block]
set spare_all [spare_spread *]
set spare_keepout [[lindex [$spare_block getBlockages] 0] getBBox]
set spare_margin [expr {40 * [$spare_block getDbUnitsPerMicron]}]
spare_groups [list [lindex [spare_spread u_input*] 0] [lindex $spare_all 1] \
    [expr {min([lindex [spare_spread u_merge*] 2], [$spare_keepout xMin] - $spare_margin)}] [lindex $spare_all 3]] \
    $::env(TOP_SPARE_COLUMNS) $::env(TOP_SPARE_ROWS)

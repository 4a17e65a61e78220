# spare groups in the logic region, with the outer rows beside the inner banks' pin edges
source flow/common/spares.tcl

set spare_block [ord::get_db_block]
set spare_lower [lindex [[$spare_block findRegion bank_band_2] getBoundaries] 0]
set spare_upper [lindex [[$spare_block findRegion bank_band_1] getBoundaries] 0]
set spare_column {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} { set spare_column [$inst getBBox] }
}
set spare_inset [expr {20 * [$spare_block getDbUnitsPerMicron]}]
spare_groups [list [expr {[$spare_column xMin] + $spare_inset}] [expr {[$spare_lower yMax] + $spare_inset}] \
    [expr {[$spare_column xMax] - $spare_inset}] [expr {[$spare_upper yMin] - $spare_inset}]] \
    $::env(SPARE_COLUMNS) $::env(SPARE_ROWS)

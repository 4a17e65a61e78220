source flow/common/decap.tcl

# Decap goes wherever the current is drawn: every free row of the logic region,
# with the lanes, the gather and the bank issue and steering logic, and the rows
# beside the macros. The bank bands along the macros' pin edges stay free,
# because the repair on extracted parasitics adds its hold buffers at the SRAM
# inputs there, and with the bands full it moved 27,520 cells by up to 756 um.
set block [ord::get_db_block]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
set core [$block getCoreArea]
set boxes [list [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]]
set bands {}
foreach region [$block getRegions] {
    if {![string match bank_band_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
        lappend bands [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
if {![llength $bands]} { error "decap: no bank bands found" }

place_decap $boxes [expr {$::env(DECAP_TARGET_PF) * 1000.0}] $::env(DECAP_KEEP_SITES) $bands
global_connect
check_placement
if {[report_decap VDD_SW VSS typ_1p20V_25C]} { error "decap cells off their supplies" }

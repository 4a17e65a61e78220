source flow/common/decap.tcl

# Decap goes wherever the current is drawn: every free row of the logic region,
# with the lanes, the gather and the bank issue and steering logic, and the rows
# beside the macros. Those hold about 3.07 nF, and the rest of the target goes
# into the bank bands along the macros' pin edges, spread as the same share of
# every gap there. The repair on extracted parasitics adds its hold buffers at
# the SRAM inputs in the bands, so each gap keeps its free part beside the
# cells, where full bands had moved 27,520 cells by up to 756 um.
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

set target [expr {$::env(DECAP_TARGET_PF) * 1000.0}]
set placed [place_decap $boxes $target $::env(DECAP_KEEP_SITES) $bands]
if {$placed < $target} {
    place_decap $bands [expr {$target - $placed}] $::env(DECAP_KEEP_SITES)
}
global_connect
check_placement
if {[report_decap VDD_SW VSS typ_1p20V_25C]} { error "decap cells off their supplies" }

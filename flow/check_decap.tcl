source flow/common/decap.tcl
read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# the decap cells of the layout, each on its level's supplies, against the
# capacitance that the level needs
set wrong [report_decap $::env(CHECK_POWER) VSS $::env(CHECK_CORNER)]
set count 0
set capacitance 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![decap_cell $name]} continue
    incr count
    set capacitance [expr {$capacitance + [dict get $::decap_cells $name capacitance_ff]}]
}
set capacitance [expr {$capacitance / 1000.0}]
set target $::env(CHECK_TARGET_PF)
if {$wrong || $count < $::env(CHECK_MIN_DECAP) || $capacitance < $target} {
    puts [format "FAIL decap: %d cells, %.1f pF against %s pF needed, %d supply pins wrong" \
        $count $capacitance $target $wrong]
    exit 1
}
puts [format "PASS decap: %d cells, %.1f pF of the %s pF needed, all on %s and VSS" \
    $count $capacitance $target $::env(CHECK_POWER)]

source flow/common/decap.tcl
read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# the decap cells of the layout, each on its level's supplies
set wrong [report_decap $::env(CHECK_POWER) VSS $::env(CHECK_CORNER)]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[decap_cell [[$inst getMaster] getName]]} { incr count }
}
if {$wrong || $count < $::env(CHECK_MIN_DECAP)} {
    puts "FAIL decap: $count cells, at least $::env(CHECK_MIN_DECAP) expected, $wrong supply pins wrong"
    exit 1
}
puts "PASS decap: $count cells, all on $::env(CHECK_POWER) and VSS"

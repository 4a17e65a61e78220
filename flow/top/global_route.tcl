set stage_input 4_cts.odb
source flow/top/open.tcl
set ::clock_tree_built 1
read_modes
set_mode layout

# The slice abstract has no antenna values, so a long top wire into a slice
# pin, or from a slice pin to a gate in the top, could break the rule in the
# merged layout unseen. A diode is put beside every slice input pin and every
# gate that a slice drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc place_diode {net x y} {
    set inst [odb::dbInst_create $::block $::diode "slice_diode_$::diodes"]
    # a clamp's input net is kept from repair, and a diode is the one load it may gain
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $kept
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::diodes
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
foreach slice [$block getInsts] {
    if {![[$slice getMaster] isBlock]} continue
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            place_diode $net [$box xMin] [expr {[$box yMin] - 2 * $row_height}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$slice getMaster]} continue
                set box [[$load getInst] getBBox]
                place_diode $net [$box xMax] [$box yMin]
            }
        }
    }
}
puts "diodes: $diodes beside the slice pins and the gates they drive"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
check_placement

# capacity held back for the detailed router, most on Metal2 where the cell pins are reached
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

file mkdir $::env(TOP_OUT)/reports
global_route -congestion_report_file $::env(TOP_OUT)/reports/congestion.rpt -verbose

# repairs on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
keep_logic_in_band
detailed_placement
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas
global_connect
check_placement

estimate_parasitics -global_routing
report_design_area
report_scenes
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(TOP_OUT)/5_1_grt.odb
write_def $::env(TOP_OUT)/5_1_grt.def
write_guides $::env(TOP_OUT)/5_1_grt.guide

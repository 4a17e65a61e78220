set stage_input 5_1_grt.odb
source flow/top/open.tcl
set ::clock_tree_built 1
read_modes
set_mode layout
read_guides $::env(TOP_OUT)/5_1_grt.guide

# decap before detailed routing, since the router keeps M1.b clean only around
# cells that it sees
source flow/top/decap.tcl

# signals stay at or below TopMetal1, since TopMetal2 carries the supply straps
detailed_route -bottom_routing_layer $::env(TOP_MIN_LAYER) -top_routing_layer $::env(TOP_MAX_LAYER) \
    -output_drc $::env(TOP_OUT)/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas left by the router
set violations [check_antennas -report_file $::env(TOP_OUT)/reports/antenna.rpt]
if {$violations > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -bottom_routing_layer $::env(TOP_MIN_LAYER) -top_routing_layer $::env(TOP_MAX_LAYER) \
        -output_drc $::env(TOP_OUT)/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $::env(TOP_OUT)/reports/antenna.rpt
}

# plain fill in what the decap left
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
detailed_route -check_only -output_drc $::env(TOP_OUT)/reports/route_drc.rpt
check_wiring

write_db $::env(TOP_OUT)/5_2_route.odb
write_def $::env(TOP_OUT)/5_2_route.def

source flow/top/setup.tcl
source flow/common/scan.tcl
source flow/top/scan.tcl
source flow/top/band.tcl
source flow/top/clamps.tcl
read_db $::env(TOP_OUT)/2_floorplan.odb
read_sdc $::env(TOP_SDC)
source $::env(TOP_RC_TCL)
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# the clamps and slice clock gates stay the cells that the RTL instantiates, which the UPF names
set_dont_touch [get_cells {u_clamp?.g_bit*.u_and u_clock_gate?.u_cell}]

# The channels take repeaters only, so registers and logic are fenced into the
# band, clear of the keep-out, until the design repair places the repeaters.
set block [ord::get_db_block]
set core [$block getCoreArea]
set slice_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set slice_bottom [expr {min($slice_bottom, [[$inst getBBox] yMin])}] }
}
set keep_box [[lindex [$block getBlockages] 0] getBBox]
set band [odb::dbRegion_create $block band]
$band setRegionType INCLUSIVE
odb::dbBox_create $band [$core xMin] [$core yMin] [$keep_box xMin] $slice_bottom
odb::dbBox_create $band [$keep_box xMin] [$keep_box yMax] [$core xMax] $slice_bottom
set band_cells [odb::dbGroup_create $band band_cells]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { $band_cells addInst $inst }
}

# first placement, for the chain order
global_placement -density $::env(TOP_PLACE_DENSITY) -random_seed $::env(TOP_SEED)

# four chains on clk and one on hclk. The RTL leaves the top's scan inputs
# unread and ties its scan outputs low on a single net, so each port gets
# its own net first.
foreach chain {16 17 18 19 20} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block "scan_chain_in_$chain"]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect [odb::dbNet_create $block "scan_chain_out_$chain"]
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
}
set clk_cells {}
set hclk_cells {}
foreach inst [scan_cells] {
    switch -- [clock_port $inst] {
        clk { lappend clk_cells $inst }
        hclk { lappend hclk_cells $inst }
        default { error "scan flop [$inst getName] has no clock port" }
    }
}
# the common stitch names its port buffers by the chain's place in each call, so they are renamed by port
set clk_lengths [scan_stitch $clk_cells {scan_in[16] scan_in[17] scan_in[18] scan_in[19]} \
    {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
foreach index {0 1 2 3} {
    [$block findInst scan_out_buffer_$index] rename scan_out_buffer_[expr {$index + 16}]
}
set hclk_lengths [scan_stitch $hclk_cells {scan_in[20]} {scan_out[20]}]
[$block findInst scan_out_buffer_0] rename scan_out_buffer_20
puts "scan: clk chains of [join $clk_lengths {, }] cells, hclk chain of $hclk_lengths"

# timing-driven placement with the chains in. Buffering is left to the design
# repair, which builds trees where the placer had strung chains of buffers.
global_placement -timing_driven -incremental -keep_resize_below_overflow 0 \
    -density $::env(TOP_PLACE_DENSITY) -random_seed $::env(TOP_SEED)
odb::dbGroup_destroy $band_cells
odb::dbRegion_destroy $band

# clamps under their slice pins before any repair can buffer a slice output
place_clamps

source flow/top/spares.tcl

# A buffer at every port but the clocks, which the tree takes. The clamps on
# the slices' scan outputs drive their ports directly, and their dont_touch
# would keep those port buffers out, so it is lifted for the call.
set port_clamps [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports scan_out*]] \
    -filter "direction == output"] -filter "ref_name == sg13g2_and2_1"]
unset_dont_touch $port_clamps
buffer_ports -inputs -outputs
set_dont_touch $port_clamps

# design repair, which also builds the scan_en and reset trees, then setup against ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup
keep_logic_in_band
detailed_placement
check_placement

# supply pins of the cells that stitching and repair added
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(TOP_OUT)/3_place.odb
write_def $::env(TOP_OUT)/3_place.def
write_verilog $::env(TOP_OUT)/3_place.v

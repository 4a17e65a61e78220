set stage_input 5_2_route.odb
source flow/top/open.tcl
source flow/common/extract.tcl
source flow/common/decap.tcl
source flow/common/noise_rules.tcl
set ::clock_tree_built 1
read_modes
set_mode layout
set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc read_extracted {prefix} {
    extract_corners_from_def $prefix [list $::env(TOP_TECH_LEF) $::env(TOP_CELL_LEF) $::env(TOP_SLICE_LEF)] \
        $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    foreach scene [sta::scenes] {
        set corner [lindex [split [$scene name] _] end]
        read_spef -corner [$scene name] ${prefix}_$corner.spef
    }
    read_modes
    set_mode layout
}

# Misses left on the extracted layout, or slack under the margins that cover
# sign-off's own extraction corners, are mended here in an incremental route.
# Only the plain fill is taken out for the new cells, because the decap was
# placed ahead of detailed routing and must stay where the router saw it. The
# route runs even with nothing to mend, since extraction drops the router's
# patches.
set setup_margin 0.05
set hold_margin 0.05
remove_plain_fill $fill
read_extracted $::env(TOP_OUT)/eco_before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
noise_apply_fixes $::env(NOISE_FIXES)
# Data edges are held to TOP_ECO_MAX_SLEW at the slow corner. Size-1 buffers
# of the earlier repairs drove up to 0.17 pF of wire into the slices' scan
# inputs with edges of 1.1 ns, and the crosstalk term then put 2.5 ns on one
# such path, more than the last repair could win back.
set_max_transition $::env(TOP_ECO_MAX_SLEW) [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set ::env(ECO_CROSSTALK_MARGIN) $::env(TOP_ECO_CROSSTALK_MARGIN)
set ::env(ECO_CROSSTALK_HOLD_MARGIN) $::env(TOP_ECO_CROSSTALK_HOLD_MARGIN)
source $::env(ECO_CROSSTALK_TCL)

# The repairs leave most outputs behind a chain of size-1 hold buffers, and
# the block's timing model of such a port lies up to 40 ps from its flat
# timing (make check-views). Every output whose driver is weaker than a
# fourth-size buffer gets one of its own at the pin.
set port_drivers 0
foreach port [all_outputs] {
    set driver ""
    foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
        if {[get_property $pin direction] eq "output"} {
            set driver [get_property [get_cells -of_objects $pin] ref_name]
        }
    }
    if {[regexp {^sg13g2_(buf_(4|8|16)|tie)} $driver]} {
        continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin [get_full_name $port]]] \
        -buffer_name port_driver -net_name port_net
    incr port_drivers
}
puts "port drivers added: $port_drivers"
detailed_placement
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(TOP_MIN_LAYER) -top_routing_layer $::env(TOP_MAX_LAYER) \
    -output_drc $::env(TOP_OUT)/reports/eco_drc.rpt -droute_end_iter 64
check_antennas -report_file $::env(TOP_OUT)/reports/antenna.rpt

filler_placement $fill
global_connect
check_placement
detailed_route -check_only -output_drc $::env(TOP_OUT)/reports/route_drc.rpt
write_db $::env(TOP_OUT)/5_3_eco.odb

read_extracted $::env(TOP_OUT)/eco_after
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

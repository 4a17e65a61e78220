source flow/common/kit.tcl
source flow/common/scan.tcl
set results $::env(RESULTS_DIR)

read_lefs
read_corners
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
define_modes
set_wire_values
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc snap {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# areas from the synthesized netlist
set cell_area 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [list [$inst getName] $inst]
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[dict exists $::scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $::scan_twins [$master getName]]]
        set cell_area [expr {$cell_area + [um [$twin getWidth]] * [um [$twin getHeight]] \
            - [um [$master getWidth]] * [um [$master getHeight]]}]
        incr flops
    }
}
set macros [lmap entry [lsort -dictionary -index 0 $macros] {lindex $entry 1}]
if {[llength $macros] != 4} {
    error "expected four SRAM macros, found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set macro_area [expr {4 * $macro_width * $macro_height}]

# each load of a constant gets its own tie cell
set tie_loads 0
set tie_area [expr {[um [[$db findMaster sg13g2_tielo] getWidth]] * [um [[$db findMaster sg13g2_tielo] getHeight]]}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr tie_loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
    }
    set cell_area [expr {$cell_area - $tie_area}]
}
set cell_area [expr {$cell_area + $tie_loads * $tie_area}]

# placement repair adds buffers and upsizes drivers before the utilization is
# judged, so the core is sized for that share on top of the netlist.
set repair_share 0.04
set placed_area [expr {$cell_area * (1 + $repair_share)}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($placed_area + $macro_area) / $utilization}]

# wires that leave each bank, one per distinct net on its signal pins
proc bank_bus {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[string match *CLK [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set constant 0
        foreach other [$net getITerms] {
            if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set constant 1 }
        }
        if {!$constant} { dict set nets [$net getName] 1 }
    }
    dict size $nets
}
set ports [llength [$block getBTerms]]
set bus {}
foreach inst $macros {
    lappend bus [bank_bus $inst]
}

# side margins carry the outer banks' buses past the inner macros, and the
# slice ports past the lower macros, half on each side, on Metal2 and Metal4.
# cells in the margins and the supply stacks under the straps leave about
# 35% of those tracks to through wires.
set vertical_pitch 0.48
set through_share 0.35
set north_wires [expr {[lindex $bus 0] / 2.0}]
set south_wires [expr {([lindex $bus 3] + $ports) / 2.0}]
set margin [snap [expr {max($north_wires, $south_wires) * $vertical_pitch / (2 * $through_share)}] 4.8]

# the outer banks' pin channels carry their buses to the margins on Metal3 and
# Metal5, and hold the rows of each bank's registers. At the channel ends the
# supply stacks down to the rails cut into those tracks, so only 30% of them
# count for the buses.
set horizontal_pitch 0.42
set channel_share 0.3
proc bank_cells_area {inst} {
    set seen {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 8} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst} { dict set seen [$cell getName] [$cell getMaster] }
        }
    }
    set area 0.0
    dict for {name master} $seen {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}
set row_height [um [[$db findMaster sg13g2_inv_1] getHeight]]
set core_width [expr {$macro_width + 2 * $margin}]
set channel 0.0
foreach index {0 3} {
    set wires [expr {[lindex $bus $index] / 2.0}]
    set tracks_height [expr {$wires * $horizontal_pitch / (2 * $channel_share)}]
    set rows_height [expr {[bank_cells_area [lindex $macros $index]] / ($core_width * $::env(PLACE_DENSITY))}]
    set channel [expr {max($channel, $tracks_height + $rows_height)}]
}
set channel [snap $channel $row_height]

set core_height [snap [expr {$core_area / $core_width}] $row_height]
set logic_height [expr {$core_height - 4 * $macro_height - 2 * $channel}]
if {$logic_height < 4 * $channel} {
    error "core of $core_height um leaves a logic region of $logic_height um"
}

# die and rows
set edge $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $edge}]
set die_height [expr {$core_height + 2 * $edge}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$edge $edge [expr {$edge + $core_width}] [expr {$edge + $core_height}]" \
    -site $::env(PLACE_SITE)
source flow/common/tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# macro column: two banks above the logic region with their pins down, two
# below it mirrored with their pins up. The outer ones face their pin channels.
set core [$block getCoreArea]
set x0 [expr {[um [$core xMin]] + $margin}]
set y0 [um [$core yMin]]
set y1 [um [$core yMax]]
set rows [list \
    [list [lindex $macros 0] R0 [expr {$y1 - $macro_height}]] \
    [list [lindex $macros 1] R0 [expr {$y1 - 2 * $macro_height - $channel}]] \
    [list [lindex $macros 2] MX [expr {$y0 + $macro_height + $channel}]] \
    [list [lindex $macros 3] MX $y0]]
foreach row $rows {
    lassign $row inst orient y
    place_macro -macro_name [$inst getName] -location [list $x0 $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# a tie cell beside every constant pin
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    repair_tie_fanout -separation 1 [lindex [get_lib_pins */[join $tie /]] 0]
}

# ports on the south edge, in the margins. Inputs to the accumulate pipeline
# and the commands face the top's input distribution in the west, results and
# status its result merge in the east.
set west {}
set east {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(res_|sts_|bist_|scan_out)} $name]} {
        lappend east $name
    } else {
        lappend west $name
    }
}
set x1 [expr {$x0 + $macro_width}]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set_io_pin_constraint -pin_names $west -region bottom:$core_x0-$x0
set_io_pin_constraint -pin_names $east -region bottom:$x1-$core_x1
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -exclude top:* -exclude left:* -exclude right:* \
    -exclude bottom:$x0-$x1

# scan flops in place of plain ones, before the grid
set swapped [scan_swap scan_en]

source flow/slice/pdn.tcl

# floorplan figures
set report [open $::env(REPORTS_DIR)/floorplan.rpt w]
puts $report [format "netlist cells %.0f um2 with scan and ties, placed estimate %.0f um2, macros %.0f um2" \
    $cell_area $placed_area $macro_area]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um (%.3f mm2)" \
    $die_width $die_height $core_width $core_height [expr {$core_width * $core_height / 1e6}]]
puts $report [format "side margins %.2f um, pin channels %.2f um, logic region %.2f um high" \
    $margin $channel $logic_height]
puts $report [format "utilization target %.1f%%, netlist at the floorplan %.1f%%" \
    $::env(CORE_UTILIZATION) [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "bank buses (wires) [join $bus { }], ports $ports, scan flops $swapped"
set tracks [expr {2 * floor($margin / $vertical_pitch)}]
foreach {place wires} [list "north margins beside the inner upper bank" $north_wires \
    "south margins beside the inner lower bank" $south_wires \
    "south margins beside the outer lower bank" [expr {$ports / 2.0}]] {
    puts $report [format "%s: %.0f wires a side in %.0f vertical tracks, %.0f%%" \
        $place $wires $tracks [expr {100 * $wires / $tracks}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/floorplan.rpt]

write_db $results/2_floorplan.odb

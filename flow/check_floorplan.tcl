# holds a placed design and the flow's settings to the floorplan and scan targets
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source flow/common/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc um {value} { expr {double($value) / $::dbu} }
proc check {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

# limits of the level
set limits [read [open $::env(CHECK_LIMITS)]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# utilization, cells and macros over the core
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set target $::env(CORE_UTILIZATION)
set tolerance $::env(CHECK_UTILIZATION_TOLERANCE)
check [expr {abs($utilization - $target) <= $tolerance}] \
    [format "utilization %.1f%% within %.1f of %.1f%%" $utilization $tolerance $target]

# routing layers of the flow and of the pins
set order {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend order [$layer getName] }
}
proc above {layer limit} { expr {[lsearch $::order $layer] > [lsearch $::order $limit]} }
check [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
    "signal routing ends on $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict set supply_layers $layer 1
            } elseif {[above $layer $top_layer]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
check [expr {[llength $high_pins] == 0}] "no signal pin above $top_layer [lrange $high_pins 0 4]"
check [expr {[dict keys $supply_layers] eq $top_supply_layer}] \
    "supply pins on [dict keys $supply_layers], the limit is $top_supply_layer"
set wire_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [above [[$shape getTechLayer] getName] $top_layer]} { dict set wire_layers [$net getName] 1 }
    }
}
check [expr {[dict size $wire_layers] == 0}] "no signal wire above $top_layer"

# every supply pin of every instance on a supply net
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supply }
    }
}
check [expr {$open_supply == 0}] "every cell and macro supply pin connected ($open_supply open)"

# each macro supply pin reached by vias from the straps above it
proc via_bottom {sbox} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
    [$via getBottomLayer] getName
}
foreach inst $macros {
    set box [$inst getBBox]
    set ports {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        dict incr ports "[[$iterm getNet] getName] [$layer getName]" [llength [[$iterm getMTerm] getMPins]]
    }
    dict for {key count} $ports {
        lassign $key name layer
        set vias 0
        foreach swire [[$block findNet $name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [via_bottom $sbox] ne $layer} continue
                if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] \
                    && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} { incr vias }
            }
        }
        check [expr {$vias >= $count}] "macro [$inst getName] $name: $vias vias on its $count $layer pins"
    }
}

# macros legal: inside the core, on the manufacturing grid, apart
set grid [expr {int(round([[[ord::get_db] getTech] getManufacturingGrid]))}]
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
    check [expr {$inside && $on_grid && $fixed}] "macro [$inst getName] inside the core, on the grid and fixed"
    foreach other $macros {
        if {$other eq $inst} continue
        set apart [expr {[$box xMax] <= [[$other getBBox] xMin] || [[$other getBBox] xMax] <= [$box xMin] \
            || [$box yMax] <= [[$other getBBox] yMin] || [[$other getBBox] yMax] <= [$box yMin]}]
        if {!$apart} { check 0 "macro [$inst getName] overlaps [$other getName]" }
    }
}

# slice: macro column, pin field, capture registers, scan chains
if {$::env(DESIGN_NAME) eq "hdm_slice"} {
    set column [lsort -integer -decreasing -index 0 [lmap inst $macros {list [[$inst getBBox] yMin] $inst}]]
    foreach entry $column orient {R0 R0 MX MX} place {"outer upper" "inner upper" "inner lower" "outer lower"} {
        set inst [lindex $entry 1]
        check [expr {[$inst getOrient] eq $orient}] "$place macro [$inst getName] in [$inst getOrient], planned $orient"
    }
    set x0 [lsort -unique [lmap inst $macros {[$inst getBBox] xMin}]]
    set x1 [lsort -unique [lmap inst $macros {[$inst getBBox] xMax}]]
    check [expr {[llength $x0] == 1 && [llength $x1] == 1}] "macros in one column"
    set west_margin [um [expr {[lindex $x0 0] - [$core xMin]}]]
    set east_margin [um [expr {[$core xMax] - [lindex $x1 0]}]]
    check [expr {abs($west_margin - $east_margin) < 0.5}] \
        [format "side margins %.2f and %.2f um alike" $west_margin $east_margin]

    # signal pins on the south edge, beside the macro column, inputs west, results east
    set misplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set west [expr {[$box xMax] <= [lindex $x0 0]}]
        set east [expr {[$box xMin] >= [lindex $x1 0]}]
        set wanted_east [regexp {^(res_valid|res_data|res_last|res_credit|sts_|bist_|scan_out)} [$bterm getName]]
        if {[$box yMin] != [$die yMin] || !($west || $east) || $wanted_east != $east} {
            lappend misplaced [$bterm getName]
        }
    }
    check [expr {[llength $misplaced] == 0}] "signal pins on the south edge in their margins [lrange $misplaced 0 4]"

    # each A_DOUT pin straight into a capture register beside it
    set far {}
    set worst 0.0
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
            set pin [$iterm getBBox]
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getInst] eq $inst} continue
                set flop [[$load getInst] getBBox]
                set distance [um [expr {abs(([$flop xMin] + [$flop xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) \
                    + abs(([$flop yMin] + [$flop yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
                set worst [expr {max($worst, $distance)}]
                if {[[$load getMTerm] getName] ne "D" || $distance > $::env(CHECK_CAPTURE_DISTANCE)} {
                    lappend far [[$load getInst] getName]
                }
            }
        }
    }
    check [expr {[llength $far] == 0}] [format "A_DOUT capture registers within %s um, farthest %.1f um %s" \
        $::env(CHECK_CAPTURE_DISTANCE) $worst [lrange $far 0 2]]

    # four chains from scan_in to scan_out, every scan cell once, lengths within one cell
    set chained {}
    set lengths {}
    for {set chain 0} {$chain < 4} {incr chain} {
        set order [scan_trace "scan_in\[$chain\]"]
        lappend lengths [llength $order]
        foreach inst $order { dict incr chained [$inst getName] }
        check [scan_reaches [lindex $order end] "scan_out\[$chain\]"] \
            "chain $chain of [llength $order] cells from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    set cells [scan_cells]
    set once [expr {[dict size $chained] == [llength $cells] && [lsort -unique [dict values $chained]] eq "1"}]
    check $once "all [llength $cells] scan cells on exactly one chain"
    set lengths [lsort -integer $lengths]
    check [expr {[lindex $lengths end] - [lindex $lengths 0] <= 1}] "chain lengths [join $lengths {, }] balanced"
}

puts "$failures failed"
if {$failures} { exit 1 }

read_lef $::env(TOP_TECH_LEF)
read_lef $::env(TOP_CELL_LEF)
read_lef $::env(TOP_SLICE_LEF)
read_def $::env(TOP_CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set failures 0
proc verdict {item ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Routed signal wires, read from the DEF itself because OpenROAD's Tcl has no
# way through a net's wire. Each segment or via point becomes {net layer x0 y0 x1 y1}
# in microns, grown on every side by half the layer's wire width.
proc routed_segments {path} {
    set segments {}
    set file [open $path]
    set in_nets 0
    set net ""
    while {[gets $file line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^NETS } $line]} { set in_nets 1 }
            continue
        }
        if {[regexp {^END NETS} $line]} break
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set net [string map {\\ {}} $name]
            continue
        }
        if {![regexp {(?:ROUTED|NEW) (\S+) (.*)} $line -> layer points]} continue
        set x ""
        set y ""
        set previous {}
        foreach {-> px py} [regexp -all -inline {\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)} $points] {
            if {$px ne "*"} { set x $px }
            if {$py ne "*"} { set y $py }
            set point [list [um $x] [um $y]]
            if {$previous eq ""} { set previous $point }
            lassign $previous x0 y0
            lassign $point x1 y1
            set half [expr {[[$::tech findLayer $layer] getWidth] / 2.0 / $::dbu}]
            lappend segments [list $net $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
            set previous $point
        }
    }
    close $file
    return $segments
}
set segments [routed_segments $::env(TOP_CHECK_DEF)]

# outline
set die [box_um [$block getDieArea]]
set width [lindex $die 2]
set height [lindex $die 3]
set aspect [expr {$width / $height}]
verdict outline [expr {abs($aspect - 1.3) <= 0.013}] [format "%.2f x %.2f um, %.4f to 1" $width $height $aspect]

# slices
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend slices [list [um [[$inst getBBox] xMin]] $inst] }
}
set slices [lmap entry [lsort -real -index 0 $slices] {lindex $entry 1}]
set names [lmap inst $slices {$inst getName}]
set orients [lsort -unique [lmap inst $slices {$inst getOrient}]]
set rows [lsort -unique [lmap inst $slices {[$inst getBBox] yMin}]]
verdict slices [expr {$names eq {u_slice0 u_slice1 u_slice2 u_slice3} && [llength $rows] == 1}] \
    "west to east: $names"
verdict slice_orientation [expr {$orients eq "R0"}] "orientations $orients"
set slice_boxes [lmap inst $slices {box_um [$inst getBBox]}]
set slice_bottom [lindex $slice_boxes 0 1]
set north_gap [tcl::mathfunc::max {*}[lmap box $slice_boxes {expr {$height - [lindex $box 3]}}]]
verdict slices_north [expr {$north_gap <= 40.0}] [format "%.2f um from the north edge at most" $north_gap]

# channels
set channels {}
foreach west [lrange $slice_boxes 0 2] east [lrange $slice_boxes 1 3] {
    lappend channels [expr {[lindex $east 0] - [lindex $west 2]}]
}
set widest [tcl::mathfunc::max {*}$channels]
verdict channels [expr {$widest <= 40.0 && [tcl::mathfunc::min {*}$channels] > 0}] \
    "[join [lmap channel $channels {format %.2f $channel}] { }] um"

# channels and margins beside the slices hold repeaters only
set stray {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[um [[$inst getBBox] yMin]] < $slice_bottom} continue
    if {![regexp {^sg13g2_(buf|inv|dlygate|antennanp|fill|decap)} $master]} { lappend stray "[$inst getName] ($master)" }
}
verdict channel_cells [expr {[llength $stray] == 0}] \
    "[llength $stray] cells other than repeaters beside the slices[expr {[llength $stray] ? ", first [lindex $stray 0]" : ""}]"

# keep-out at the southeast corner
set keepout [list [expr {$width - 350.0}] 0.0 $width 350.0]
set blocked 0
foreach blockage [$block getBlockages] {
    set box [box_um [$blockage getBBox]]
    if {[lindex $box 0] <= [lindex $keepout 0] && [lindex $box 1] <= 0 &&
        [lindex $box 2] >= $width && [lindex $box 3] >= 350.0} { set blocked 1 }
}
verdict keepout_placement $blocked [format "placement blockage over %.2f %.2f %.2f %.2f" {*}$keepout]
set layers_open {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getName] eq "TopMetal2"} continue
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        set box [box_um $box]
        if {[lindex $box 0] <= [lindex $keepout 0] && [lindex $box 1] <= 0 &&
            [lindex $box 2] >= $width && [lindex $box 3] >= 350.0} { set covered 1 }
    }
    if {!$covered} { lappend layers_open [$layer getName] }
}
verdict keepout_routing [expr {[llength $layers_open] == 0}] "layers open: [expr {$layers_open eq {} ? {none} : $layers_open}]"
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $keepout]} { lappend intruders [$inst getName] }
}
foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $keepout]} { lappend intruders [$row getName] }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getBottomLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] >= [[$tech findLayer TopMetal2] getRoutingLevel]} continue
            if {[overlaps [box_um $box] $keepout]} { lappend intruders "[$net getName] on [$layer getName]" }
        }
    }
}
foreach segment $segments {
    if {[overlaps [lrange $segment 2 5] $keepout]} { lappend intruders "[lindex $segment 0] wire" }
}
verdict keepout_empty [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells, rows or shapes inside, of [llength [$block getInsts]] cells and [llength $segments] routed segments[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"
set under [lmap box $slice_boxes {expr {[overlaps $box $keepout] ? 1 : 0}}]
verdict keepout_slices [expr {1 ni $under}] "overlap with slices $under"
set corridor [expr {$slice_bottom - 350.0}]
verdict corridor [expr {$corridor >= 100.0}] [format "%.2f um between the keep-out and slice 3" $corridor]

# on a routed layout, every result wire that reaches the keep-out's columns does so inside the corridor
set result_nets {}
foreach bterm [$block getBTerms] {
    if {[string match m_axis_* [$bterm getName]]} { lappend result_nets [[$bterm getNet] getName] }
}
set routed_results {}
set astray {}
foreach segment $segments {
    lassign $segment net layer x0 y0 x1 y1
    if {$net ni $result_nets} continue
    lappend routed_results $net
    if {$x1 > $width - 350.0 && ($y0 < 350.0 || $y1 > $slice_bottom)} { lappend astray $net }
}
if {[llength $routed_results]} {
    set astray [lsort -unique $astray]
    verdict corridor_routes [expr {[llength $astray] == 0}] \
        "[llength [lsort -unique $routed_results]] routed result nets, [llength $astray] outside the corridor east of x [format %.2f [expr {$width - 350.0}]][expr {[llength $astray] ? ", first [lindex $astray 0]" : ""}]"
}

# pin sides
proc pin_side {bterm} {
    set box [box_um [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]]
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    set gaps [list [expr {$x}] [expr {$::width - $x}] [expr {$y}] [expr {$::height - $y}]]
    set side [lindex {west east south north} [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]]
    list $side $x $y
}
set north_window [list [lindex $slice_boxes 1 2] [lindex $slice_boxes 2 0]]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_side $bterm] side x y
    if {[string match s_axis_* $name]} {
        set ok [expr {$side eq "west" && $y < $slice_bottom}]
    } elseif {[string match m_axis_* $name]} {
        set ok [expr {$side eq "east" && $y > 350.0 && $y < $slice_bottom}]
    } elseif {[string match ahb_* $name] || $name in {hclk hresetn gate_strobe gate_pulse pwr_good}} {
        set ok [expr {$side eq "north" && $x >= [lindex $north_window 0] && $x <= [lindex $north_window 1]}]
    } elseif {$name eq "clk"} {
        set ok [expr {$side eq "south" && abs($x - $width / 2) <= 5.0}]
    } else {
        set ok [expr {$side eq "south" && $x < $width - 350.0}]
    }
    if {!$ok} { lappend misplaced [format "%s (%s %.1f %.1f)" $name $side $x $y] }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] misplaced[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}]"

# routing layers: signals up to TopMetal1, supplies on TopMetal2 only above that
set top_signal [[$tech findLayer TopMetal1] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} { lappend high [$bterm getName] }
        }
    }
}
foreach segment $segments {
    lassign $segment net layer
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level > $top_signal && [[$block findNet $net] getSigType] ni {POWER GROUND}} { lappend high $net }
}
verdict routing_layers [expr {[llength $high] == 0 && $::env(TOP_MAX_LAYER) eq "TopMetal1"}] \
    "top signal layer $::env(TOP_MAX_LAYER), [llength $high] signal shapes above it"

# TopMetal2 lines over 5 um wide keep 5 um to lines that run beside them for over 50 um
set lines {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            lappend lines [box_um $box]
        }
    }
}
set close {}
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $lines $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $lines $j] bx0 by0 bx1 by1
        set wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > 5.0 || min($bx1 - $bx0, $by1 - $by0) > 5.0}]
        if {!$wide} continue
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {($gap_y > 0 && $gap_y < 5.0 && $run_x > 50.0) || ($gap_x > 0 && $gap_x < 5.0 && $run_y > 50.0)} {
            lappend close [format "(%.1f %.1f) and (%.1f %.1f)" $ax0 $ay0 $bx0 $by0]
        }
    }
}
verdict topmetal2_spacing [expr {[llength $close] == 0}] \
    "$count lines, [llength $close] pairs closer than 5 um[expr {[llength $close] ? ", first [lindex $close 0]" : ""}]"

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]

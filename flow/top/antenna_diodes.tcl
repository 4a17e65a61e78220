# Nets that cross a slice edge are judged by the router only through the
# slice abstract's summary antenna figures, and sign-off does not judge them,
# so a top wire into a slice pin, or from a slice output to a gate in the top,
# could break the rule in the merged layout unseen. Each slice input pin, and
# each gate that a slice output drives, gets an sg13g2_antennanp beside it.
# The diodes sit on VDD with the rest of the top. The top holds the slice
# inputs low while the slices are off, and a slice output cannot rise above
# its own dead rail, so the diodes stay reverse biased.

# pins that want a diode, as {net iterm side}, where side is the slice edge
# of an input pin, or "gate" for a gate that a slice drives
proc slice_diode_targets {block} {
    set targets {}
    foreach slice [$block getInsts] {
        if {![[$slice getMaster] isBlock]} continue
        set outline [$slice getBBox]
        foreach iterm [$slice getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] -> x y
                set gaps [list south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}] \
                    west [expr {$x - [$outline xMin]}] east [expr {[$outline xMax] - $x}]]
                lappend targets [list $net $iterm [lindex [lsort -stride 2 -index 1 -real $gaps] 0]]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne "sg13g2_antennanp"} {
                        lappend targets [list $net $load gate]
                    }
                }
            }
        }
    }
    return $targets
}

# nearest row to a point, and the site on it closest to x
proc diode_spot {block x y width} {
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {max(0, [$box xMin] - $x, $x + $width - [$box xMax]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row] }
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    return [list $x [$box yMin] [$row getOrient]]
}

# distance in um from a pin to the nearest diode on its net, empty if none
proc diode_distance {net iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pin [$iterm getBBox]
    set nearest ""
    foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
        set diode [[$other getInst] getBBox]
        set dx [expr {max(0, [$pin xMin] - [$diode xMax], [$diode xMin] - [$pin xMax])}]
        set dy [expr {max(0, [$pin yMin] - [$diode yMax], [$diode yMin] - [$pin yMax])}]
        set distance [expr {double($dx + $dy) / $dbu}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    return $nearest
}

# Every pin must have a diode on its net within reach, also after the
# repairs, which could split a net between a pin and its diode.
proc check_slice_diodes {reach} {
    set farthest 0
    set farthest_pin ""
    set failed {}
    set targets [slice_diode_targets [ord::get_db_block]]
    foreach target $targets {
        lassign $target net iterm
        set nearest [diode_distance $net $iterm]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$nearest eq "" || $nearest > $reach} {
            lappend failed $name
        } elseif {$nearest > $farthest} {
            set farthest $nearest
            set farthest_pin $name
        }
    }
    puts [format "antenna diodes: %d slice pins and gates, farthest diode %.1f um from %s" \
        [llength $targets] $farthest $farthest_pin]
    if {[llength $failed] > 0} {
        error "antenna diodes: [llength $failed] pins without a diode within $reach um, first [lindex $failed 0]"
    }
}

# A diode just outside the slice edge at each input, and east of each gate,
# for every pin that has none on its net within reach. The repairs can put a
# buffer between a pin and its diode, so this runs again after them.
proc place_slice_diodes {reach} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    set row_box [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
    set placed 0
    foreach target [slice_diode_targets $block] {
        lassign $target net iterm side
        set nearest [diode_distance $net $iterm]
        if {$nearest ne "" && $nearest <= $reach} continue
        set pin [$iterm getBBox]
        set outline [[$iterm getInst] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
        set y [$pin yMin]
        switch $side {
            south { set y [expr {[$outline yMin] - $row_height}] }
            north { set y [$outline yMax] }
            west { set x [expr {[$outline xMin] - $width - $row_height}] }
            east { set x [expr {[$outline xMax] + $row_height}] }
            gate { set x [$outline xMax]; set y [$outline yMin] }
        }
        set inst [odb::dbInst_create $block $master slice_diode_$::diode_count]
        # the clamps' input nets are kept from repair, and a diode is the one load they may gain
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm A] connect $net
        $net setDoNotTouch $kept
        lassign [diode_spot $block $x $y $width] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr ::diode_count
        incr placed
    }
    puts "antenna diodes: $placed placed"
}

set diode_reach 50
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match slice_diode_* [$inst getName]]} {
        error "antenna diodes: [$inst getName] is already placed"
    }
}
set diode_count 0
place_slice_diodes $diode_reach

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
check_placement
check_slice_diodes $diode_reach

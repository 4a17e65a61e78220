source flow/common/decap_cells.tcl

proc decap_cell {name} {
    expr {[dict exists $::decap_cells $name]}
}

# Decap cells in the free sites of the rows inside BOXES and outside AVOID
# (um), before detailed routing, so that the router sees their Metal1. KEEP
# sites stay free beside every other cell for later repairs. Where the boxes
# hold more than TARGET_FF, each gap is filled to the same share. Gives the
# capacitance placed, in fF.
proc place_decap {boxes target_ff keep {avoid {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set masters {}
    foreach name [lsort -decreasing [dict keys $::decap_cells]] {
        lappend masters [$db findMaster $name]
    }

    # occupied spans of each row, keyed by the row's bottom edge
    set rows {}
    foreach row [$block getRows] {
        dict lappend rows [[$row getBBox] yMin] $row
    }
    set taken {}
    set obstacles {}
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            dict lappend taken [$box yMin] [list [expr {[$box xMin] - $keep * $site}] [expr {[$box xMax] + $keep * $site}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $avoid {
        lappend obstacles [lmap value $box {expr {round($value * $dbu)}}]
    }
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        foreach y [dict keys $rows] {
            if {$y < $y0 || $y >= $y1} continue
            dict lappend taken $y [list $x0 $x1]
        }
    }

    # free gaps inside the boxes, snapped to the sites
    set gaps {}
    foreach y [dict keys $rows] {
        foreach row [dict get $rows $y] {
            set row_box [$row getBBox]
            set spans {}
            foreach box $boxes {
                lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
                if {$y < $y0 || [$row_box yMax] > $y1} continue
                set x0 [expr {max($x0, [$row_box xMin])}]
                set x1 [expr {min($x1, [$row_box xMax])}]
                if {$x1 > $x0} { lappend spans [list $x0 $x1] }
            }
            if {![llength $spans]} continue
            set merged {}
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span x0 x1
                if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
                    lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
                } else {
                    lappend merged $span
                }
            }
            set occupied [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
            foreach span $merged {
                lassign $span start end
                foreach piece $occupied {
                    lassign $piece left right
                    if {$right <= $start || $left >= $end} continue
                    if {$left > $start} { lappend gaps [list $row $start $left] }
                    set start [expr {max($start, $right)}]
                }
                if {$end > $start} { lappend gaps [list $row $start $end] }
            }
        }
    }
    set placed_gaps {}
    foreach gap $gaps {
        lassign $gap row start end
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set first [expr {int(ceil(double($start - $origin) / $site))}]
        set last [expr {int(floor(double($end - $origin) / $site))}]
        if {$last - $first < [[lindex $masters end] getWidth] / $site} continue
        lappend placed_gaps [list $row $first $last]
    }

    # Each gap takes whole cells up to its share, which falls short of the
    # share itself, so the share is raised until the cells reach the target.
    set share 1.0
    if {[lindex [fill_gaps $placed_gaps $masters 1.0 0] 1] > $target_ff} {
        set low 0.0
        for {set step 0} {$step < 16} {incr step} {
            set middle [expr {($low + $share) / 2}]
            if {[lindex [fill_gaps $placed_gaps $masters $middle 0] 1] >= $target_ff} {
                set share $middle
            } else {
                set low $middle
            }
        }
    }

    # Decap is laid as fixed. The repairs after routing legalize around it,
    # where placed decap had let them shift thousands of cells.
    lassign [fill_gaps $placed_gaps $masters $share 1] count total
    puts [format "decap: %d cells, %.1f pF estimated, %.0f%% of the free sites in the boxes" \
        $count [expr {$total / 1000.0}] [expr {100 * $share}]]
    return $total
}

# whole decap cells from the left of each gap up to its share of the sites,
# created only with CREATE; gives the count and the capacitance in fF
proc fill_gaps {gaps masters share create} {
    set block [ord::get_db_block]
    set index 0
    set count 0
    set total 0.0
    foreach gap $gaps {
        lassign $gap row first last
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set free [expr {int(floor(($last - $first) * $share))}]
        set x [expr {$origin + $first * $site}]
        foreach master $masters {
            set sites [expr {[$master getWidth] / $site}]
            while {$free >= $sites} {
                if {$create} {
                    while {[$block findInst DECAP_$index] ne "NULL"} { incr index }
                    set inst [odb::dbInst_create $block $master DECAP_$index]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x [[$row getBBox] yMin]
                    $inst setPlacementStatus FIRM
                }
                set x [expr {$x + $sites * $site}]
                set free [expr {$free - $sites}]
                set total [expr {$total + [dict get $::decap_cells [$master getName] capacitance_ff]}]
                incr count
            }
        }
    }
    list $count $total
}

# plain fill only, where remove_fillers would take the decap cells too
proc remove_plain_fill {masters} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "fill removed: $removed"
}

# counts, capacitance and leakage of the decap cells, and each one's supplies
proc report_decap {power ground corner} {
    set counts {}
    set capacitance 0.0
    set leakage 0.0
    set area 0.0
    set wrong {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![decap_cell $name]} continue
        dict incr counts $name
        set capacitance [expr {$capacitance + [dict get $::decap_cells $name capacitance_ff]}]
        set leakage [expr {$leakage + [dict get $::decap_cells $name leakage_nw_$corner]}]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        foreach {pin net} [list VDD $power VSS $ground] {
            set iterm [$inst findITerm $pin]
            set actual [expr {[$iterm getNet] eq "NULL" ? "none" : [[$iterm getNet] getName]}]
            if {$actual ne $net} { lappend wrong "[$inst getName] $pin on $actual" }
        }
    }
    dict for {name count} $counts {
        puts [format "decap: %-16s %6d" $name $count]
    }
    puts [format "decap: capacitance %.1f pF (estimate), area %.0f um2, leakage %.2f uW at %s" \
        [expr {$capacitance / 1000.0}] $area [expr {$leakage / 1000.0}] $corner]
    foreach item [lrange $wrong 0 9] {
        puts "decap: wrong supply, $item"
    }
    puts "decap: [llength $wrong] supply pins off $power and $ground"
    return [llength $wrong]
}

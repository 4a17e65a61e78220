# cells that share a small net with a macro pin belong to its bank
proc bank_cells {macro} {
    set cells {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 8} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $macro && ![[$cell getMaster] isBlock]} { dict set cells [$cell getName] $cell }
        }
    }
    dict values $cells
}

# clock buffers whose every load is a register of the group
proc bank_leaf_buffers {group} {
    set members {}
    foreach inst [$group getInsts] {
        dict set members [$inst getName] 1
    }
    set buffers {}
    foreach inst [$group getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        foreach driver [[$clock getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set buffer [$driver getInst]
            if {[$buffer getGroup] ne "NULL" || [dict exists $buffers [$buffer getName]]} continue
            set inside 1
            foreach load [[$clock getNet] getITerms] {
                if {$load ne $driver && ![dict exists $members [[$load getInst] getName]]} { set inside 0 }
            }
            if {$inside} { dict set buffers [$buffer getName] $buffer }
        }
    }
    dict values $buffers
}

# x of the macro pins and band cells that a cell connects to
proc anchor_x {cell macro band} {
    set total 0
    set count 0
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $cell} continue
            if {$inst eq $macro} {
                set box [$other getBBox]
            } elseif {[$inst getGroup] ne "NULL"} {
                set box [$inst getBBox]
                if {[$box yMin] < [$band yMin] || [$box yMax] > [$band yMax]} continue
            } else {
                continue
            }
            incr total [expr {([$box xMin] + [$box xMax]) / 2}]
            incr count
        }
    }
    if {!$count} { return "" }
    expr {$total / $count}
}

# Repairs replace tie cells and add buffers and delay cells on the macro
# pins, and the tree adds leaf buffers for the bank's registers. None of them
# join the bank's group, so legalization pushes them into the side margins,
# and their wires then crowd the ends of the outer pin channels. Each new one
# is added to its bank and moved into its band, beside what it connects to,
# before the next legalization.
proc keep_bank_cells {} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [list [[$inst getBBox] yMin] $inst] }
    }
    set macros [lmap entry [lsort -integer -decreasing -index 0 $macros] {lindex $entry 1}]
    set moved 0
    set joined 0
    foreach macro $macros bank {0 1 2 3} {
        set group [$block findGroup bank_cells_$bank]
        if {$group eq "NULL"} {
            error "no group bank_cells_$bank"
        }
        set band [lindex [[$group getRegion] getBoundaries] 0]
        foreach cell [concat [bank_cells $macro] [bank_leaf_buffers $group]] {
            if {[$cell getGroup] eq "NULL"} {
                $group addInst $cell
                incr joined
            }
            if {[$cell getPlacementStatus] in {FIRM LOCKED COVER}} continue
            set box [$cell getBBox]
            if {[$box yMin] >= [$band yMin] && [$box yMax] <= [$band yMax]} continue
            set width [[$cell getMaster] getWidth]
            set x [anchor_x $cell $macro $band]
            if {$x eq ""} { set x [$box xMin] }
            set x [expr {min(max($x - $width / 2, [$band xMin]), [$band xMax] - $width)}]
            $cell setLocation $x [expr {([$band yMin] + [$band yMax]) / 2}]
            incr moved
        }
    }
    puts "bank cells: $joined joined their groups, $moved moved into their bands"
}

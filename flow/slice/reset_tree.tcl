# rst_n reaches some 1,800 reset pins spread over the whole column. Buffered
# for load and slew alone, and repaired against ideal clocks, it became a chain
# of 30 to 40 buffers along the column, which left recovery 0.02 ns short after
# routing. The net is therefore built here as a tree: the loads are split by
# location into groups of at most eight, each group gets a buffer at its centre,
# and the buffers are grouped the same way until eight or fewer remain.

# buffers that the earlier repairs put below a net
proc reset_buffers {net found} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        if {[dict exists $found [$inst getName]]} continue
        dict set found [$inst getName] 1
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set found [reset_buffers [$pin getNet] $found]
            }
        }
    }
    return $found
}

# groups of at most eight pins, by halving along the longer side at the median
proc reset_groups {points} {
    if {[llength $points] <= 8} {
        return [list $points]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    concat [reset_groups [lrange $sorted 0 [expr {$half - 1}]]] [reset_groups [lrange $sorted $half end]]
}

proc build_reset_tree {port cells} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set root [[$block findBTerm $port] getNet]

    # the buffer beside the port stays, and everything below it goes
    set driver $root
    foreach iterm [$root getITerms] {
        if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin isOutputSignal]} { set driver [$pin getNet] }
            }
        }
    }
    set old [dict keys [reset_buffers $driver {}]]
    if {[llength $old] > 0} {
        remove_buffers {*}$old
    }
    set driver [[$block findBTerm $port] getNet]
    foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin isOutputSignal]} { set driver [$pin getNet] }
            }
        }
    }

    set level 0
    set added 0
    while {[llength [$driver getITerms]] > 9} {
        set points {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend points [list [$iterm getName] $x $y]
        }
        set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
        set index 0
        foreach group [reset_groups $points] {
            set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group] / double($dbu)}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group] / double($dbu)}]
            set pins [lmap point $group {sta::find_pin [lindex $point 0]}]
            insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
                -buffer_name reset_tree_${level}_$index -net_name reset_tree_${level}_$index
            incr index
            incr added
        }
        incr level
    }
    puts "reset tree: [llength $old] buffers removed, $added added in $level levels"
}

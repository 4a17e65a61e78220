# rst_n reaches some 1,800 reset pins over the whole column. Left to the
# repairs, its tree grew into chains of up to 26 buffers, most of them cures
# against crosstalk and timing repair on the recovery path. The tree is built
# here by location and its nets and buffers are marked dont_touch, which the
# database keeps, so that no later stage rebuffers it.
#
# Each level gives every load exactly one driver, so that all pins sit at the
# same depth. A load that joins no group within RESET_TREE_MAX_WIRE gets a
# repeater that far towards the port, so that the levels close in on it.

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

# estimated Steiner length in um of points {name x y cap}
proc reset_wire {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::reset_dbu}]
    expr {$span * (1.0 + 0.08 * max(0, [llength $points] - 3))}
}

proc reset_groups {points} {
    if {[llength $points] == 1 ||
        ([llength $points] <= $::env(RESET_TREE_FANOUT) && [reset_wire $points] <= $::env(RESET_TREE_MAX_WIRE))} {
        return [list $points]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    concat [reset_groups [lrange $sorted 0 [expr {$half - 1}]]] [reset_groups [lrange $sorted $half end]]
}

# smallest cell for the group's wire and pins
proc reset_cell {points} {
    set load [expr {[reset_wire $points] * $::env(RESET_TREE_WIRE_CAP)}]
    foreach point $points {
        set load [expr {$load + [lindex $point 3]}]
    }
    foreach cell $::env(RESET_TREE_CELLS) {
        regexp {_(\d+)$} $cell -> drive
        if {$load <= $drive * $::env(RESET_TREE_LOAD_PER_DRIVE)} {
            return $cell
        }
    }
    return $cell
}

proc reset_input_cap {cell pin} {
    if {![dict exists $::reset_caps $cell/$pin]} {
        dict set ::reset_caps $cell/$pin [expr {1000.0 * [get_property [lindex [get_lib_pins */$cell/$pin] 0] capacitance]}]
    }
    dict get $::reset_caps $cell/$pin
}

proc reset_port_driver {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "reset tree: $port has no buffer beside its pin"
}

proc build_reset_tree {port} {
    set block [ord::get_db_block]
    set ::reset_dbu [$block getDbUnitsPerMicron]
    set ::reset_caps {}

    # the buffer beside the port stays, and everything below it goes
    set port_buffer [reset_port_driver $block $port]
    set driver [[$port_buffer findITerm X] getNet]
    set old [dict keys [reset_buffers $driver {}]]
    if {[llength $old] > 0} {
        remove_buffers {*}$old
    }
    set port_buffer [reset_port_driver $block $port]
    set driver [[$port_buffer findITerm X] getNet]
    lassign [$port_buffer getLocation] port_x port_y

    set points {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set cell [[[$iterm getInst] getMaster] getName]
        lappend points [list [$iterm getName] $x $y [reset_input_cap $cell [[$iterm getMTerm] getName]]]
    }
    set pins [llength $points]
    set step [expr {$::env(RESET_TREE_MAX_WIRE) * $::reset_dbu}]

    # levels, until the port's buffer can drive what is left
    set level 0
    set nets {}
    set insts {}
    while {[llength $points] > $::env(RESET_TREE_FANOUT) ||
        [reset_wire [concat $points [list [list port $port_x $port_y 0]]]] > $::env(RESET_TREE_MAX_WIRE)} {
        set next {}
        set index 0
        foreach group [reset_groups $points] {
            if {[llength $group] == 1} {
                lassign [lindex $group 0] name x y
                set distance [expr {abs($port_x - $x) + abs($port_y - $y)}]
                set share [expr {min(1.0, $step / max(1.0, double($distance)))}]
                set x [expr {round($x + ($port_x - $x) * $share)}]
                set y [expr {round($y + ($port_y - $y) * $share)}]
            } else {
                set center_x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
                set center_y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
                set nearest [lindex [lsort -real -index 0 [lmap point $group {
                    list [expr {abs([lindex $point 1] - $center_x) + abs([lindex $point 2] - $center_y)}] {*}[lrange $point 1 2]
                }]] 0]
                lassign $nearest -> x y
            }
            set cell [reset_cell [concat $group [list [list buffer $x $y 0]]]]
            set load_pins [lmap point $group {sta::find_pin [lindex $point 0]}]
            set name reset_tree_${level}_$index
            set inst [insert_buffer -buffer_cell $cell -load_pins $load_pins \
                -location [list [expr {$x / double($::reset_dbu)}] [expr {$y / double($::reset_dbu)}]] \
                -buffer_name $name -net_name $name]
            if {![string match *dbInst* $inst]} {
                set inst [$block findInst [get_full_name $inst]]
            }
            lappend insts $inst
            lappend nets [[$inst findITerm X] getNet]
            lappend next [list "[$inst getName]/A" $x $y [reset_input_cap $cell A]]
            incr index
        }
        set points $next
        puts "reset tree: level $level, [llength $next] buffers"
        incr level
        if {$level > 20} {
            error "reset tree: no tree within 20 levels"
        }
    }
    set port_cell [reset_cell [concat $points [list [list port $port_x $port_y 0]]]]
    replace_cell [get_cells [$port_buffer getName]] $port_cell

    # the tree as built: nets, buffers, the port's buffer and the port's own net
    set_dont_touch [get_nets [lmap net [concat $nets [list $driver [[$block findBTerm $port] getNet]]] {$net getName}]]
    set_dont_touch [get_cells [lmap inst [concat $insts [list $port_buffer]] {$inst getName}]]
    odb::dbIntProperty_create $block reset_tree_levels $level
    puts "reset tree: [llength $old] buffers removed, [llength $insts] added in $level levels for $pins pins,\
        [$port_buffer getName] resized to $port_cell"
}

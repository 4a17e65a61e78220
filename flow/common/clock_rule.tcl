# The team holds a clock net's rms current to the DC limit of its drawn metal
# and cuts. The kit's vias have one or two cuts and the router draws one, so
# a clock net must stay under one cut's limit: its charge per edge is kept
# small by splitting heavily loaded nets of the tree. A non-default rule of
# wide wires does not serve here, since the router keeps single-cut vias on
# it and the wider wire adds capacitance.

proc clock_rule_current_ma {net period volts} {
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} { return 0.0 }
    set capacitance [$sta_net capacitance [sta::cmd_scene] max]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    if {$driver eq ""} {
        set driver [get_ports [[lindex [$net getBTerms] 0] getName]]
    }
    set slew [expr {1e-9 * [tcl::mathfunc::min [get_property $driver slew_min_rise] [get_property $driver slew_min_fall]]}]
    if {$slew <= 0} { return 0.0 }
    expr {$capacitance * $volts * sqrt(8.0 / ($period * 3.0 * $slew)) * 1e3}
}

proc clock_rule_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
        lappend loads $iterm
    }
    return $loads
}

proc clock_rule_is_leaf {net} {
    foreach iterm [clock_rule_loads $net] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} { return 1 }
        if {[$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL"} { return 1 }
    }
    return 0
}

proc clock_rule_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# every net of each clock's tree below its port, with the clock's period
proc clock_rule_tree {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock [all_clocks] {
        set period [expr {[get_property $clock period] * 1e-9}]
        foreach source [get_property $clock sources] {
            if {![$source is_top_level_port]} continue
            set queue [list [[$block findBTerm [get_full_name $source]] getNet]]
            while {[llength $queue]} {
                set net [lindex $queue 0]
                set queue [lrange $queue 1 end]
                if {[dict exists $nets [$net getName]]} continue
                dict set nets [$net getName] [list $net $period]
                if {[clock_rule_is_leaf $net]} continue
                foreach iterm [clock_rule_loads $net] {
                    foreach output [[$iterm getInst] getITerms] {
                        if {![$output isOutputSignal]} continue
                        set next [$output getNet]
                        if {$next ne "NULL" && [$next getSigType] eq "CLOCK"} { lappend queue $next }
                    }
                }
            }
        }
    }
    return $nets
}

# Each half of the loads, split along the longer side of their spread, gets
# a buffer of its own two thirds of the way from the driver to them. Every
# load moves one stage down, and the driver's own input keeps its load.
proc split_clock_net {net index master} {
    set block [ord::get_db_block]
    set driver [clock_rule_driver $net]
    set points [clock_rule_points $net]
    set half [expr {[llength $points] / 2}]
    set parts [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
    set sides {a b}
    set reach 2
    if {[llength $points] == 1} {
        # a lone load gets a repeater halfway along its wire
        set parts [list $points]
        set sides {a}
        set reach 1
    }
    if {$driver ne ""} {
        lassign [$driver getLocation] driver_x driver_y
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set driver_x [$box xMin]
        set driver_y [$box yMin]
    }
    foreach part $parts side $sides {
        set buffer [odb::dbInst_create $block $master clock_split_${index}_$side]
        set part_net [odb::dbNet_create $block clock_split_net_${index}_$side]
        $part_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $part_net
        set x 0
        set y 0
        foreach point $part {
            set iterm [lindex $point 0]
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $part_net
            $load setDoNotTouch $kept
            incr x [lindex $point 1]
            incr y [lindex $point 2]
        }
        set count [llength $part]
        $buffer setLocation {*}[clock_rule_free_point $driver_x $driver_y [expr {$x / $count}] [expr {$y / $count}] \
            [expr {double($reach) / ($reach + 1)}] [$master getHeight]]
        $buffer setPlacementStatus PLACED
        clock_rule_join_fence $buffer $part_net
    }
}

# The point a share of the way from a driver to its loads' centre, straight
# or along either bend of an L route, that lies off the macros. In the slice
# a trunk to a bank's SRAM runs past the next bank's SRAM, and a repeater
# put on the straight line's middle sat on that macro: the legalizer moved it
# back beside the driver, 820 um from its load.
proc clock_rule_free_point {driver_x driver_y x y share height} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }
    set span_x [expr {abs($x - $driver_x)}]
    set span_y [expr {abs($y - $driver_y)}]
    set step_x [expr {$x >= $driver_x ? 1 : -1}]
    set step_y [expr {$y >= $driver_y ? 1 : -1}]
    set along [expr {$share * ($span_x + $span_y)}]
    set points [list [list [expr {round($driver_x + $share * ($x - $driver_x))}] [expr {round($driver_y + $share * ($y - $driver_y))}]]]
    # across first, then along; and along first, then across
    lappend points [expr {$along <= $span_x ? [list [expr {round($driver_x + $step_x * $along)}] $driver_y]
                                            : [list $x [expr {round($driver_y + $step_y * ($along - $span_x))}]]}]
    lappend points [expr {$along <= $span_y ? [list $driver_x [expr {round($driver_y + $step_y * $along)}]]
                                            : [list [expr {round($driver_x + $step_x * ($along - $span_y))}] $y]}]
    foreach point $points {
        lassign $point px py
        set blocked 0
        foreach box $macros {
            if {$px >= [$box xMin] && $px <= [$box xMax] && $py + $height >= [$box yMin] && $py <= [$box yMax]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} { return $point }
    }
    return [lindex $points 0]
}

# half perimeter of the box around a net's driver and loads, in microns
proc clock_rule_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} { return 0.0 }
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])
          / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# A driver whose loads all lie in one fence joins it, since the legalizer
# would keep it outside, as far from them as the fence is long.
proc clock_rule_join_fence {driver net} {
    if {[$driver getGroup] ne "NULL"} return
    set groups {}
    foreach iterm [clock_rule_loads $net] {
        set group [[$iterm getInst] getGroup]
        if {$group eq "NULL"} return
        dict set groups [$group getName] $group
    }
    if {[dict size $groups] == 1} {
        [lindex [dict values $groups] 0] addInst $driver
    }
}

# a copy of the driver on the same input takes the far half of the loads,
# two thirds of the way from the driver to them, so no load gains a stage
proc copy_clock_driver {net index} {
    set block [ord::get_db_block]
    set driver [clock_rule_driver $net]
    set points [clock_rule_points $net]
    set half [expr {[llength $points] / 2}]
    set input ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input [$iterm getNet]
            set input_pin [[$iterm getMTerm] getName]
        }
        if {[$iterm isOutputSignal]} { set output_pin [[$iterm getMTerm] getName] }
    }
    set copy [odb::dbInst_create $block [$driver getMaster] clock_copy_$index]
    set copy_net [odb::dbNet_create $block clock_copy_net_$index]
    $copy_net setSigType CLOCK
    [$copy findITerm $input_pin] connect $input
    [$copy findITerm $output_pin] connect $copy_net
    set x 0
    set y 0
    foreach point [lrange $points $half end] {
        set iterm [lindex $point 0]
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $copy_net
        $load setDoNotTouch $kept
        incr x [lindex $point 1]
        incr y [lindex $point 2]
    }
    set count [expr {[llength $points] - $half}]
    lassign [$driver getLocation] driver_x driver_y
    $copy setLocation [expr {($driver_x + 2 * $x / $count) / 3}] [expr {($driver_y + 2 * $y / $count) / 3}]
    $copy setPlacementStatus PLACED
    clock_rule_join_fence $copy $copy_net
}

# loads with their places, sorted along the longer side of their spread
proc clock_rule_points {net} {
    set points {}
    foreach iterm [clock_rule_loads $net] {
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    lsort -integer -index $axis $points
}

# nets from each clock port along single loads up to the first that branches
proc clock_rule_trunk {} {
    set block [ord::get_db_block]
    set trunk {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {![$source is_top_level_port]} continue
            set net [[$block findBTerm [get_full_name $source]] getNet]
            while {1} {
                dict set trunk [$net getName] 1
                set loads [clock_rule_loads $net]
                if {[llength $loads] != 1} break
                set next ""
                foreach iterm [[[lindex $loads 0] getInst] getITerms] {
                    if {[$iterm isOutputSignal]} { set next [$iterm getNet] }
                }
                if {$next eq "" || $next eq "NULL"} break
                set net $next
            }
        }
    }
    return $trunk
}

# A net is split where its estimated rms current is over threshold_ma, or
# where it spans more than max_span_um, since a long clock wire behind a
# driver small enough for the current rule picks up too much noise. A net
# above every sink of its tree or of a tap (the trunk, and nets whose driver
# matches one of root_drivers) gets buffers under it, since all its sinks gain
# the same stage and the taps are evened out later. Any other net gets a
# copy of its driver, so the tree keeps its balance, and the copy's input net
# is judged again in the next pass.
# names of new cells count on over every call, and over sessions from the
# highest number that the layout already holds
if {![info exists ::clock_rule_index]} {
    set ::clock_rule_index 0
}
proc clock_rule_next_index {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_(?:copy|split)_(\d+)} [$inst getName] -> number] && $number > $::clock_rule_index} {
            set ::clock_rule_index $number
        }
    }
    incr ::clock_rule_index
}

proc split_clock_nets {threshold_ma max_span_um volts passes master root_drivers {roots_only 0}} {
    set buffer_master [[ord::get_db] findMaster $master]
    set total 0
    set buffered {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics -placement
        set trunk [clock_rule_trunk]
        set split 0
        dict for {name entry} [clock_rule_tree] {
            lassign $entry net period
            if {[$net isDoNotTouch] || [clock_rule_is_leaf $net]} continue
            set driver [clock_rule_driver $net]
            set loads [llength [clock_rule_loads $net]]
            if {!$loads} continue
            set current [clock_rule_current_ma $net $period $volts]
            set span [clock_rule_span $net]
            # the board's driver of a clock port is taken as weak, so a
            # port's own wire is held to a third of the span
            set span_limit [expr {$driver eq "" ? $max_span_um / 3.0 : $max_span_um}]
            if {$current <= $threshold_ma && $span <= $span_limit} continue
            # a port or a clock gate drives the root of its own tree
            set root [expr {[dict exists $trunk $name] || $driver eq ""
                            || ![string match *_buf_* [[$driver getMaster] getName]]}]
            foreach pattern $root_drivers {
                if {$driver ne "" && [string match $pattern [$driver getName]]} { set root 1 }
            }
            # each split of a root adds a stage to all its sinks
            if {[dict exists $buffered $name] && [dict get $buffered $name] >= $::env(CLOCK_RULE_RESPLITS)} continue
            set input_driver ""
            if {!$root} {
                set input_driver [clock_rule_driver [[$driver findITerm A] getNet]]
            }
            if {!$root && $loads < 2 && ($input_driver eq ""
                                         || ![string match *_buf_* [[$input_driver getMaster] getName]])} {
                set root 1
            }
            # At the top, copies and moved drivers below the roots left the
            # registers 260 ps apart, against 50 ps as the tree was built, and
            # the input ports' hold padding then cost 1 ns of setup.
            if {!$root && $roots_only} continue
            if {!$root && $loads < 2} {
                # a lone load: the driver moves two thirds of the way to it,
                # where the wire it leaves behind has a buffer to drive it
                set point [lindex [clock_rule_points $net] 0]
                lassign [$driver getLocation] driver_x driver_y
                $driver setLocation [expr {($driver_x + 2 * [lindex $point 1]) / 3}] [expr {($driver_y + 2 * [lindex $point 2]) / 3}]
                clock_rule_join_fence $driver $net
                puts "clock rule: $name, 1 load, estimated [format %.3f $current] mA rms, [format %.0f $span] um, driver moved"
                incr split
                continue
            }
            set how [expr {$root ? "buffers" : "driver copy"}]
            puts "clock rule: $name, $loads loads, estimated [format %.3f $current] mA rms,\
                [format %.0f $span] um, $how"
            if {$root} {
                split_clock_net $net [incr ::clock_rule_index] $buffer_master
                dict incr buffered $name
            } else {
                copy_clock_driver $net [incr ::clock_rule_index]
            }
            incr split
        }
        if {!$split} break
        global_connect
        detailed_placement
        incr total $split
    }
    estimate_parasitics -placement
    set worst 0.0
    set worst_net ""
    dict for {name entry} [clock_rule_tree] {
        lassign $entry net period
        set current [clock_rule_current_ma $net $period $volts]
        if {$current > $worst} { set worst $current; set worst_net $name }
    }
    puts "clock rule: $total nets split, worst estimate [format %.3f $worst] mA rms on $worst_net"
}

# Spacing against crosstalk for the named nets only. The rule doubles the
# spacing on Metal2 to Metal5 and keeps the width, so a net takes about one
# extra track beside each of its wires. Give it to the nets that the noise
# report lists for spacing, never to whole trees: the slice's pin channels
# are close to full.
proc noise_spacing_rule {nets} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule noise_spacing] eq "NULL"} {
        create_ndr -name noise_spacing -spacing {Metal2:Metal5 *2}
    }
    foreach name $nets {
        if {[$block findNet $name] eq "NULL"} {
            error "noise_spacing_rule: no net $name"
        }
        assign_ndr -ndr noise_spacing -net $name
    }
}

# Stronger drivers for the named nets, by a map of masters such as
# {sg13g2_buf_1 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4}. It must run ahead of a
# legalization, since the larger cells are wider.
proc noise_stronger_drivers {nets masters} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "noise_stronger_drivers: no net $name"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $masters $master]} {
                $inst swapMaster [$db findMaster [dict get $masters $master]]
            }
        }
    }
}

# A buffer halfway along a quiet net whose wire, not its driver, sets its
# noise: the buffer takes the loads in the far half of the net's reach and
# stands midway between the driver and their centre, so that each part has
# about half the wire.
proc noise_repeater {net_name master {clock 0}} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "noise_repeater: no net $net_name"
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } elseif {[$iterm isInputSignal]} {
            lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        error "noise_repeater: $net_name has no driver or no loads"
    }
    lassign $driver driver_x driver_y
    set reach 0
    foreach load $loads {
        lassign $load name x y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        lassign $load name x y
        if {abs($x - $driver_x) + abs($y - $driver_y) >= $reach / 2.0} {
            lappend far [sta::find_pin $name]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    # On a clock net the repeater must take every load, so that the whole
    # subtree gains the same stage and keeps its balance.
    if {$clock && [llength $far] != [llength $loads]} {
        return 0
    }
    # halfway along the net, straight or along either bend of an L route, or
    # as near halfway as a place off the macros allows, since the legalizer
    # would push a buffer on a macro back to one end
    set far_x [expr {$sum_x / [llength $far]}]
    set far_y [expr {$sum_y / [llength $far]}]
    set span_x [expr {abs($far_x - $driver_x)}]
    set span_y [expr {abs($far_y - $driver_y)}]
    set step_x [expr {$far_x >= $driver_x ? 1 : -1}]
    set step_y [expr {$far_y >= $driver_y ? 1 : -1}]
    set length [expr {$span_x + $span_y}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set x ""

    # Metal2 and Metal4 are blocked over the SRAMs, so where a macro lies
    # between the driver and its far loads the wire goes round it through the
    # nearer side margin, and halfway is on that way. The straight line's
    # middle would sit on the macro, and the legalizer keeps a repeater there
    # beside one end.
    set core [$block getCoreArea]
    foreach box $macros {
        if {[$box yMin] <= min($driver_y, $far_y) || [$box yMax] >= max($driver_y, $far_y)} continue
        if {min($driver_x, $far_x) <= [$box xMin] || max($driver_x, $far_x) >= [$box xMax]} continue
        set west [expr {([$core xMin] + [$box xMin]) / 2}]
        set east [expr {([$box xMax] + [$core xMax]) / 2}]
        set side [expr {$driver_x + $far_x - 2 * $west <= 2 * $east - $driver_x - $far_x ? $west : $east}]
        set first [expr {abs($driver_x - $side)}]
        set half [expr {($first + $span_y + abs($far_x - $side)) / 2.0}]
        if {$half <= $first} {
            set px [expr {$driver_x + ($side > $driver_x ? $half : -$half)}]
            set py $driver_y
        } elseif {$half <= $first + $span_y} {
            set px $side
            set py [expr {$driver_y + $step_y * ($half - $first)}]
        } else {
            set px [expr {$side + ($far_x > $side ? 1 : -1) * ($half - $first - $span_y)}]
            set py $far_y
        }
        set blocked 0
        foreach other $macros {
            if {$px >= [$other xMin] && $px <= [$other xMax] && $py >= [$other yMin] && $py <= [$other yMax]} {
                set blocked 1
            }
        }
        if {!$blocked} {
            set x [expr {round($px)}]
            set y [expr {round($py)}]
        }
        break
    }

    foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75} {
        if {$x ne ""} break
        set along [expr {$share * $length}]
        set points [list [list [expr {$driver_x + $share * ($far_x - $driver_x)}] [expr {$driver_y + $share * ($far_y - $driver_y)}]]]
        if {$along <= $span_x} {
            lappend points [list [expr {$driver_x + $step_x * $along}] $driver_y]
        } else {
            lappend points [list $far_x [expr {$driver_y + $step_y * ($along - $span_x)}]]
        }
        if {$along <= $span_y} {
            lappend points [list $driver_x [expr {$driver_y + $step_y * $along}]]
        } else {
            lappend points [list [expr {$driver_x + $step_x * ($along - $span_y)}] $far_y]
        }
        foreach point $points {
            lassign $point px py
            set blocked 0
            foreach box $macros {
                if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                    set blocked 1
                    break
                }
            }
            if {!$blocked} {
                set x [expr {round($px)}]
                set y [expr {round($py)}]
                break
            }
        }
        if {$x ne ""} break
    }
    if {$x eq ""} {
        return 0
    }

    # the kept trees (reset) are dont_touch, so the hold is lifted for the edit
    set held {}
    foreach pin $far {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $master -load_pins $far \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name noise_repeater -net_name noise_net]
    set buffer [sta::sta_to_db_inst $buffer]
    $buffer setDoNotTouch 1
    # a repeater whose loads all lie in one fence joins it, since the
    # legalizer would keep it outside, as far from them as the fence is long
    if {$clock} {
        set groups {}
        foreach pin $far {
            set group [[sta::sta_to_db_inst [$pin instance]] getGroup]
            dict set groups [expr {$group eq "NULL" ? "" : [$group getName]}] $group
        }
        if {[dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne ""} {
            [lindex [dict values $groups] 0] addInst $buffer
        }
    }
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    if {$net_held} {
        $net setDoNotTouch 1
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
    return [llength $far]
}

# the reset and scan-enable depth checks allow each buffer added to a net of
# their tree one level more
proc noise_reset_level {class} {
    set names {reset noise_reset_repeaters scan_enable noise_scan_repeaters}
    if {![dict exists $names $class]} {
        return
    }
    set block [ord::get_db_block]
    set added [odb::dbIntProperty_find $block [dict get $names $class]]
    if {$added eq "NULL"} {
        odb::dbIntProperty_create $block [dict get $names $class] 1
    } else {
        $added setValue [expr {[$added getValue] + 1}]
    }
}

# a strong buffer beside the driver of a net that the driver cannot hold
proc noise_buffer {net_name master} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "noise_buffer: no net $net_name"
    }
    set location ""
    set held {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [$inst getLocation] x y
            }
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    if {$location eq ""} {
        error "noise_buffer: $net_name has no driver"
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -net [sta::find_net $net_name] \
        -location $location -buffer_name noise_buffer -net_name noise_net]]
    $buffer setDoNotTouch 1
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    if {$net_held} {
        foreach iterm [$buffer getITerms] {
            if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

# Quiet nets that the noise check of the routed layout found near or over
# their margin (lines of net, instance, cell, fix): the driver is upsized to
# the cell named, or the wire gets a repeater. Both are kept from later
# sizing, which would otherwise take them back for area.
proc noise_apply_fixes {path} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set file [open $path]
    set upsized 0
    set buffers 0
    set repeaters 0
    set spaced 0
    # clock nets that a repeater or a driver copy has mended
    set mended {}
    foreach line [split [read $file] "\n"] {
        if {$line eq ""} continue
        lassign [split $line "\t"] class net name cell stronger
        if {[dict exists $mended $net]} {
            puts "noise: clock net $net is mended, [lrange $stronger 0 end] left out"
            continue
        }
        set rule [[$block findNet $net] getNonDefaultRule]
        if {$stronger eq "spacing" && $rule ne "NULL" && [$rule getName] eq "noise_spacing"} {
            puts "noise: $class net $net already has double spacing"
            continue
        }
        if {$stronger eq "spacing"} {
            noise_spacing_rule [list $net]
            set wire [[$block findNet $net] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "noise: double spacing on $class net $net"
            incr spaced
            continue
        }
        if {[lindex $stronger 0] eq "layers"} {
            source $::env(NOISE_LAYER_TCL)
            noise_layer_rule $net [lindex $stronger 1]
            puts "noise: $class net $net moved to [lindex $stronger 1]"
            incr spaced
            continue
        }
        if {[lindex $stronger 0] eq "buffer"} {
            noise_buffer $net [lindex $stronger 1]
            puts "noise: [lindex $stronger 1] beside the driver of $class net $net"
            incr buffers
            noise_reset_level $class
            continue
        }
        if {$stronger eq "repeater" && $class eq "clock"} {
            # A repeater that takes every load of a clock net adds a stage to
            # the whole subtree, which keeps its own balance; one for the far
            # loads alone would unbalance the tree. Its size is held within
            # the clock current rule.
            set moved [noise_repeater $net $::env(NOISE_CLOCK_REPEATER) 1]
            if {$moved} {
                puts "noise: repeater on clock net $net for all its $moved loads"
                incr repeaters
                dict set mended $net 1
                continue
            }
            # Where its loads lie on both halves of the wire, a copy of the
            # driver on the same input takes the far half, as the clock
            # current rule splits a net, and no load gains a stage.
            if {[info commands copy_clock_driver] eq ""} {
                source flow/common/clock_rule.tcl
            }
            set loads [llength [clock_rule_loads [$block findNet $net]]]
            set driver [clock_rule_driver [$block findNet $net]]
            if {$driver eq "" || ![string match *_buf_* [[$driver getMaster] getName]]} {
                puts "noise: clock net $net has no buffer for a driver to copy, left as it is"
                continue
            }
            if {$loads < 2} {
                puts "noise: no place off the macros halfway along clock net $net, left as it is"
                continue
            }
            set index [clock_rule_next_index]
            copy_clock_driver [$block findNet $net] $index
            puts "noise: clock_copy_$index, a copy of the driver of clock net $net, takes its far loads"
            incr buffers
            dict set mended $net 1
            continue
        }
        if {$stronger eq "repeater"} {
            set moved [noise_repeater $net $::env(NOISE_REPEATER)]
            if {!$moved} {
                puts "noise: no place off the macros near halfway along $class net $net, left as it is"
                continue
            }
            puts "noise: repeater on $class net $net for $moved loads"
            incr repeaters

            noise_reset_level $class
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "noise_apply_fixes: no instance $name"
        }
        if {[[$inst getMaster] getName] ne $cell} {
            error "noise_apply_fixes: $name is [[$inst getMaster] getName], not $cell"
        }
        set master [$db findMaster $stronger]
        if {$master eq "NULL"} {
            error "noise_apply_fixes: no cell $stronger"
        }
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch 1
        incr upsized
    }
    close $file
    puts "noise: $upsized drivers upsized, $buffers buffers, $repeaters repeaters, $spaced nets spaced or moved"
}

# Drivers whose edge on a path short of the margin is slower than the slew
# given, with the crosstalk term on: a size-1 gate on a long coupled wire,
# which the setup repair only resizes because it prices the wires of new
# buffers too high. Each such net gets a strong buffer beside its driver.
proc crosstalk_buffer_slow_drivers {margin slew master} {
    set nets {}
    foreach end [find_timing_paths -path_delay max -group_path_count 50 -slack_max $margin] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $slew} {
                continue
            }
            set net [get_full_name [get_nets -of_objects $pin]]
            if {[lsearch -exact $nets $net] < 0} {
                lappend nets $net
                puts "crosstalk buffer: $net after [get_full_name $pin], slew [format %.3f [get_property $pin slew_max]]"
            }
        }
    }
    foreach net $nets {
        noise_buffer $net $master
    }
    return [llength $nets]
}

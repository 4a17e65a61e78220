# couplings, driver and aggressor slews of the quiet nets of one final layout,
# written as a table for flow/noise_report.py
source flow/common/liberty.tcl
source flow/common/extract.tcl

proc fail {message} {
    puts "FAIL noise: $message"
    exit 1
}

set level $::env(NOISE_LEVEL)
set out $::env(NOISE_DUMP)
set_thread_count $::env(NOISE_THREADS)

# layout and views at the fast corner
foreach path [concat $::env(NOISE_DEF) $::env(NOISE_LEFS) $::env(NOISE_LIBS) $::env(NOISE_SDC)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
foreach lef $::env(NOISE_LEFS) {
    read_lef $lef
}
foreach lib $::env(NOISE_LIBS) {
    read_view_liberty $lib
}
read_def $::env(NOISE_DEF)
set block [ord::get_db_block]

# every port and net may switch, so the modes' case analysis is taken off again
set ::clock_tree_built 1
read_sdc $::env(NOISE_SDC)
foreach port [get_ports *] {
    unset_case_analysis $port
}
set_propagated_clock [all_clocks]

# Inputs without a budget (the asynchronous ones) get an arrival too, so that
# the wire delay and slews of every net behind them are timed. Without it
# their nets fell back to the plain charge-sharing ratio.
# The hold false paths from the asynchronous inputs drop their early
# arrivals, which the glitch's time constant needs, so they go as well.
set_input_delay 0 -clock [lindex [all_clocks] 0] -add_delay [all_inputs -no_clocks]
unset_path_exceptions -hold -from [all_inputs -no_clocks]

# the driving cell that the constraints give every input, in the SDC or a file it sources
set port_driver ""
set sdc_files [list $::env(NOISE_SDC)]
while {[llength $sdc_files]} {
    set path [lindex $sdc_files 0]
    set sdc_files [lrange $sdc_files 1 end]
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)} $line -> cell pin]} {
            set port_driver "$cell $pin"
        } elseif {[regexp {^\s*source\s+(constraints/\S+)} $line -> sourced]} {
            lappend sdc_files $sourced
        }
    }
    close $file
}

# couplings by pairs, from a SPEF or from the router's own extraction
if {[info exists ::env(NOISE_SPEF)] && $::env(NOISE_SPEF) ne ""} {
    if {![file readable $::env(NOISE_SPEF)]} {
        fail "cannot read $::env(NOISE_SPEF)"
    }
    read_spef -keep_capacitive_coupling $::env(NOISE_SPEF)
    set source $::env(NOISE_SPEF)
} else {
    set tech [ord::get_db_tech]
    dict for {layer ohms} [cut_resistances [lindex $::env(NOISE_LEFS) 0]] {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(NOISE_RULES) -pairs -for_timing
    set source "extraction with pairs, $::env(NOISE_RULES)"
}

sta::redirect_string_begin
report_net_couplings -digits 4
set summary [sta::redirect_string_end]
if {![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)} $summary -> wire coupled unnamed]} {
    fail "no coupling summary in: $summary"
}
if {$coupled <= 0} {
    fail "the parasitics hold no couplings ($source)"
}

# nets behind a pin, through cells that pass it on
proc is_sequential {inst} {
    set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
    if {$cell eq ""} {
        return 1
    }
    return [get_property $cell is_sequential]
}

proc outputs_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# forward from nets through cells whose master matches pass (a regexp), or
# through every combinational cell where pass is empty
proc cone_forward {nets pass} {
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$pass eq ""} {
                if {[is_sequential $inst]} continue
            } elseif {![regexp $pass $master]} {
                continue
            }
            # a mux passes only what comes in on its data inputs
            if {[regexp {mux} $master] && [[$iterm getMTerm] getName] eq "S"} continue
            lappend nets {*}[outputs_of $inst]
        }
    }
    return [dict values $seen]
}

# backward from nets through combinational cells, to register outputs and ports
proc cone_backward {nets} {
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_sequential $inst]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return [dict values $seen]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no port $name"
    }
    return [$bterm getNet]
}

proc pin_nets {inst_pattern pin_pattern} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $inst_pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

# victim classes; spare cells are tied off and take no part
set buffers {^sg13g2_(buf|inv|dlygate)}
set clock_cells {^sg13g2_(buf|inv|dlygate|s?lgcp|mux2)}
set async_pins {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(RESET_B|SET_B)$} $pin] || ([[$inst getMaster] getName] eq "hdm_slice" && $pin eq "rst_n")} {
            lappend async_pins [$iterm getNet]
        }
    }
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend clock_ports [port_net [get_full_name $pin]]
    }
}
dict set classes reset [cone_backward $async_pins]
dict set classes clock [cone_forward $clock_ports $clock_cells]
if {[string match top* $level]} {
    dict set classes scan_enable [cone_forward [list [port_net scan_en]] {^sg13g2_(buf|inv|dlygate|and2)}]
    dict set classes clamp [cone_backward [pin_nets {u_clamp*.u_and} B]]
    dict set classes power_good [cone_forward [list [port_net pwr_good]] ""]
    dict set classes gate_output [cone_backward [list [port_net gate_pulse]]]
} else {
    dict set classes scan_enable [cone_forward [list [port_net scan_en]] $buffers]
}

# supply and tie nets are never victims
dict for {class nets} $classes {
    set kept {}
    foreach net $nets {
        if {[$net getSigType] in {POWER GROUND}} continue
        lappend kept $net
    }
    if {![llength $kept]} {
        fail "no $class nets found"
    }
    dict set classes $class $kept
}

# wire of a net by layer, and its segments for parallel runs
proc segments {net} {
    global segment_cache
    set name [$net getName]
    if {[info exists segment_cache($name)]} {
        return $segment_cache($name)
    }
    set list {}
    if {[$net getWire] ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            if {$x1 - $x0 >= $y1 - $y0} {
                lappend list [list $layer h $x0 $x1 [expr {($y0 + $y1) / 2}] [expr {$y1 - $y0}]]
            } else {
                lappend list [list $layer v $y0 $y1 [expr {($x0 + $x1) / 2}] [expr {$x1 - $x0}]]
            }
        }
    }
    set segment_cache($name) $list
    return $list
}

# same layer and direction, facing edges within 1 um
proc parallel_run {victim aggressor} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set gap [expr {1.0 * $units}]
    set runs [dict create]
    foreach a [segments $victim] {
        lassign $a layer dir lo hi centre width
        foreach b [segments $aggressor] {
            lassign $b layer2 dir2 lo2 hi2 centre2 width2
            if {$layer ne $layer2 || $dir ne $dir2} continue
            if {abs($centre - $centre2) - ($width + $width2) / 2.0 > $gap} continue
            set overlap [expr {min($hi, $hi2) - max($lo, $lo2)}]
            if {$overlap > 0} {
                dict incr runs $layer $overlap
            }
        }
    }
    set best "-"
    set length 0
    dict for {layer run} $runs {
        if {$run > $length} {
            set length $run
            set best $layer
        }
    }
    return [list [format %.1f [expr {double($length) / $units}]] $best]
}

proc wire_by_layer {net} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set lengths [dict create]
    foreach segment [segments $net] {
        lassign $segment layer dir lo hi
        dict incr lengths $layer [expr {$hi - $lo}]
    }
    set text {}
    foreach layer [lsort [dict keys $lengths]] {
        lappend text "$layer=[format %.0f [expr {double([dict get $lengths $layer]) / $units}]]"
    }
    return [join $text ,]
}

# the fastest edge a pin has at this corner, or - where it is not timed
proc fastest_slew {pin} {
    set best ""
    foreach property {slew_min_rise slew_min_fall} {
        if {[catch {get_property $pin $property} value] || $value eq "" || $value > 1e20 || $value <= 0} continue
        if {$best eq "" || $value < $best} {
            set best $value
        }
    }
    return [expr {$best eq "" ? "-" : $best}]
}

proc arrival {pin} {
    set best ""
    foreach property {arrival_min_rise arrival_min_fall} {
        if {[catch {get_property $pin $property} value] || $value eq "" || abs($value) > 1e20} continue
        if {$best eq "" || $value > $best} {
            set best $value
        }
    }
    return $best
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list [$bterm getName] port -]
        }
    }
    return {}
}

# the net at the head of the buffer chain that drives a net; nets of one
# root switch together, in step or in opposition
proc root_of {net} {
    set seen {}
    while {[lsearch -exact $seen [$net getName]] < 0} {
        lappend seen [$net getName]
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set next [$input getNet]
                    }
                }
            } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
                # a clock gate's output switches only on its clock's edges
                set input [$inst findITerm CLK]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set next [$input getNet]
                }
            }
            break
        }
        if {$next eq ""} break
        set net $next
    }
    return [$net getName]
}

proc sta_pin {name} {
    if {[string first / $name] < 0} {
        return [get_ports -quiet $name]
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [string map {\\ {}} $name]]
    }
    return $pin
}

set dump [open $out.tmp w]
puts $dump "H\tlevel\t$level"
puts $dump "H\tparasitics\t$source"
puts $dump "H\tdesign\t$wire\t$coupled\t$unnamed"
puts $dump "H\tport_driver\t$port_driver"
set aggressor_slew [dict create]
set written [dict create]
dict for {class nets} $classes {
    foreach net $nets {
        set name [$net getName]
        set driver [driver_of $net]
        if {![llength $driver]} {
            fail "$class net $name has no driver"
        }
        lassign $driver driver_pin driver_cell driver_port
        sta::redirect_string_begin
        report_net_couplings -digits 4 $name
        set text [sta::redirect_string_end]
        set lines [split [string trim $text] "\n"]
        if {![regexp {^Net (\S+): ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)$} [lindex $lines 0] -> - total coupled_net unnamed_net]} {
            fail "$class net $name has no coupling data: [lindex $lines 0]"
        }
        if {$total <= 0 && [$net getWire] ne "NULL"} {
            fail "$class net $name is routed but has no parasitics"
        }

        # load of the net: wire and pins, the smaller pin figure
        sta::redirect_string_begin
        report_net -digits 6 $name
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance: ([0-9.]+)} $text -> load]} {
            fail "no capacitance of $class net $name"
        }

        # the slowest wire from the driver to a load, where the net is timed
        set delay "-"
        set start [arrival [sta_pin $driver_pin]]
        if {$start ne ""} {
            set delay 0.0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set end [arrival [sta_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
                if {$end eq ""} {
                    set delay "-"
                    break
                }
                set delay [expr {max($delay, $end - $start)}]
            }
        }
        puts $dump [join [list V $class $name $driver_pin $driver_cell $driver_port \
            [format %.4f [expr {$load * 1000.0}]] $total $coupled_net $unnamed_net $delay [wire_by_layer $net] [root_of $net]] "\t"]

        if {[dict exists $written $name]} continue
        dict set written $name 1
        foreach line [lrange $lines 1 end] {
            if {![regexp {^\s+(\S+)\s+([0-9.]+)$} $line -> aggressor value]} {
                fail "unparsed coupling line of $name: $line"
            }
            if {$value <= 0} continue
            if {![dict exists $aggressor_slew $aggressor]} {
                set anet [$block findNet [string map {\\ {}} $aggressor]]
                if {$anet eq "NULL"} {
                    set anet [$block findNet $aggressor]
                }
                if {$anet eq "NULL"} {
                    fail "aggressor $aggressor of $name is not in the layout"
                }
                set slew "-"
                set acell "-"
                set adriver [driver_of $anet]
                if {[llength $adriver]} {
                    set acell [lindex $adriver 1]
                    set pin [sta_pin [lindex $adriver 0]]
                    if {$pin ne ""} {
                        set slew [fastest_slew $pin]
                    }
                }
                if {[$anet getSigType] in {POWER GROUND}} {
                    set slew quiet
                }
                dict set aggressor_slew $aggressor [list $slew $acell $anet]
            }
            lassign [dict get $aggressor_slew $aggressor] slew acell anet
            lassign [parallel_run $net $anet] run layer
            puts $dump [join [list A $name $aggressor $value $slew $acell $run $layer] "\t"]
        }
    }
}
close $dump
file rename -force $out.tmp $out

# the router's own view: its repair names what neighbours could flip ahead
# of set and reset pins and block inputs. The victims are held so that it
# reports them rather than cures them, and the trial is taken back.
source $::env(NOISE_RC_TCL)
dict for {class nets} $classes {
    foreach net $nets {
        $net setDoNotTouch 1
    }
}
begin_trial
repair_design
end_trial -undo
puts "noise: table written to $out"

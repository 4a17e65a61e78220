# clock tree of a routed level at one corner and mode: slew at every pin of the
# tree against the constraints' clock-path limit, insertion delay and skew at
# the registers, and each SRAM's branch with the registers at its pins
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
source flow/common/liberty.tcl
foreach lib $::env(CHECK_LIBS) {
    read_view_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

set label "$::env(CHECK_MODE) $::env(CHECK_CORNER)"
set failures 0
proc check {ok text} {
    puts "[expr {$ok ? {pass} : {FAIL}}]  $::label: $text"
    if {!$ok} { incr ::failures }
}

# the constraints' limit on clock paths, if they set one
set slew_limit ""
foreach sdc $::env(CHECK_SDC) {
    foreach line [split [read [open $sdc]] \n] {
        if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
            regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> slew_limit
        }
    }
}

# the tree, walked from each clock's source through buffers, inverters and
# clock gates. Every other cell that a clock net reaches is a sink.
proc tree_cell {cell} {
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} { return 1 }
    string match *lgcp* [get_property $master name]
}

set tree_pins {}
set sinks {}
set parent {}
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend queue [list $source ""]
    }
}
while {[llength $queue]} {
    lassign [lindex $queue 0] driver above
    set queue [lrange $queue 1 end]
    lappend tree_pins $driver
    if {[get_property $driver is_port]} {
        set net [get_nets -quiet [get_full_name $driver]]
    } else {
        set net [get_nets -quiet -of_objects $driver]
    }
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend tree_pins $load
        set cell [get_cells -of_objects $load]
        if {[tree_cell $cell]} {
            dict set parent [get_full_name $cell] $above
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend queue [list $output [get_full_name $cell]]
            }
        } else {
            lappend sinks [list $load $above]
        }
    }
}

# slew at every pin of the tree
set worst_slew 0.0
set worst_pin ""
set over {}
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
        lappend over [format "%s %.3f" [get_full_name $pin] $slew]
    }
}
puts [format "%s: %d pins in the tree, %d sinks, worst slew %.3f ns at %s" \
    $label [llength $tree_pins] [llength $sinks] $worst_slew $worst_pin]
if {$slew_limit eq ""} {
    puts "$label: the constraints set no slew limit on clock paths"
} else {
    check [expr {[llength $over] == 0}] \
        "slew within the clock-path limit of $slew_limit ns at every pin of the tree [lrange $over 0 4]"
}

# insertion delay and skew at the registers. Macros are reported by bank.
set latencies {}
set register_latency {}
foreach entry $sinks {
    set pin [lindex $entry 0]
    set cell [get_cells -of_objects $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory] || [string match RM_* [get_property $cell ref_name]]} continue
    lappend latencies $late
    dict set register_latency [get_full_name $cell] [list $early $late]
}
set lates [lsort -real $latencies]
set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
set earliest [tcl::mathfunc::min {*}[lmap {name times} $register_latency {lindex $times 0}]]
puts [format "%s: insertion delay %.3f to %.3f ns, mean %.3f ns; skew %.3f ns late, %.3f ns early to late" \
    $label [lindex $lates 0] [lindex $lates end] $mean \
    [expr {[lindex $lates end] - [lindex $lates 0]}] [expr {[lindex $lates end] - $earliest}]]

# registers on port paths against the mean arrival
set port_registers {}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach name [dict keys $register_latency] {
    foreach data [get_pins -of_objects [get_cells $name] -filter "direction == input && !is_clock"] {
        foreach start [get_fanin -to $data -startpoints_only -flat] {
            if {[get_property $start is_port] && [get_property $start name] ne "clk"} {
                dict set port_registers $name 1
            }
        }
    }
}
set spread 0.0
foreach name [dict keys $port_registers] {
    if {![dict exists $register_latency $name]} continue
    set spread [expr {max($spread, abs([lindex [dict get $register_latency $name] 1] - $mean))}]
}
puts [format "%s: %d port registers, farthest %.3f ns from the mean arrival" \
    $label [dict size $port_registers] $spread]

# each SRAM's clock pins and the registers at its pins share one branch of the tree
proc ancestors {cell} {
    set chain {}
    while {$cell ne ""} {
        set chain [linsert $chain 0 $cell]
        set cell [dict get $::parent $cell]
    }
    return $chain
}
proc common {chains} {
    set first [lindex $chains 0]
    set depth 0
    while {$depth < [llength $first]} {
        set node [lindex $first $depth]
        foreach chain $chains {
            if {[lindex $chain $depth] ne $node} { return $depth }
        }
        incr depth
    }
    return $depth
}
set sink_parent {}
foreach entry $sinks {
    lassign $entry pin above
    dict set sink_parent [get_full_name $pin] $above
}
# the register that drives a macro pin, through the buffers and delay cells
# of the repairs
proc register_behind {pin} {
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { return "" }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { return "" }
        set cell [get_cells -of_objects $driver]
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock"]]} { return [get_full_name $cell] }
        if {![regexp {_(buf|dlygate)} [get_property $cell ref_name]]} { return "" }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

set macros [get_cells -hierarchical * -filter "ref_name =~ RM_*"]
foreach macro $macros {
    set name [get_full_name $macro]
    set clock_pin [get_pins -of_objects $macro -filter "name == A_CLK"]
    set registers {}
    foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
            dict set registers [get_full_name [get_cells -of_objects $load]] 1
        }
    }
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![regexp {^A_(ADDR|DIN|MEN|WEN|REN)} [get_property $pin name]]} continue
        set register [register_behind $pin]
        if {$register ne ""} { dict set registers $register 1 }
    }
    set chains [list [ancestors [dict get $sink_parent [get_full_name $clock_pin]]]]
    set macro_late [get_property $clock_pin arrival_max_rise]
    set spread 0.0
    foreach register [dict keys $registers] {
        if {![dict exists $register_latency $register]} continue
        set clock [get_full_name [get_pins -of_objects [get_cells $register] -filter "is_clock"]]
        lappend chains [ancestors [dict get $sink_parent $clock]]
        set offset [expr {[lindex [dict get $register_latency $register] 1] - $macro_late}]
        set spread [expr {max($spread, abs($offset))}]
    }
    set depth [common $chains]
    set branch [expr {$depth ? [lindex [lindex $chains 0] [expr {$depth - 1}]] : ""}]

    # the branch is the bank's own where it reaches no other SRAM
    set under 0
    dict for {sink above} $sink_parent {
        if {$branch ne "" && [lsearch -exact [ancestors $above] $branch] >= 0} { incr under }
    }
    set others 0
    foreach other $macros {
        if {$other eq $macro} continue
        set other_pin [get_full_name [get_pins -of_objects $other -filter "name == A_CLK"]]
        if {$branch eq "" || [lsearch -exact [ancestors [dict get $sink_parent $other_pin]] $branch] >= 0} { incr others }
    }
    puts [format "%s: %s clock %.3f ns, %d registers at its pins within %.3f ns of it, joined at %s (level %d, %d sinks)" \
        $label $name $macro_late [expr {[llength $chains] - 1}] $spread \
        [expr {$branch eq "" ? "the clock source" : $branch}] $depth $under]
    check [expr {$others == 0}] "$name shares a branch of the tree with the registers at its pins and with no other SRAM"
}

puts "$label: $failures failed"
exit [expr {$failures > 0}]

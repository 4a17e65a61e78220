set corner $::env(SDC_CORNER)
set constraints $::env(SDC_FILE)
set helper $::env(SDC_HELPER)
source flow/sdc_commands.tcl

foreach lef $::env(SDC_LEFS) {
    read_lef $lef
}
source flow/common/liberty.tcl
foreach lib $::env(SDC_LIBS) {
    read_view_liberty $lib
}
read_db $::env(SDC_DB)
set_thread_count $::env(SDC_THREADS)

# parasitics before the constraints, so that the procedure measures the routed tree
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1
read_sdc $constraints

# The constraints are run again in an interpreter of their own, in which each
# SDC command is written out with its values instead of being applied. The
# Tcl around them (variables, loops, the mode's branch) is thereby resolved.
namespace eval handoff {
    variable lines {}
    variable pending {}
    variable emitted 0
    variable objects {}
    variable arrivals {}
    variable sources {}
}

proc handoff::emit {line} {
    variable lines
    variable pending
    variable emitted
    lappend lines {*}$pending $line
    set pending {}
    set emitted 1
}

proc handoff::blank {} {
    variable lines
    variable pending
    variable emitted
    # a heading over commands that write nothing goes too
    set pending {}
    if {$emitted && [lindex $lines end] ne ""} {
        lappend lines ""
    }
}

proc handoff::word {word} {
    variable objects
    if {[dict exists $objects $word]} {
        return [dict get $objects $word]
    }
    list $word
}

proc handoff::object {command args} {
    variable objects
    # standard SDC has no all_inputs -no_clocks, so the ports are named
    if {$command eq "all_inputs" && $args eq "-no_clocks"} {
        set buses {}
        foreach port [all_inputs -no_clocks] {
            set name [get_full_name $port]
            dict set buses [regsub {\[\d+\]$} $name {[*]}] 1
        }
        set command get_ports
        set args [list [lsort [dict keys $buses]]]
    }
    set args [lmap word $args {expr {[string is list $word] ? [join $word] : $word}}]
    set token "\u0001[dict size $objects]"
    dict set objects $token "\[[join [lmap word [concat $command $args] {list $word}]]\]"
    return $token
}

# The procedure's words become the plain clock option and a token that
# carries the arrival at its reference register, late and early.
proc handoff::arrival {clock} {
    variable arrivals
    set words [::at_mean_arrival $clock]
    if {[llength $words] != 4} {
        error "handoff_sdc: $clock has no built tree, so its arrival can't be measured"
    }
    set pin [lindex $words 3]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set token "\u0002$clock"
    dict set arrivals $token [dict create min $early max $late]
    emit [format "# %s reaches the registers %.3f ns early and %.3f ns late, which the port delays below include" \
        $clock $early $late]
    return [list -clock $clock $token]
}

# Input delays add the late arrival to -max and the early one to -min, and
# output delays take off the early one from -max and the late one from -min,
# as the timer does with the reference register.
proc handoff::port_delay {command words token} {
    variable arrivals
    set side ""
    set value_at -1
    set option_value 0
    for {set index 1} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$option_value} {
            set option_value 0
        } elseif {$word in {-clock -reference_pin}} {
            set option_value 1
        } elseif {$word in {-max -min}} {
            set side [string range $word 1 end]
        } elseif {$value_at < 0 && [string is double -strict $word]} {
            set value_at $index
        }
    }
    if {$side eq "" || $value_at < 0} {
        error "handoff_sdc: $command against the mean arrival needs one of -max and -min, and a value"
    }
    set times [dict get $arrivals $token]
    if {$command eq "set_input_delay"} {
        set value [expr {[lindex $words $value_at] + [dict get $times $side]}]
    } else {
        set value [expr {[lindex $words $value_at] - [dict get $times [expr {$side eq "max" ? "min" : "max"}]]}]
    }
    lreplace $words $value_at $value_at [format %.3f $value]
}

proc handoff::command {command args} {
    variable arrivals
    set words [list $command]
    set token ""
    foreach word $args {
        if {[dict exists $arrivals $word]} {
            set token $word
        } else {
            lappend words $word
        }
    }
    if {$token ne ""} {
        if {$command ni {set_input_delay set_output_delay}} {
            error "handoff_sdc: $command can't take the mean arrival"
        }
        set words [port_delay $command $words $token]
    }
    emit [join [lmap word $words {word $word}]]
}

proc handoff::include {file} {
    variable sources
    if {$file eq $::helper} {
        return
    }
    if {[file pathtype $file] ne "relative" || ![file exists $file]} {
        error "handoff_sdc: $file is not a constraint file of the project"
    }
    lappend sources $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    run $text
}

proc handoff::choose {command} {
    set words [lrange $command 1 end]
    while {[llength $words] >= 2} {
        lassign $words condition body
        if {$body eq "then"} {
            set body [lindex $words 2]
            set words [lrange $words 1 end]
        }
        if {[$::sdc eval [list expr $condition]]} {
            run [string trim $body]
            return
        }
        set words [lrange $words 2 end]
        switch -- [lindex $words 0] {
            elseif { set words [lrange $words 1 end] }
            else { run [string trim [lindex $words 1]]; return }
            "" { return }
            default { error "handoff_sdc: can't read the branch $command" }
        }
    }
}

# comments are kept as headings of the commands after them
proc handoff::run {text} {
    variable pending
    set command ""
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command]} continue
        set command [string trim $command]
        if {$command eq ""} {
            blank
        } elseif {[string index $command 0] eq "#"} {
            lappend pending $command
        } elseif {[regexp {^if\s} $command]} {
            choose $command
        } else {
            $::sdc eval $command
        }
        set command ""
    }
}

set sdc [interp create -safe]
foreach command $sdc_commands {
    $sdc alias $command handoff::command $command
}
foreach command $sdc_queries {
    $sdc alias $command handoff::object $command
}
$sdc alias at_mean_arrival handoff::arrival
$sdc alias source handoff::include
handoff::include $constraints

set out [open $::env(SDC_OUT) w]
puts $out "# generated by make handoff from [join $handoff::sources { and }], with the clock arrivals\
    of the routed layout at $corner; do not edit"
puts $out [join [lrange $handoff::lines 0 end-[expr {[lindex $handoff::lines end] eq ""}]] "\n"]
close $out
puts "handoff_sdc: [dict size $handoff::arrivals] clocks resolved in $::env(SDC_OUT)"

set step $::env(CHECK_STEP)
set out $::env(CHECK_OUT)
set input $::env(CHECK_INPUT)
set output $::env(CHECK_OUTPUT)
set tolerance $::env(CHECK_TOLERANCE)
set_thread_count $::env(CHECK_THREADS)
source flow/sdc_commands.tcl
set results {}
set label [expr {$step eq "block" ? $::env(CHECK_CELL) : $step}]

proc result {verdict item text} {
    lappend ::results [list $verdict $item $text]
    puts [format "%s %-9s %-14s %s" $verdict $::label $item $text]
}

# each message about a command that is not SDC or a value that is not literal, with its lines
proc not_standard {file} {
    set bare [interp create -safe]
    foreach command [$bare eval {info commands}] {
        $bare hide $command
    }
    foreach command [concat $::sdc_commands $::sdc_queries] {
        $bare alias $command list
    }
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set found {}
    set command ""
    set number 0
    foreach line $lines {
        incr number
        append command $line "\n"
        if {![info complete $command]} continue
        if {[catch {$bare eval $command} message]} {
            dict lappend found $message $number
        }
        set command ""
    }
    interp delete $bare
    return $found
}

# Every warning while the file is read counts, as a name that matches nothing
# does. A file that the constraints source is refused and named, because a
# chip team's timer has none of the sign-off command's files.
proc read_handoff {mode file} {
    set name [file tail $file]
    set found [not_standard $file]
    if {[dict size $found]} {
        set problems [lmap {message numbers} $found {
            format "%s (line %s%s)" $message [lindex $numbers 0] \
                [expr {[llength $numbers] > 1 ? " and [expr {[llength $numbers] - 1}] more" : ""}]
        }]
        result FAIL "standard $mode" "$name: [join $problems {; }]"
    } else {
        result pass "standard $mode" "$name holds SDC commands with literal values only"
    }

    set ::sourced {}
    rename ::source ::check_source
    proc ::source {file args} {
        lappend ::sourced $file
    }
    set failed [catch {with_output_to_variable text {read_sdc -mode $mode $file}} message]
    rename ::source {}
    rename ::check_source ::source
    puts -nonewline $text
    set problems [lmap file $::sourced {format "sources %s" $file}]
    lappend problems {*}[regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text]
    if {$failed} {
        lappend problems [lindex [split $message "\n"] 0]
    }
    if {[llength $problems]} {
        result FAIL "read $mode" "$name: [join $problems {; }]"
    } else {
        result pass "read $mode" "$name read with no warning"
    }
}

proc worst_path {delay args} {
    set ends [find_timing_paths {*}$args -path_delay $delay]
    if {[llength $ends] != 1} {
        error "check_handoff_sdc: [llength $ends] $delay paths for $args"
    }
    sta::time_sta_ui [[lindex $ends 0] slack]
}

proc port_slacks {args} {
    dict create \
        input_setup [worst_path max {*}$args -from [get_ports $::input]] \
        input_hold [worst_path min {*}$args -from [get_ports $::input]] \
        output_setup [worst_path max {*}$args -to [get_ports $::output]] \
        output_hold [worst_path min {*}$args -to [get_ports $::output]]
}

proc finish {} {
    set failed [llength [lsearch -all -index 0 $::results FAIL]]
    puts "check_handoff_sdc: $::label [expr {[llength $::results] - $failed}] passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

source flow/common/liberty.tcl
foreach lib $::env(CHECK_LIBS) {
    read_view_liberty $lib
}

# the block alone from its timing view, with its own port names
if {$step eq "block"} {
    set cell $::env(CHECK_CELL)
    set widths {}
    set directions {}
    foreach pin [get_lib_pins */$cell/*] {
        set name [get_full_name $pin]
        set base [regsub {\[\d+\]$} $name {}]
        set width 0
        if {[regexp {\[(\d+)\]$} $name -> bit]} {
            set width [expr {$bit + 1}]
        }
        if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
            dict set widths $base $width
        }
        dict set directions $base [get_property $pin direction]
    }
    set netlist $out/${cell}_block.v
    set file [open $netlist w]
    puts $file "module ${cell}_block ([join [dict keys $widths] {, }]);"
    dict for {base width} $widths {
        puts $file "  [dict get $directions $base] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$base;"
    }
    puts $file "  $cell u_block ([join [lmap base [dict keys $widths] {format .%s(%s) $base $base}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $netlist
    link_design ${cell}_block
}

# both levels' netlists
if {$step eq "flat"} {
    read_verilog $::env(CHECK_SLICE_NETLIST)
    read_verilog $::env(CHECK_TOP_NETLIST)
    link_design hdm_top
}

if {$step in {block flat}} {
    dict for {mode file} $::env(CHECK_SDCS) {
        read_handoff $mode $file
        define_scene $mode -mode $mode -liberty $::env(CHECK_LIBS)
    }

    # parasitics after the scenes, which each take them
    if {$step eq "flat"} {
        read_spef $::env(CHECK_TOP_SPEF)
        foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
            read_spef -path $slice $::env(CHECK_SLICE_SPEF)
        }
    }
    # propagated, as after the chip's clock tree, which the port delays assume
    dict for {mode file} $::env(CHECK_SDCS) {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }

    # every port path of each mode, where the netlists hold all of them
    if {$step eq "flat"} {
        dict for {mode file} $::env(CHECK_SDCS) {
            set_mode $mode
            set worst {}
            foreach delay {max min} {
                set ends [concat [find_timing_paths -scenes $mode -from [all_inputs] -path_delay $delay] \
                    [find_timing_paths -scenes $mode -to [all_outputs] -path_delay $delay]]
                dict set worst $delay [tcl::mathfunc::min {*}[lmap end $ends {sta::time_sta_ui [$end slack]}]]
            }
            result [expr {[dict get $worst max] < 0 || [dict get $worst min] < 0 ? "FAIL" : "pass"}] "ports $mode" \
                [format "worst setup %.3f ns, hold %.3f ns" [dict get $worst max] [dict get $worst min]]
        }
    }

    set timed $::env(CHECK_TIMED)
    if {$timed ne ""} {
        set_mode $timed
        set slacks [port_slacks -scenes $timed]
        set file [open $out/${step}_slacks.tcl w]
        puts $file [list set ${step}_slacks $slacks]
        close $file
        dict for {name value} $slacks {
            puts [format "check_handoff_sdc: %s %-12s %8.4f" $label $name $value]
        }
    }
    finish
}

if {$step ne "reference"} {
    error "check_handoff_sdc: unknown step $step"
}

# Sign-off's own reading of the committed constraints: the routed top with
# the slices by their timing views, and the reference register of each
# clock. The timer credits an output path with the pessimism of the clock
# path that it shares with that register, which no number can carry, so the
# comparison leaves that credit out.
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_CONSTRAINTS)
set signed_off [port_slacks]
sta::set_crpr_enabled 0
set reference [port_slacks]
dict for {name value} $reference {
    set credit [expr {[dict get $signed_off $name] - $value}]
    puts [format "check_handoff_sdc: reference %-12s %8.4f, %.4f more with the shared clock path" $name $value $credit]
}

source $out/block_slacks.tcl
source $out/flat_slacks.tcl
puts [format "check_handoff_sdc: %-12s %9s %9s %9s   tolerance %.3f ns" slack reference view flat $tolerance]
dict for {name value} $reference {
    set view [dict get $block_slacks $name]
    set flat [dict get $flat_slacks $name]
    set verdict [expr {abs($view - $value) > $tolerance || abs($flat - $value) > $tolerance ? "FAIL" : "pass"}]
    result $verdict $name [format "%9.4f %9.4f %9.4f" $value $view $flat]
}
finish

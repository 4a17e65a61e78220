# One mode at one corner, with or without the crosstalk term. The slow corner
# is judged on setup, the fast one on hold.
source flow/common/liberty.tcl

set level $::env(CROSSTALK_LEVEL)
set mode $::env(CROSSTALK_MODE)
set corner $::env(CROSSTALK_CORNER)
set terms $::env(CROSSTALK_TERMS)
set prefix $::env(CROSSTALK_PREFIX)
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]

proc fail {message} {
    puts "crosstalk: FAIL $message"
    exit 1
}

set inputs [concat $::env(CROSSTALK_LIBS) $::env(CROSSTALK_LEFS) $::env(CROSSTALK_DESIGN) \
    $::env(CROSSTALK_SPEF) $::env(CROSSTALK_SLICE_SPEF) $::env(CROSSTALK_SDC)]
foreach path $inputs {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}

# views and design
foreach library $::env(CROSSTALK_LIBS) {
    read_view_liberty $library
}
set_thread_count $::env(CROSSTALK_THREADS)
if {$level eq "flat"} {
    foreach netlist $::env(CROSSTALK_DESIGN) {
        read_verilog $netlist
    }
    link_design hdm_top
} else {
    foreach lef $::env(CROSSTALK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CROSSTALK_DESIGN)
}

# parasitics with their couplings, before the SDC as in sign-off
read_spef -keep_capacitive_coupling $::env(CROSSTALK_SPEF)
foreach slice $::env(CROSSTALK_SLICES) {
    read_spef -keep_capacitive_coupling -path $slice $::env(CROSSTALK_SLICE_SPEF)
}

# Every net must come with its couplings. A file without them would still
# time, with the couplings grounded, and the crosstalk term would shrink.
with_output_to_variable couplings {report_net_couplings}
if {![regexp {(\d+) of (\d+) nets have their couplings listed} $couplings -> listed nets]} {
    fail "no coupling summary: $couplings"
}
if {$nets == 0 || $listed != $nets} {
    fail "$listed of $nets nets have couplings"
}
regexp {coupled ([0-9.]+)} $couplings -> coupled
if {$coupled <= 0} {
    fail "no coupling capacitance read"
}

set ::clock_tree_built 1
read_sdc $::env(CROSSTALK_SDC)
set_propagated_clock [all_clocks]
set plain [worst_slack -$side]

# crosstalk term alone
set_signoff_aim
set_signoff_parts -fitted_terms 0 -crosstalk_terms $terms
set slack [worst_slack -$side]

puts [format "crosstalk: %-5s %-6s %-5s %-5s terms %d slack %8.4f plain %8.4f coupled %.1f fF on %d nets" \
    $level $mode $corner $check $terms $slack $plain $coupled $nets]

set fields {-format full_clock_expanded -fields {input_pin net} -digits 4}
if {$terms} {
    report_checks -path_delay $side -group_path_count $::env(CROSSTALK_PATHS) -endpoint_path_count 1 \
        {*}$fields > ${prefix}_paths.rpt
} else {
    # the paths of the session with crosstalk, pin by pin and edge by edge
    source $::env(CROSSTALK_SAME)
    set report [open ${prefix}_paths.rpt w]
    foreach path $same_paths {
        lassign $path from throughs to to_edge
        set through_args {}
        foreach {pin edge} $throughs {
            lappend through_args -${edge}_through [get_pins $pin]
        }
        set from_object [expr {[llength [get_ports -quiet $from]] ? [get_ports $from] : [get_pins $from]}]
        set to_object [expr {[llength [get_ports -quiet $to]] ? [get_ports $to] : [get_pins $to]}]
        with_output_to_variable text {report_checks -path_delay $side -from $from_object {*}$through_args \
            -${to_edge}_to $to_object {*}$fields}
        if {![regexp {slack \(} $text]} {
            fail "path from $from to $to not found without crosstalk"
        }
        puts $report $text
    }
    close $report
}

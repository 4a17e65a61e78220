# The views and the flat netlists both define hdm_top, so each is timed in a
# session of its own, the views first.
set step $::env(CHECK_STEP)
set out $::env(CHECK_OUT)
set input $::env(CHECK_INPUT)
set output $::env(CHECK_OUTPUT)
set tolerance $::env(CHECK_TOLERANCE)
set figures_file $out/views_figures.tcl
set_thread_count $::env(CHECK_THREADS)

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
source flow/common/liberty.tcl
foreach lib $::env(CHECK_LIBS) {
    read_view_liberty $lib
}

# period of clk from the hand-off's functional constraints
set file [open $::env(CHECK_SDC)]
set constraints [read $file]
close $file
if {![regexp {create_clock -name clk -period ([0-9.]+)} $constraints -> period]} {
    error "check_views: no period of clk in $::env(CHECK_SDC)"
}

# Figures of the worst path, one delay type. They are read at once, because
# the next path search frees the path end.
proc worst_path {delay args} {
    set ends [find_timing_paths {*}$args -path_delay $delay]
    if {[llength $ends] != 1} {
        error "check_views: [llength $ends] $delay paths for $args"
    }
    set end [lindex $ends 0]
    set points {}
    foreach point [get_property $end points] {
        lappend points [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    dict create slack [sta::time_sta_ui [$end slack]] required [sta::time_sta_ui [$end data_required_time]] \
        arrival [sta::time_sta_ui [$end data_arrival_time]] points $points \
        target_clock [sta::time_sta_ui [$end target_clk_delay]] \
        source_clock [sta::time_sta_ui [$end source_clk_latency]]
}

proc arrival_at {path pin_name} {
    if {![dict exists $path points $pin_name]} {
        error "check_views: the path has no point at $pin_name"
    }
    dict get $path points $pin_name
}

if {$step eq "views"} {
    # a register outside on each side, joined to bit 0 of each bus
    proc bus_width {port} {
        set base [regsub {\[\d+\]$} $port {}]
        llength [get_lib_pins */hdm_top/$base\[*\]]
    }
    set input_base [regsub {\[\d+\]$} $input {}]
    set output_base [regsub {\[\d+\]$} $output {}]
    set input_bit [regsub {^.*\[(\d+)\]$} $input {\1}]
    set output_bit [regsub {^.*\[(\d+)\]$} $output {\1}]
    set netlist $out/hdm_chip.v
    set file [open $netlist w]
    puts $file "module hdm_chip (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire \[[expr {[bus_width $input] - 1}]:0\] spectra;
  wire \[[expr {[bus_width $output] - 1}]:0\] results;
  sg13g2_dfrbpq_1 u_launch (.CLK(clk), .D(data_in), .RESET_B(1'b1), .Q(spectra\[$input_bit\]));
  hdm_top u_top (.clk(clk), .$input_base\(spectra), .$output_base\(results));
  sg13g2_dfrbpq_1 u_capture (.CLK(clk), .D(results\[$output_bit\]), .RESET_B(1'b1), .Q(data_out));
endmodule"
    close $file
    read_verilog $netlist
    link_design hdm_chip

    # abstract: supply taps and keep-out
    set master [[ord::get_db] findMaster hdm_top]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer TopMetal2] getRoutingLevel]
    set lef_results {}
    dict for {net count} $::env(CHECK_TAPS) {
        set mterm [$master findMTerm $net]
        set boxes {}
        if {$mterm ne "NULL"} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend boxes [[$box getTechLayer] getName]
                }
            }
        }
        set on_top [llength [lsearch -all -exact $boxes TopMetal2]]
        set verdict [expr {$on_top == $count && [llength $boxes] == $count ? "pass" : "FAIL"}]
        lappend lef_results [list $verdict "$net taps" "$on_top on TopMetal2 of [llength $boxes] shapes, $count expected"]
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set side [expr {round($::env(CHECK_KEEPOUT) * $dbu)}]
    set keepout [list [expr {$width - $side}] 0 $width $side]
    set inside 0
    set covered {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $top_level} continue
        if {[$box xMin] < [lindex $keepout 2] && [$box xMax] > [lindex $keepout 0] &&
            [$box yMin] < [lindex $keepout 3] && [$box yMax] > [lindex $keepout 1]} {
            incr inside
        }
        dict incr covered [$layer getName] [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
    lappend lef_results [list [expr {$inside ? "FAIL" : "pass"}] "keep-out" "$inside obstructions below TopMetal2 in it"]
    set expected [expr {$width * $height - $side * $side}]
    set short {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $top_level} continue
        if {![dict exists $covered [$layer getName]] || [dict get $covered [$layer getName]] != $expected} {
            lappend short [$layer getName]
        }
    }
    lappend lef_results [list [expr {[llength $short] ? "FAIL" : "pass"}] "obstructions" \
        "die but keep-out covered below TopMetal2[expr {[llength $short] ? ", not on $short" : ""}]"]
    foreach result $lef_results {
        puts [format "%s %-12s %s" {*}$result]
    }

    # macro 200 um inside a larger die
    set margin 200
    set width [expr {$width / double($dbu)}]
    set height [expr {$height / double($dbu)}]
    initialize_floorplan -site CoreSite -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
        -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]]
    set block [ord::get_db_block]
    set top [$block findInst u_top]
    $top setOrient R0
    $top setLocation [expr {$margin * $dbu}] [expr {$margin * $dbu}]
    $top setPlacementStatus FIRM

    # registers 20 um outside their pins
    proc place_beside {name pin_name} {
        set iterm [[$::block findInst u_top] findITerm $pin_name]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set top_box [[$::block findInst u_top] getBBox]
        set gap [expr {20 * $::dbu}]
        if {$x <= [$top_box xMin]} {
            set x [expr {$x - $gap}]
        } elseif {$x >= [$top_box xMax]} {
            set x [expr {$x + $gap}]
        } elseif {$y <= [$top_box yMin]} {
            set y [expr {$y - $gap}]
        } else {
            set y [expr {$y + $gap}]
        }
        set inst [$::block findInst $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts [format "check_views: %s placed at (%.2f, %.2f) um beside u_top/%s" $name \
            [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $pin_name]
    }
    place_beside u_launch $input
    place_beside u_capture $output

    # The clock is propagated, as after the chip's clock tree. An ideal clock
    # would take the model's insertion delay off its arcs.
    create_clock -name clk -period $period [get_ports clk]
    set_propagated_clock [all_clocks]

    # The model's checks hold the block's derates and its delays do not, so
    # the chip takes the block's derates too.
    foreach line [split $constraints "\n"] {
        if {[string match "set_timing_derate *" $line]} {
            eval $line
        }
    }
    source $::env(TOP_RC_TCL)
    estimate_parasitics -placement

    set in_pin u_top/$input
    set out_pin u_top/$output
    set setup [worst_path max -through [get_pins $in_pin]]
    set hold [worst_path min -through [get_pins $in_pin]]
    set late [worst_path max -through [get_pins $out_pin] -to [get_pins u_capture/D]]
    set early [worst_path min -through [get_pins $out_pin] -to [get_pins u_capture/D]]
    report_checks -through [get_pins $in_pin] -path_delay min_max -format full_clock_expanded \
        -fields {slew cap} -digits 3
    report_checks -through [get_pins $out_pin] -path_delay min_max -format full_clock_expanded \
        -fields {slew cap} -digits 3

    # arcs from the clock at the macro's pin
    set figures [dict create \
        input_setup [expr {$period + [dict get $setup target_clock] - [dict get $setup required]}] \
        input_hold [expr {[dict get $hold required] - [dict get $hold target_clock]}] \
        output_late [expr {[arrival_at $late $out_pin] - [dict get $late source_clock]}] \
        output_early [expr {[arrival_at $early $out_pin] - [dict get $early source_clock]}]]

    # slew and load for the flat step
    set slew [get_property [get_pins $in_pin] slew_max]
    set load [sta::capacitance_sta_ui [[get_nets -of_objects [get_pins $out_pin]] capacitance [sta::cmd_scene] max]]
    dict set figures input_slew $slew
    dict set figures output_load $load

    set file [open $figures_file w]
    puts $file [list set views_figures $figures]
    puts $file [list set lef_results $lef_results]
    close $file
    dict for {name value} $figures {
        puts [format "check_views: view %-12s %8.4f" $name $value]
    }
    exit 0
}

if {$step ne "flat"} {
    error "check_views: unknown step $step"
}

source $figures_file
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier hdm_top

# the view's constraints, with the outside of both ports at the clock edge
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $::env(CHECK_SLICE_SPEF)
}
set_input_delay 0 -clock clk [get_ports $input]
set_output_delay 0 -clock clk [get_ports $output]
set_input_transition [dict get $views_figures input_slew] [get_ports $input]
set_load [dict get $views_figures output_load] [get_ports $output]

# uncertainty is the chip's own and is left out on both sides
set_clock_uncertainty 0 [all_clocks]

set setup [worst_path max -from [get_ports $input]]
set hold [worst_path min -from [get_ports $input]]
set late [worst_path max -to [get_ports $output]]
set early [worst_path min -to [get_ports $output]]
report_checks -from [get_ports $input] -path_delay min_max -format full_clock_expanded -digits 3
report_checks -to [get_ports $output] -path_delay min_max -format full_clock_expanded -digits 3

# parasitics on the compared paths
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin_name]} {
        lappend unannotated $pin_name
    }
}
set bare {}
foreach path [list $setup $hold $late $early] {
    foreach pin_name [dict keys [dict get $path points]] {
        if {$pin_name in $unannotated} {
            lappend bare $pin_name
        }
    }
}
set results $lef_results
lappend results [list [expr {[llength $bare] ? "FAIL" : "pass"}] "parasitics" \
    "[llength $bare] drivers without parasitics on the paths, [llength $unannotated] in the design"]

# With the outside at the clock edge, the latest input that meets setup is the
# setup slack, and the earliest that meets hold is minus the hold slack.
set flat [dict create \
    input_setup [expr {$period - [dict get $setup slack]}] \
    input_hold [expr {-[dict get $hold slack]}] \
    output_late [dict get $late arrival] \
    output_early [dict get $early arrival]]

set failed 0
foreach result $results {
    puts [format "%s %-12s %s" {*}$result]
    if {[lindex $result 0] ne "pass"} {
        incr failed
    }
}
puts [format "check_views: %-12s %9s %9s %9s   tolerance %.3f ns" figure view flat difference $tolerance]
dict for {name value} $flat {
    set view [dict get $views_figures $name]
    set difference [expr {$view - $value}]
    set verdict pass
    if {abs($difference) > $tolerance} {
        set verdict FAIL
        incr failed
    }
    puts [format "%s %-12s %9.4f %9.4f %9.4f" $verdict $name $view $value $difference]
}
puts "check_views: [expr {[llength $results] + [dict size $flat] - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]

# switched capacitance, driver slew and period of each clock trunk net at the
# fast corner, from the final netlist and its extracted parasitics
foreach lef $::env(EM_LEFS) {
    read_lef $lef
}
source flow/common/liberty.tcl
foreach library $::env(EM_LIBS) {
    read_view_liberty $library
}
foreach netlist $::env(EM_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(EM_TOP)
read_spef $::env(EM_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(EM_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

set file [open $::env(EM_OUT)/clock_trunks.tsv w]
puts $file "clock\tnet\tdriver\tloads\tcapacitance_pf\tslew_ns\tperiod_ns"
set found 0
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {![llength $sources]} continue
    set period [get_property $clock period]
    foreach source $sources {
        if {![$source is_top_level_port]} continue
        set driver $source
        set net [get_nets -quiet [get_full_name $source]]
        if {$net eq ""} {
            puts "em: FAIL no net of the clock port [get_full_name $source]"
            exit 1
        }
        # the trunk runs from the port along single-load buffers up to the first net that branches
        for {set depth 0} {$depth < 12} {incr depth} {
            # antenna diodes on the trunk are no loads of the clock
            set loads {}
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                if {![string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
                    lappend loads $pin
                }
            }
            set capacitance [$net capacitance [sta::cmd_scene] max]
            set slews {}
            foreach key {slew_min_rise slew_min_fall} {
                lappend slews [get_property $driver $key]
            }
            puts $file [join [list [get_name $clock] [get_full_name $net] [get_full_name $driver] [llength $loads] \
                [format %.6f [expr {$capacitance * 1e12}]] [format %.6f [tcl::mathfunc::min {*}$slews]] [format %.4f $period]] \t]
            incr found
            if {[llength $loads] != 1} break
            set cell [get_cells -of_objects [lindex $loads 0]]
            set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
            if {[llength $output] != 1} break
            set driver $output
            set net [get_nets -of_objects $output]
        }
    }
}
close $file
puts "em: $found clock trunk nets"
if {!$found} {
    puts "em: FAIL no clock port found"
    exit 1
}

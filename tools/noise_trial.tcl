# spacing rule on the nets that the noise report lists for it, tried on a copy
# of the slice's final database in one incremental routing session
source flow/common/kit.tcl
source flow/common/extract.tcl
source flow/common/noise_rules.tcl
set out $::env(NOISE_TRIAL_OUT)
set nets $::env(NOISE_TRIAL_NETS)

set ::clock_tree_built 1
open_stage $::env(NOISE_TRIAL_ODB)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc wire_length {names} {
    set total 0
    foreach name $names {
        set total [expr {$total + [[[[ord::get_db_block] findNet $name] getWire] getLength]}]
    }
    return $total
}

proc total_wire {} {
    set total 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set total [expr {$total + [[$net getWire] getLength]}]
        }
    }
    return $total
}

# both sides on the same extraction, so that the slack moves only with the change
extract_corners $out/before [lindex $::env(TECH_LEF)] $::env(NOISE_TRIAL_RULES)
read_corner_spefs $out/before
puts [format "trial: before nets %.1f um, design %.0f um, setup %.3f ns, hold %.3f ns" \
    [expr {double([wire_length $nets]) / $units}] [expr {double([total_wire]) / $units}] \
    [worst_slack -max] [worst_slack -min]]

global_route -start_incremental
noise_spacing_rule $nets
foreach name $nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $out/drc.rpt -or_seed 1 -droute_end_iter 20

extract_corners $out/trial [lindex $::env(TECH_LEF)] $::env(NOISE_TRIAL_RULES)
read_corner_spefs $out/trial
puts [format "trial: after nets %.1f um, design %.0f um, setup %.3f ns, hold %.3f ns" \
    [expr {double([wire_length $nets]) / $units}] [expr {double([total_wire]) / $units}] \
    [worst_slack -max] [worst_slack -min]]
write_def $out/final.def

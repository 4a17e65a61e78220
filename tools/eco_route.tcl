# routing steps of the metal-only change

# The router cures antenna violations by itself at the end of a route, with a
# jumper or with new diodes or repeaters, and the last two are new cells in
# the base layers. The cure is left out, so that check_antennas sees the
# violation and the change picks its own cure.
proc eco_detailed_route {bottom top drc_report} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $drc_report -or_seed 1 -skip_antennas
}

# a jumper: the net's wire kept to the given layers, the ways into its pins aside
proc eco_net_layers {net_name layers} {
    set_net_routing -layers $layers [get_nets [string map {[ \\[ ] \\]} $net_name]]
}

# a try that is kept or taken back with its wiring
proc eco_try_begin {} {
    begin_trial
}

proc eco_try_end {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}

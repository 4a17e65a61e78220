# a quiet net's wire moved to the given layers, rerouted at the end of the
# incremental session
proc noise_layer_rule {net_name layers} {
    set net [[ord::get_db_block] findNet $net_name]
    set_net_routing -layers $layers [get_nets [string map {[ \\[ ] \\]} $net_name]]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

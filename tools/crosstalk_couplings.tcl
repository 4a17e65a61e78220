# Couplings of the nets in CROSSTALK_VICTIMS at one corner, by neighbour.
foreach lef $::env(CROSSTALK_LEFS) {
    read_lef $lef
}
read_def $::env(CROSSTALK_DESIGN)
read_spef -keep_capacitive_coupling $::env(CROSSTALK_SPEF)

foreach name $::env(CROSSTALK_VICTIMS) {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        puts "crosstalk: FAIL no net $name"
        exit 1
    }
    report_net_couplings -digits 2 $net
}

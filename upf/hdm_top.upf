upf_version 2.1

# supply ports and nets
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# power domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_SLICE -elements {u_slice0 u_slice1 u_slice2 u_slice3}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SLICE -primary_power_net VDD_SW -primary_ground_net VSS

# VDD_SW is switched off the board, at the same 1.2 V as VDD, so there is no switch cell and no level shifter
add_port_state VDD -state {ON 1.2}
add_port_state VDD_SW -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GROUND 0.0}
create_pst hdm_states -supplies {VDD VDD_SW VSS}
add_pst_state slices_on -pst hdm_states -state {ON ON GROUND}
add_pst_state slices_off -pst hdm_states -state {ON OFF GROUND}

# Every slice output is clamped to zero in the parent, on VDD, by the AND
# gates that hdm_iso_clamp instantiates. Their enable is the wrapper's pass
# net, low to clamp. Bit i of a wrapper's data takes the slice outputs in this
# order, least significant first.
set slice_outputs {res_valid}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend slice_outputs "res_data\[$bit\]"
}
lappend slice_outputs res_last sts_ready sts_sat bist_done
for {set bit 0} {$bit < 4} {incr bit} {
    lappend slice_outputs "bist_fail\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend slice_outputs "scan_out\[$bit\]"
}

foreach slice {0 1 2 3} {
    set clamps {}
    set bit 0
    foreach port $slice_outputs {
        lappend clamps [list "u_clamp$slice/g_bit\[$bit\]/u_and" "u_slice$slice/$port"]
        incr bit
    }
    set_isolation iso_slice$slice -domain PD_SLICE \
        -elements [list u_slice$slice] -applies_to outputs \
        -clamp_value 0 -location parent \
        -isolation_power_net VDD -isolation_ground_net VSS \
        -isolation_signal u_clamp$slice/pass -isolation_sense low \
        -instance $clamps
    use_interface_cell clamp_slice$slice -strategy iso_slice$slice -domain PD_SLICE \
        -lib_cells {sg13g2_and2_1}
}

# supplies: the slice rail and ground, cells and macros alike
add_global_connection -net VDD_SW -power -pin_pattern {^VDD$}
add_global_connection -net VDD_SW -power -pin_pattern {^VDD!$}
add_global_connection -net VDD_SW -power -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD_SW -ground VSS

# Metal1 rails, and TopMetal1 straps that are the slice's supply pins. The
# straps carry the rail along the column from the top's taps, so they are wide,
# while the stacks down to the rails keep the five columns of a 2.2 um strap
# and block no more routing tracks than that.
define_pdn_grid -name slice -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid slice -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid slice -layer TopMetal1 -width 8.0 -spacing 22.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid slice -layers {Metal1 TopMetal1} -max_columns 5

# Metal5 straps across each SRAM's upright Metal4 supply pins. The pitch is
# under the 38.8 um of the VDD! pins at the pin edge, so every macro
# orientation gets a VDD_SW strap over them.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -voltage_domains CORE \
    -halo {2.4 2.4 2.4 2.4} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 9.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

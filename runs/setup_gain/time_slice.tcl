# OpenSTA session of one slice layout at slow_1p08V_125C, func mode, loaded as
# sign-off loads it, then the path reports that the setup comparison reads.
# Environment: GAIN_BUILD (build folder with hdm_slice/ and signoff/hdm_slice/),
# GAIN_SDC (the func constraints of the build's commit), GAIN_OUT (report folder).

set build $::env(GAIN_BUILD)
set out $::env(GAIN_OUT)
set corner slow_1p08V_125C
file mkdir $out

# libraries as sign-off reads them
set stock_lib /opt/orfs/flow/platforms/ihp-sg13g2/lib
set sram_copy $build/signoff/hdm_slice/liberty$stock_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_${corner}.lib
read_liberty $stock_lib/sg13g2_stdcell_${corner}.lib
read_liberty $sram_copy

# in openroad the views let the port budgets leave the SRAMs out of the mean clock arrival, as sign-off does
if {[info commands ::ord::get_db] ne ""} {
    set stock_lef /opt/orfs/flow/platforms/ihp-sg13g2/lef
    read_lef $stock_lef/sg13g2_tech.lef
    read_lef $stock_lef/sg13g2_stdcell.lef
    read_lef $stock_lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
}
read_verilog $build/hdm_slice/final.v
link_design hdm_slice

# parasitics before and after the constraints, as sign-off does
set spef $build/signoff/hdm_slice/parasitics/${corner}.spef
read_spef $spef

set ::clock_tree_built 1
source $::env(GAIN_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

set_cmd_units -time ns -capacitance fF
set fields {slew cap input_pins fanout}
set start {u_gather.word0[1]$_DFFE_PN0P_}
set end {u_butterfly.sum[31]$_DFF_PN0_}

# lane 0 sum through the 1.1 startpoint
report_checks -path_delay max -from [get_pins $start/CLK] -to [get_pins $end/D] \
    -fields $fields -format full_clock_expanded -digits 3 > $out/lane0_sum.rpt

# worst path to the same endpoint from any start
report_checks -path_delay max -to [get_pins $end/D] \
    -fields $fields -format full_clock_expanded -digits 3 > $out/lane0_sum_any.rpt

# worst path of the build
report_checks -path_delay max -fields $fields -format full_clock_expanded -digits 3 > $out/worst.rpt

# worst endpoints
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format end -digits 3 > $out/worst_10.rpt

# slack of every setup endpoint of the clk group, for the distribution
set listing [open $out/endpoints.tsv w]
foreach path [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path pin]
    set role [$path check_role]
    puts $listing [join [list [format %.4f [sta::time_sta_ui [$path slack]]] $role [get_full_name $pin] [get_full_name [get_property $path startpoint]]] \t]
}
close $listing

puts "worst setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"

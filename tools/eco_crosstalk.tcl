# one setup and one hold repair with switching neighbours counted, as the
# crosstalk check times them; the aim's fitted terms and layout parts stay
# off, so that only the crosstalk term is added to the timing
set_signoff_aim
set_signoff_parts -layout 0 -timecheck_fences 0 -tight_blocks 0 -fitted_terms 0 -crosstalk_terms 1
puts "crosstalk repair: before"
report_worst_slack -max -digits 3
# a level with room to spare may price period higher, so that the repair buffers
# the long coupled wires it would otherwise only resize
if {[info exists ::env(ECO_CROSSTALK_AREA_PER_PERIOD)]} {
    set_opt_config -area_per_period $::env(ECO_CROSSTALK_AREA_PER_PERIOD)
}
repair_timing -setup -setup_margin $::env(ECO_CROSSTALK_MARGIN)
if {[info exists ::env(ECO_CROSSTALK_BUFFER_SLEW)]} {
    set buffered [crosstalk_buffer_slow_drivers $::env(ECO_CROSSTALK_MARGIN) \
        $::env(ECO_CROSSTALK_BUFFER_SLEW) $::env(ECO_CROSSTALK_BUFFER)]
    puts "crosstalk repair: $buffered slow drivers buffered"
    repair_timing -setup -setup_margin $::env(ECO_CROSSTALK_MARGIN)
}
if {[info exists ::env(ECO_CROSSTALK_AREA_PER_PERIOD)]} {
    set_opt_config -area_per_period 1.2
}
puts "crosstalk repair: after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(ECO_CROSSTALK_HOLD_MARGIN)
puts "crosstalk hold repair: after"
report_worst_slack -min -digits 3
set_signoff_parts -reset
set_signoff_aim -off

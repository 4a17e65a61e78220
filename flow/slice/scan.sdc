source constraints/hdm_slice_shift.sdc

# The tester switches scan_en between shift and capture at its own clock.
# Sign-off's modes hold the port constant, so this scene alone gives its tree
# a bound, the shift period with the shift budgets.
unset_case_analysis [get_ports scan_en]

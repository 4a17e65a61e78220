source constraints/hdm_top_func.sdc

# The layout leaves scan_en and test_mode free, so that their nets get buffer
# trees and the shift paths get hold repair; the sign-off modes hold them.
unset_case_analysis [get_ports {scan_en test_mode}]

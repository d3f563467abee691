# FUNCTIONAL MODE
# Scan shift is off in operation, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers and clock gates work as in operation only with test_mode low.
set_case_analysis 0 [get_ports test_mode]

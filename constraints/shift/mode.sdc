# SHIFT MODE
# Every flop takes its scan input while scan_en is high.
set_case_analysis 1 [get_ports scan_en]
# test_mode passes the raw resets and opens the clock gates, so every flop shifts from the ports.
set_case_analysis 1 [get_ports test_mode]

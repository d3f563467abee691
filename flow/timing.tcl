source $::env(MUD_ROOT)/flow/session.tcl
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max -digits 3
report_tns -digits 3
utl::report "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3

# A PRIORI A1 TO A2
# The stage carries only wire and the pass-1 zero, and keeps room for the damping of the functional ECO.
report_checks -path_delay max -from [get_cells u_sequencer.a1_apriori*] -to [get_cells u_array.a2_apriori*] \
    -format full_clock_expanded -digits 3

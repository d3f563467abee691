# Port budgets count from the mean clock arrival once the tree exists, so the constraints are read again. The flow
# no longer has SDC_FILE at this stage.
set ::clock_tree_built 1
source $::env(MUD_FLOW)/mardan_mud.sdc
estimate_parasitics -placement

# Setup is repaired in the functional mode, because scan_en at the functional period is no real path. Hold is repaired
# with scan_en free, so that the shift paths get their hold buffers too.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Tree and repair buffers join the supplies.
global_connect

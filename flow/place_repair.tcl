# Setup is repaired on the legal placement with ideal clocks, and hold waits for the clock tree. The repair holds scan
# shift off as the functional mode does, because the scan_en tree would otherwise take every pass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# The first pass strings long rebuffer chains onto side loads of some critical nets, which then sit on the critical
# path themselves. The chains are removed and the second pass may only resize, swap and clone.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
        lappend chained [$inst getName] [[$driver getInst] getName]
    }
}
set chained [lsort -unique $chained]
utl::report "removing [llength $chained] chained rebuffer cells"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -skip_buffering -repair_tns 100 -verbose
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Slew and capacitance left on the long nets to the SRAM pins
repair_design
detailed_placement
check_placement -verbose

# Port and repair buffers join the supplies.
global_connect

source $::env(MUD_ROOT)/flow/session.tcl
if {[info exists ::env(SPEF)]} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
    read_spef $::env(SPEF)
} else { estimate_parasitics -placement }

# SUMMARY
report_worst_slack -max -digits 3
report_tns -digits 3
utl::report "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3

# A PRIORI A1 TO A1P
# The stage carries only wire, and keeps room for the damping of the functional ECO.
report_checks -path_delay max -from [get_cells u_sequencer.a1_apriori*] -to [get_cells u_array.a1p_apriori*] \
    -format full_clock_expanded -digits 3

# HOLD CELLS ON SRAM INPUTS
# Each SRAM input is traced back through the chain of hold cells that repair put in front of it.
set block [ord::get_db_block]
set hold_cells {}
set inputs 0
set delayed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *CLK [[$iterm getMTerm] getName]]} continue
        set source [[$iterm getNet] getFirstOutput]
        if {$source eq "NULL" || [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} continue
        incr inputs
        set chain 0
        set driver [[$iterm getNet] getFirstOutput]
        while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
            lappend hold_cells [[$driver getInst] getName]
            incr chain
            set input [[$driver getInst] findITerm A]
            set driver [expr {[$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
        }
        if {$chain} { incr delayed }
    }
}
set total 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { incr total }
}
utl::report "hold cells: $total in all, [llength [lsort -unique $hold_cells]] in front of SRAM inputs, on $delayed of $inputs switching SRAM inputs"

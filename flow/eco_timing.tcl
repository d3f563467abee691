source $::env(MUD_ROOT)/flow/session.tcl
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
utl::report "corner $corner, mode $::env(MODE)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# A PRIORI A1 TO A1P
report_checks -path_delay max -from [get_cells u_sequencer.a1_apriori*] -to [get_cells u_array.a1p_apriori*] \
    -format full_clock_expanded -digits 3

# CELLS THAT THE ROUND ADDED
set start [odb::dbDatabase_create]
odb::read_db $start $::env(START)
set before [dict create]
foreach inst [[[$start getChip] getBlock] getInsts] { dict set before [$inst getName] 1 }
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] || [$inst getFirstOutput] eq "NULL"} continue
    lappend pins [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "direction == output"]
}
utl::report "[llength $pins] cells added by the round"
# A metal-only round adds none: the spares that it put to use stand for them, those with a loaded output.
if {![llength $pins]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [$inst getFirstOutput] eq "NULL"} continue
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL" || [[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} continue
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    }
    utl::report "[llength $pins] spares in use"
}
if {![llength $pins]} { utl::error FLW 971 "no cell was added or put to use between $::env(START) and $::env(PLACED)" }
report_checks -path_delay max -through [concat {*}$pins] -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3
report_checks -path_delay min -through [concat {*}$pins] -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3
report_checks -path_delay max -through [concat {*}$pins] -group_path_count 10 -endpoint_path_count 1 -format end \
    -digits 3
report_checks -path_delay min -through [concat {*}$pins] -group_path_count 10 -endpoint_path_count 1 -format end \
    -digits 3

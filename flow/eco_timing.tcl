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

# ENDPOINTS OF THE METAL-ONLY ROUND
# The endpoints of the round's final table, whose routed slack was timed on sign-off's extraction of the base, timed
# here on the flow's extraction of the whole final database.
if {![info exists ::env(SETUP_REPORT)] || ![file exists $::env(SETUP_REPORT)]} {
    utl::report "no setup repair table of a metal-only round"
} else {
    set channel [open $::env(SETUP_REPORT)]
    set lines [split [read $channel] \n]
    close $channel
    set start [lsearch -glob $lines "patch endpoints at the first routing*"]
    if {$start < 0} { utl::error FLW 966 "no final table in $::env(SETUP_REPORT)" }
    utl::report [format "  %-60s %9s %9s" endpoint round here]
    foreach line [lrange $lines [expr {$start + 2}] end] {
        if {![regexp {^\s+(\S+)\s+\S+\s+\S+\s+(\S+)\s+\S+$} $line -> name routed]} break
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { utl::error FLW 970 "endpoint $name of $::env(SETUP_REPORT) is not in the design" }
        utl::report [format "  %-60s %9s %9.3f" $name $routed [get_property $pin slack_max]]
    }
}

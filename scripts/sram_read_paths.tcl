# Worst setup slack from each SRAM's DOUT pins at the slow corner, and the longest wire run from a DOUT pin to its
# load, on a routed database with sign-off's parasitics (SPEF) or on a globally routed one with the router's estimate.
source $::env(MUD_ROOT)/flow/session.tcl
if {[info exists ::env(SPEF)]} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -global_routing
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts [format "%-22s %6s %10s %14s  %s" macro pins "slack (ns)" "longest (um)" "worst endpoint"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    set longest 0.0
    foreach iterm [$inst getITerms] {
        if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} continue
            lassign [$load getAvgXY] found load_x load_y
            set longest [expr {max($longest, (abs($load_x - $x) + abs($load_y - $y)) / double($dbu))}]
        }
        if {[llength [[$iterm getNet] getITerms]] > 1} { lappend pins "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
    if {![llength $pins]} continue
    set path [lindex [find_timing_paths -from [get_pins $pins] -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        puts "FAIL: no timed path from [$inst getName]"
        incr failures
        continue
    }
    puts [format "%-22s %6d %10.3f %14.1f  %s" [$inst getName] [llength $pins] [get_property $path slack] $longest \
        [get_full_name [get_property $path endpoint]]]
}
if {$failures} {
    puts "SRAM READ PATHS FAILED: $failures"
    exit 1
}

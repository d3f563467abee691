# Setup paths that leave less than a share of the clk_core period, grouped by the registers at both ends. Bit and
# lane indices are dropped from the names, so that one line stands for a bus or a row of lanes.
source $::env(MUD_ROOT)/flow/session.tcl
if {[info exists ::env(SPEF)]} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
    read_spef $::env(SPEF)
} else { estimate_parasitics -placement }

set share [expr {[info exists ::env(SHARE)] ? $::env(SHARE) : 0.05}]
set period [get_property [get_clocks clk_core] period]
set bound [expr {$share * $period}]

proc register_group {pin} {
    if {[catch {get_full_name [get_property $pin instance]} name]} { set name [get_full_name $pin] }
    regsub {\$.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub -all {_[0-9]+_} $name {_*_} name
    return $name
}

set groups [dict create]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound] {
    if {[get_property [get_property $path endpoint_clock] name] ne "clk_core"} continue
    set start [register_group [get_property $path startpoint]]
    set end [register_group [get_property $path endpoint]]
    set slack [get_property $path slack]
    set key "$start -> $end"
    if {![dict exists $groups $key]} { dict set groups $key [list 0 $slack] }
    lassign [dict get $groups $key] number worst
    dict set groups $key [list [expr {$number + 1}] [expr {min($worst, $slack)}]]
    incr count
}

utl::report "clk_core endpoints with setup slack under [format %.3f $bound] ns ($share of [format %.3f $period] ns): $count"
foreach key [lsort -command {apply {{a b} {upvar groups groups; expr {[lindex [dict get $groups $a] 1] < [lindex [dict get $groups $b] 1] ? -1 : 1}}}} [dict keys $groups]] {
    lassign [dict get $groups $key] number worst
    utl::report [format "%8.3f %5d  %s" $worst $number $key]
}

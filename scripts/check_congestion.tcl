set failures 0
proc failed {message} {
    upvar #0 failures failures
    incr failures
    puts "FAIL: $message"
}

# The specification's limit on a gcell edge beside a macro, and the halo that bounds "beside".
set limit_pct [expr {[info exists ::env(EDGE_LIMIT_PCT)] ? $::env(EDGE_LIMIT_PCT) : 90.0}]
set halo_um 40.0

read_db $::env(ROUTED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM PINS
# Every SRAM signal input is on a net, and every SRAM pin on a net with another pin lies under one of that net's
# global-route guides. Unused outputs (the masked data bits) drive nothing and are left out.
set pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            if {[$iterm isInputSignal]} { failed "$name is on no net" }
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr pins
        set box [$iterm getBBox]
        set reached 0
        foreach guide [$net getGuides] {
            set area [$guide getBox]
            if {[$area xMin] <= [$box xMax] && [$box xMin] <= [$area xMax] && [$area yMin] <= [$box yMax]
                    && [$box yMin] <= [$area yMax]} {
                set reached 1
                break
            }
        }
        if {!$reached} { failed "$name is not reached by the route of [$net getName]" }
    }
}
puts "$pins SRAM pins on nets"

# CONGESTION
# The router keeps each gcell's usage and capacity in the database. The heat map gives, for every gcell, the use of its
# more loaded edge summed over the routing layers, and it is filled only in a GUI session.
set usage_file [file join $::env(REPORTS) routing_usage.csv]
file delete $usage_file
gui::show "gui::set_heatmap Routing Layer All
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $usage_file" false
if {![file exists $usage_file]} { failed "the router's congestion map could not be read" }

# A gcell is beside a macro when its centre lies in the macro's 40 um halo. A gcell across the macro's edge is mostly
# obstruction, and its reduced capacity makes its figure meaningless.
set rings {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($halo_um * $dbu)}]
    lappend rings [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $halo]
}

if {[catch {open $usage_file} file]} {
    puts "CHECK CONGESTION FAILED: no usage map"
    exit 1
}
gets $file header
set checked 0
set worst 0.0
set worst_place ""
while {[gets $file line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    if {$value eq ""} continue
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    foreach ring $rings {
        lassign $ring name left bottom right top halo
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$x < $left - $halo || $x > $right + $halo || $y < $bottom - $halo || $y > $top + $halo} continue
        if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} break
        incr checked
        if {$value > $worst} {
            set worst $value
            set worst_place [format "%s at (%.1f, %.1f) um" $name [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
        }
        if {$value > $limit_pct} {
            failed [format "gcell at (%.1f, %.1f) um beside %s is %.1f%% used" [expr {$x0 / double($dbu)}] \
                [expr {$y0 / double($dbu)}] $name $value]
        }
        break
    }
}
close $file
if {!$checked} { failed "no gcell beside a macro was read from $usage_file" }
puts [format "%d gcells beside macros, the most used %.1f%% (%s)" $checked $worst $worst_place]

if {$failures} {
    puts "CHECK CONGESTION FAILED: $failures"
    exit 1
}
puts "CHECK CONGESTION PASSED"

set failures 0
proc failed {message} {
    upvar #0 failures failures
    incr failures
    puts "FAIL: $message"
}

# CONSTRAINTS THAT MATCH NOTHING
# Every object query in the constraints must find something for each of its patterns.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::ci_$command
    proc $command {args} [string map [list COMMAND $command] {
        set patterns [lindex $args end]
        set options [lrange $args 0 end-1]
        if {"-quiet" ni $args && "-of_objects" ni $args && ![string match -* $patterns]} {
            foreach pattern $patterns {
                if {[string match _* $pattern] || [llength [::ci_COMMAND -quiet {*}$options $pattern]]} continue
                failed "COMMAND $pattern matches nothing"
            }
        }
        return [::ci_COMMAND {*}$args]
    }]
}

source $::env(MUD_ROOT)/flow/session.tcl
set block [ord::get_db_block]

# UNCONSTRAINED ENDPOINTS
sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
puts $report
if {[string trim $report] ne ""} { failed "check_setup in mode $::env(MODE) is not clean" }

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isPlaced]} { failed "[$inst getName] is not placed" }
    if {[$inst getOrient] ni {R0 MX}} { failed "[$inst getName] has orientation [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        failed "[$inst getName] lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % 5 || $y % 5} { failed "[$inst getName] is off the 5 nm manufacturing grid" }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            failed "[$first getName] overlaps [$second getName]"
        }
    }
}
if {[llength $macros] != 8} { failed "[llength $macros] macros, not 8" }

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            failed "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net of its kind"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { failed "$net: $message" }
}

if {$failures} {
    puts "CI CHECKS FAILED: $failures in mode $::env(MODE)"
    exit 1
}
puts "CI CHECKS PASSED in mode $::env(MODE)"

read_db $::env(FINAL)
set block [ord::get_db_block]

# Hold repair names its buffers and delay cells hold<N>. Each is followed forward through combinational cells to the
# pins that end its paths: SRAM pins, scan data pins (SCD), other flop pins and output ports.
proc endpoints {inst} {
    set found {}
    set pending [list $inst]
    set seen [dict create $inst 1]
    while {[llength $pending]} {
        set driver [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach output [$driver getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            foreach bterm [$net getBTerms] { lappend found [list functional [$bterm getName]] }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set sink [$iterm getInst]
                set master [$sink getMaster]
                set pin "[$sink getName]/[[$iterm getMTerm] getName]"
                if {[$master isBlock]} {
                    lappend found [list sram $pin]
                } elseif {[$master isSequential]} {
                    lappend found [list [expr {[[$iterm getMTerm] getName] eq "SCD" ? "scan" : "functional"}] $pin]
                } elseif {![dict exists $seen $sink]} {
                    dict set seen $sink 1
                    lappend pending $sink
                }
            }
        }
    }
    return $found
}

# A cell whose fan-out reaches an SRAM pin counts there first, then one that reaches a scan data pin. A shared cell
# also reaches pins of a later class.
set classes {sram scan functional}
set cells [dict create]
set pins [dict create]
set masters [dict create]
foreach class $classes {
    dict set cells $class 0
    dict set pins $class {}
    dict set shared $class 0
}
set total 0
set unused 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    # A metal-only ECO leaves the hold cells of a replaced cone in place with their outputs open: counted apart.
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
        incr unused
        continue
    }
    incr total
    set reached [endpoints $inst]
    if {![llength $reached]} { utl::error FLW 941 "[$inst getName] drives no endpoint" }
    set kinds [lsort -unique [lmap item $reached {lindex $item 0}]]
    foreach class $classes {
        if {$class in $kinds} break
    }
    dict incr cells $class
    if {[llength $kinds] > 1} { dict incr shared $class }
    dict incr masters "$class [[$inst getMaster] getName]"
    foreach item $reached {
        if {[lindex $item 0] eq $class} { dict lappend pins $class [lindex $item 1] }
    }
}
if {!$total} { utl::error FLW 942 "no hold cell in $::env(FINAL)" }

# TABLE
puts "Hold cells of $::env(FINAL)"
puts [format "%-12s %7s %7s %14s  %s" class cells shared "pins reached" masters]
foreach class $classes {
    set used {}
    foreach key [lsort [dict keys $masters "$class *"]] {
        lappend used "[lindex $key 1] [dict get $masters $key]"
    }
    puts [format "%-12s %7d %7d %14d  %s" $class [dict get $cells $class] [dict get $shared $class] \
        [llength [lsort -unique [dict get $pins $class]]] [join $used {, }]]
}
puts [format "%-12s %7d" total $total]
puts [format "%-12s %7d  left in place with their outputs open" unused $unused]

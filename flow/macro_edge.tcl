set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]

# The SRAM read takes 6.6 ns at the slow corner, so each read register stands at its DOUT pin before global
# placement. The constant inputs of every SRAM share tie cells in the same band, because one tie cell for each pin
# left over 1,400 ties scattered along the first row, and their wires jogged along the halo and filled Metal3.
#
# Rules, from the pin edge outwards across the halo:
#   row 1      tie cells, one for each run of pins of one value within one DOUT pitch, eight pins at most
#   rows 2, 3  read registers, centred on their DOUT pins in pin order, alternating rows where the pitch is narrower
#              than a register
# The cells are FIRM for global placement and released after it, so that legalisation and repair may still nudge them.

proc pin_x {iterm} {
    lassign [$iterm getAvgXY] found x y
    return $x
}

proc tie_value {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    switch -- [[[$driver getInst] getMaster] getName] {
        sg13g2_tiehi { return 1 }
        sg13g2_tielo { return 0 }
    }
    return ""
}

# Rows that face the pin edge beyond the halo, nearest first, each as {row y}.
proc facing_rows {block macro facing_up left right} {
    set box [$macro getBBox]
    set rows {}
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMax] < $right || [$area xMin] > $left} continue
        if {$facing_up && [$area yMin] >= [$box yMax]} {
            lappend rows [list $row [$area yMin]]
        } elseif {!$facing_up && [$area yMax] <= [$box yMin]} {
            lappend rows [list $row [$area yMin]]
        }
    }
    set rows [lsort -integer -index 1 -[expr {$facing_up ? "increasing" : "decreasing"}] $rows]
    if {[llength $rows] < 3} { utl::error FLW 941 "fewer than three rows face the pins of [$macro getName]" }
    return $rows
}

# Places cells in one row at the x that each wants, west to east, moved east just enough to clear the one before.
proc place_in_row {row_entry wanted} {
    upvar #0 site_width site_width
    lassign $row_entry row y
    set area [$row getBBox]
    set origin [$area xMin]
    set next [$area xMin]
    foreach entry [lsort -integer -index 0 $wanted] {
        lassign $entry x inst
        set width [[$inst getMaster] getWidth]
        set x [expr {$origin + round(($x - $width / 2.0 - $origin) / double($site_width)) * $site_width}]
        if {$x < $next} { set x $next }
        if {$x + $width > [$area xMax]} { utl::error FLW 942 "[$inst getName] does not fit in its row" }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set next [expr {$x + $width}]
    }
}

# Joins a run of pins to the tie cell of its first pin and removes the others' tie cells, which drive nothing else.
proc share_tie {args} {
    set block [ord::get_db_block]
    set keep [[lindex $args 0 1] getNet]
    set tie [[$keep getFirstOutput] getInst]
    set sum 0
    foreach entry $args {
        lassign $entry x iterm
        set sum [expr {$sum + $x}]
        set net [$iterm getNet]
        if {$net eq $keep} continue
        $iterm disconnect
        $iterm connect $keep
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy [[$net getFirstOutput] getInst]
            odb::dbNet_destroy $net
        }
    }
    return [list [expr {round($sum / double([llength $args]))}] $tie]
}

set ties_before 0
set ties_after 0
set registers 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]

    # READ REGISTERS
    set reads {}
    foreach iterm [$macro getITerms] {
        if {![string match *DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach load [$net getITerms] {
            if {$load ne $iterm} { lappend loads $load }
        }
        if {![llength $loads]} continue
        set register [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] ne [[$register getMaster] findMTerm D]} {
            utl::error FLW 943 "[$macro getName]/[[$iterm getMTerm] getName] does not drive one register's D pin"
        }
        lappend reads [list [pin_x $iterm] $register]
    }
    if {![llength $reads]} continue
    set reads [lsort -integer -index 0 $reads]
    set pin_y [lindex [[lindex [$macro getITerms] 0] getAvgXY] 2]
    foreach iterm [$macro getITerms] {
        if {[string match *DOUT* [[$iterm getMTerm] getName]]} { set pin_y [lindex [$iterm getAvgXY] 2] }
    }
    set facing_up [expr {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])}]
    set pitch [expr {[lindex $reads 1 0] - [lindex $reads 0 0]}]
    set register_width [[[lindex $reads 0 1] getMaster] getWidth]
    set rows [facing_rows $block $macro $facing_up [lindex $reads 0 0] [lindex $reads end 0]]

    set first {}
    set second {}
    set index 0
    foreach entry $reads {
        if {$pitch < $register_width + $site_width && $index % 2} { lappend second $entry } else { lappend first $entry }
        incr index
        incr registers
    }
    place_in_row [lindex $rows 1] $first
    if {[llength $second]} { place_in_row [lindex $rows 2] $second }

    # SHARED TIE CELLS
    set constants {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set value [tie_value $net]
        if {$value eq ""} continue
        lappend constants [list [pin_x $iterm] $value $iterm]
    }
    set wanted {}
    foreach value {0 1} {
        set group {}
        foreach entry [lsort -integer -index 0 $constants] {
            lassign $entry x pin_value iterm
            if {$pin_value != $value} continue
            if {[llength $group] && ($x - [lindex $group 0 0] > $pitch || [llength $group] == 8)} {
                lappend wanted [share_tie {*}$group]
                set group {}
            }
            lappend group [list $x $iterm]
        }
        if {[llength $group]} { lappend wanted [share_tie {*}$group] }
    }

    place_in_row [lindex $rows 0] $wanted
    utl::report "[$macro getName]: [llength $reads] read registers at a pitch of\
        [format %.2f [expr {$pitch / double($dbu)}]] um, [llength $constants] constant pins on [llength $wanted] tie cells"
    incr ties_before [llength $constants]
    incr ties_after [llength $wanted]
}
utl::report "$registers read registers placed, $ties_before macro tie cells merged into $ties_after"

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# UNITS
# Highlight group, colour as the viewer draws that group, and legend text of each unit.
set units {
    u_input_unit     0 "#00ff00" "input unit"
    u_estimator      1 "#ffff00" "channel estimator"
    u_array          2 "#00ffff" "metric array, hypotheses, max-log"
    u_sequencer      3 "#ff00ff" "pass sequencer"
    u_link0          4 "#ff0000" "LLR link, user 0"
    u_link1          5 "#00a000" "LLR link, user 1"
    u_control_status 6 "#a000a0" "control and status"
    memory           7 "#4040ff" "SRAM wrappers (read registers)"
}
set groups [dict create]
foreach {unit group color text} $units { dict set groups $unit $group }
foreach wrapper {u_sample0 u_sample1 u_estimate0 u_estimate1 u_apriori0 u_apriori1 u_extrinsic0 u_extrinsic1} {
    dict set groups $wrapper [dict get $groups memory]
}

# Synthesis keeps hierarchical names on flops and tie cells and calls the other cells _N_. Every such cell and repair
# buffer takes the unit of the nearest named cell, by a breadth-first walk over signal nets from all named cells at once. Nets with
# many pins (scan enable, resets, tie nets) are not walked, because they join every unit. Clock tree and repair
# buffers pass the walk on but stay grey.
set max_pins 24
set unit_of [dict create]
set pending {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(u_[a-z_0-9]+)\.} $name -> unit] && [dict exists $groups $unit]} {
        dict set unit_of $name $unit
        lappend pending $inst
    }
}
set walked 0
while {$walked < [llength $pending]} {
    set inst [lindex $pending $walked]
    incr walked
    set unit [dict get $unit_of [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $max_pins} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            set name [$neighbour getName]
            if {[dict exists $unit_of $name] || [[$neighbour getMaster] isBlock]} continue
            if {[regexp {^(clk|delaybuf_|u_)} $name]} continue
            dict set unit_of $name $unit
            lappend pending $neighbour
        }
    }
}

set coloured [dict create]
foreach {unit group color text} $units { dict set coloured $group {} }
set grey 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}} continue
    if {[dict exists $unit_of $name] && [regexp {^(_[0-9]+_|u_)} $name]} {
        dict lappend coloured [dict get $groups [dict get $unit_of $name]] $name
    } else {
        incr grey
    }
}
foreach {unit group color text} $units {
    puts [format "%-18s %6d cells" $unit [llength [dict get $coloured $group]]]
}
puts [format "%-18s %6d cells" grey $grey]

proc draw {} {
    global block dbu die units coloured
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Labels" visible true

    dict for {group names} $coloured {
        foreach name $names { gui::highlight_inst $name $group }
    }

    # MACRO NAMES
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        add_label -position [list $x $y] -anchor center -color white -size 24 [lindex [split [$inst getName] .] 0]
    }

    # LEGEND AND TITLE
    # The legend stands in a strip under the die, so that it hides no cell.
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set column 0
    set row 0
    foreach {unit group color text} [concat $units {grey - "#a0a0a0" "clock tree, repair and hold buffers"}] {
        set x [expr {20 + $column * $width / 3.0}]
        set y [expr {-55 - $row * 65}]
        add_label -position [list $x $y] -anchor "left center" -color $color -size 22 $text
        if {[incr column] == 3} {
            set column 0
            incr row
        }
    }
    add_label -position [list 20 [expr {$height + 35}]] -anchor "left center" -color white -size 24 \
        "Mardan-MUD standard cells by unit, [file tail $::env(PICTURE_DB)] of flow variant $::env(VARIANT)"

    save_image -area [list -20 -230 [expr {$width + 20}] [expr {$height + 70}]] -width $::env(WIDTH) $::env(PNG)
}

gui::show "draw" false
puts "written $::env(PNG)"

# The spare cells of a database (PICTURE_DB): spare gates, spare flops and the DAMPING spare, those that a patch uses
# (output connected, or a flop's data input off its tie cell), and the base cells that a metal-only ECO left unused
# (UNUSED_LIST, one instance name a line, optional), each in a colour of its own, with every other cell in grey.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Highlight group and the colour in which the viewer draws it.
set classes {
    gate    1 "#ffff00" "spare gate, free"
    flop    3 "#ff00ff" "spare flop, free"
    damping 2 "#00ffff" "DAMPING spare"
    used    4 "#ff0000" "spare used by the ECO"
    unused  0 "#00ff00" "base cell left unused by the ECO"
}
set members [dict create]
foreach {class group color text} $classes { dict set members $class {} }

proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 1 }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

set unused [dict create]
if {[info exists ::env(UNUSED_LIST)] && $::env(UNUSED_LIST) ne ""} {
    foreach name [split [string trim [read [open $::env(UNUSED_LIST)]]] "\n"] { dict set unused $name 1 }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $unused $name]} {
        dict lappend members unused $name
        continue
    }
    if {[string match u_control_status.damping* $name]} {
        dict lappend members [expr {[tied [$inst findITerm D]] ? "damping" : "used"}] $name
        continue
    }
    if {![string match spare_* $name] || [string match sg13g2_tie* $master]} continue
    if {[$inst findITerm CLK] ne "NULL"} {
        dict lappend members [expr {[tied [$inst findITerm D]] ? "flop" : "used"}] $name
    } elseif {[string match sg13g2_antenna* $master]} {
        dict lappend members [expr {[[$inst findITerm A] getNet] eq "NULL" ? "gate" : "used"}] $name
    } else {
        set output [$inst getFirstOutput]
        dict lappend members [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? "gate" : "used"}] $name
    }
}
proc area {names} {
    upvar #0 block block
    upvar #0 dbu dbu
    set total 0.0
    foreach name $names {
        set master [[$block findInst $name] getMaster]
        set total [expr {$total + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    return $total
}
set cell_area 0.0
set ties {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[string match spare_* [$inst getName]] && [string match sg13g2_tie* [$master getName]]} { lappend ties [$inst getName] }
}
foreach {class group color text} $classes {
    set names [dict get $members $class]
    puts [format "%-8s %5d cells %9.1f um2  %s" $class [llength $names] [area $names] $text]
}
puts [format "%-8s %5d cells %9.1f um2  spare tie cells" ties [llength $ties] [area $ties]]
puts [format "cell area without fill %.1f um2" $cell_area]

proc draw {} {
    global block dbu die classes members
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Labels" visible true
    foreach {class group color text} $classes {
        foreach name [dict get $members $class] { gui::highlight_inst $name $group }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        add_label -position [list $x $y] -anchor center -color white -size 24 [lindex [split [$inst getName] .] 0]
    }
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set column 0
    set row 0
    foreach {class group color text} $classes {
        add_label -position [list [expr {20 + $column * $width / 3.0}] [expr {-55 - $row * 65}]] -anchor "left center" \
            -color $color -size 22 "$text ([llength [dict get $members $class]])"
        if {[incr column] == 3} {
            set column 0
            incr row
        }
    }
    add_label -position [list 20 [expr {$height + 35}]] -anchor "left center" -color white -size 24 \
        "Mardan-MUD spare cells, [file tail $::env(PICTURE_DB)] of flow variant $::env(VARIANT)"
    save_image -area [list -20 -165 [expr {$width + 20}] [expr {$height + 70}]] -width $::env(WIDTH) $::env(PNG)
}

gui::show "draw" false
puts "written $::env(PNG)"

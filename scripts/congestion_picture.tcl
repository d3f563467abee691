read_db $::env(ROUTED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set usage_file [file rootname $::env(PNG)].csv
file delete $usage_file

# The heat map shows, for every gcell, the use of its more loaded edge over all routing layers. It is filled only in
# a GUI session, which runs offscreen, and only when it is read, so it is dumped beside the picture before the image
# is saved.
proc draw {} {
    global block dbu die usage_file
    gui::set_heatmap Routing Layer All
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $usage_file
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_display_controls "Misc/Labels" visible true

    # MACRO NAMES
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        add_label -position [list $x $y] -anchor center -color white -size 24 [lindex [split [$inst getName] .] 0]
    }

    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    add_label -position [list 20 [expr {$height + 35}]] -anchor "left center" -color white -size 24 \
        "Mardan-MUD gcell use (%) after global route, [file tail $::env(ROUTED)] of flow variant $::env(VARIANT)"
    # The viewer draws the legend in the top right corner, so the picture reaches east of the die to keep it clear.
    save_image -area [list -20 -20 [expr {$width + 200}] [expr {$height + 70}]] -width $::env(WIDTH) $::env(PNG)
}

gui::show "draw" false
if {![file exists $usage_file] || ![file size $usage_file]} {
    utl::error FLW 951 "the router's congestion map could not be read"
}
puts "written $::env(PNG)"

# SPARE CELLS
# Spares stand in the base so that a later change of function is a change of the metal and via masks alone
# (specification, section Spare cells). They are made here, after global placement and before the chains are stitched,
# at places found by query, and the detailed placement legalises them with the rest.
# - Spare gates have every input on a tie cell of their own group, their output open, and are dont_touch.
# - Spare flops are the design's scan flop with reset, clocked from the clk_core port's net, so that the trunk takes
#   them as free registers and the tree builder puts them into free leaves. Their data input is tied low and their
#   reset tied inactive; the stitch takes them into the chains with their scan enable on scan_en. They are not
#   dont_touch, since a dont_touch flop stops the tree builder.
# - Diodes have their one pin open.
# The damping reserve (flow/spare_reserve.tcl, derived from the ECO's patch by flow/spares.py) stands in two halves,
# each over one user's a priori A1 read registers and its A1P registers. Each half has its own DAMPING spare, named as
# the copy of the register that it stands for, at its centre. A general reserve of one fixed mix stands in each trunk
# band on the mid-line and beside each port group.
source $::env(MUD_FLOW)/spare_reserve.tcl
# The flow sources this hook inside a procedure: what the procedures here share is global.
global block db dbu core clock_net
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk_core] getNet]
set ::spare_flop_master sg13g2_sdfrbpq_1
set ::spare_tie_nets {}
set ::spare_held {}

proc spare_clamp {value low high} { return [expr {min(max($value, $low), $high)}] }

proc spare_tie {block db name master} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst getFirstOutput] connect $net
    lappend ::spare_held $inst
    lappend ::spare_tie_nets $net
    return [list $inst $net]
}

# A spare's inputs: a flop's clock on clk_core, its data input low and its reset high; a gate's inputs low.
proc spare_connect {inst low high} {
    upvar #0 clock_net clock_net
    set master [$inst getMaster]
    if {[$master getName] eq $::spare_flop_master} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm D] connect $low
        [$inst findITerm RESET_B] connect $high
        return
    }
    if {[string match sg13g2_antenna* [$master getName]]} {
        lappend ::spare_held $inst
        return
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $low
        }
    }
    lappend ::spare_held $inst
}

# One group: its tie cells at its centre and its spares in a grid over a box, the types taken in turn so that each
# type spreads over the whole box.
proc spare_group {name x y width height mix} {
    upvar #0 block block
    upvar #0 db db
    upvar #0 dbu dbu
    upvar #0 core core
    lassign [spare_tie $block $db spare_${name}_tielo sg13g2_tielo] low_inst low
    lassign [spare_tie $block $db spare_${name}_tiehi sg13g2_tiehi] high_inst high
    set remaining [dict create]
    dict for {master count} $mix { dict set remaining $master $count }
    set order {}
    while {[dict size $remaining]} {
        dict for {master count} $remaining {
            lappend order $master
            if {$count <= 1} { dict unset remaining $master } else { dict set remaining $master [expr {$count - 1}] }
        }
    }
    set rows [expr {max(1, int($height / 7.56))}]
    set columns [expr {int(ceil([llength $order] / double($rows)))}]
    set low_x [expr {[$core xMin] + 5 * $dbu}]
    set high_x [expr {[$core xMax] - 10 * $dbu}]
    set low_y [expr {[$core yMin] + 5 * $dbu}]
    set high_y [expr {[$core yMax] - 5 * $dbu}]
    set places [list [list $low_inst $x $y] [list $high_inst [expr {$x + 3.0}] $y]]
    set index 0
    set made [dict create]
    foreach master $order {
        set column [expr {$index / $rows}]
        set row [expr {$index % $rows}]
        set short [regsub {^sg13g2_} $master {}]
        dict incr made $short
        set number [dict get $made $short]
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${short}_$number]
        spare_connect $inst $low $high
        lappend places [list $inst [expr {$x - $width / 2.0 + ($column + 0.5) * $width / $columns}] \
            [expr {$y - $height / 2.0 + ($row + 0.5) * $height / $rows}]]
        incr index
    }
    foreach place $places {
        lassign $place inst px py
        $inst setLocation [expr {round([spare_clamp [expr {$px * $dbu}] $low_x $high_x])}] \
            [expr {round([spare_clamp [expr {$py * $dbu}] $low_y $high_y])}]
        $inst setPlacementStatus PLACED
    }
    utl::report [format "spare group %s: %d cells and two tie cells over %.0f x %.0f um at (%.1f, %.1f) um" $name \
        $index $width $height $x $y]
    return $index
}

set spare_total 0

# DAMPING RESERVE
# The damping scales each user's two a priori LLRs between that user's A1 read registers, beside its a priori buffer,
# and its half of the A1P registers (bits 0 to 11 for user 0, 12 to 23 for user 1), so the reserve stands in two
# halves, each over the span of one user's registers. The database escapes the brackets in flop names, and each flop
# without a reset has a tie cell named after it, so flops are taken by their clock pin and matched without the escapes.
set half_mix [dict create]
dict for {master count} $::spare_damping_reserve { dict set half_mix $master [expr {($count + 1) / 2}] }
set half_places [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_sequencer\.a1_apriori([01])\[\d+\]} $name -> user]} {
    } elseif {[regexp {^u_array\.a1p_apriori\[(\d+)\]} $name -> bit]} {
        set user [expr {$bit / 12}]
    } else {
        continue
    }
    dict lappend half_places $user [$inst getLocation]
}
set half_centres [dict create]
foreach user {0 1} {
    set places [dict get $half_places $user]
    if {[llength $places] != 24} {
        utl::error FLW 971 "user $user has [llength $places] A1 and A1P a priori registers, expected 24"
    }
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set low_x [tcl::mathfunc::min {*}$xs]
    set high_x [tcl::mathfunc::max {*}$xs]
    set centre_x [expr {($low_x + $high_x) / 2.0 / $dbu}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    dict set half_centres $user [list $centre_x $mean_y]
    utl::report [format "user %d: %d A1 and A1P a priori registers from x %.1f to %.1f um, mean y %.1f um" $user \
        [llength $places] [expr {$low_x / double($dbu)}] [expr {$high_x / double($dbu)}] $mean_y]
    incr spare_total [spare_group damping$user $centre_x $mean_y \
        [expr {max(($high_x - $low_x) / double($dbu), 100.0)}] 80.0 $half_mix]
}

# DAMPING SPARES
# One flop for each DAMPING copy, at the centre of the half that the copy drives, with tie cells of its own. The ECO
# makes each the copy whose name it bears.
if {[lsort [dict keys $::spare_damping_flops]] ne {0 1}} {
    utl::error FLW 972 "flow/spare_reserve.tcl names DAMPING copies for users [dict keys $::spare_damping_flops]"
}
dict for {user name} $::spare_damping_flops {
    lassign [dict get $half_centres $user] centre_x centre_y
    set x [expr {round($centre_x * $dbu)}]
    set y [expr {round($centre_y * $dbu)}]
    lassign [spare_tie $block $db spare_damping${user}_flop_tielo sg13g2_tielo] low_inst low
    lassign [spare_tie $block $db spare_damping${user}_flop_tiehi sg13g2_tiehi] high_inst high
    set damping [odb::dbInst_create $block [$db findMaster $::spare_flop_master] $name]
    spare_connect $damping $low $high
    foreach {inst offset} [list $damping 0 $low_inst 6 $high_inst 9] {
        $inst setLocation [expr {$x + round($offset * $dbu)}] $y
        $inst setPlacementStatus PLACED
    }
    incr spare_total
    utl::report [format "DAMPING spare %s at the centre of user %d's damping half, (%.1f, %.1f) um" $name $user \
        $centre_x $centre_y]
}

# GENERAL RESERVE IN THE TRUNK BANDS
# The bands of flow/tree_prepare.tcl: stops every TRUNK_SPACING west and east of the clock entry, on the mid-line
# between the macro rows. Each group stands a quarter band east of its stop, clear of the trunk's buffers.
set spacing [expr {$::env(TRUNK_SPACING) * $dbu}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] < 2 * $core_middle_y} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set trunk_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
lassign [[$block findBTerm clk_core] getFirstPinLocation] found entry_x entry_y
set stops [list [list junction $entry_x]]
for {set k 1} {$entry_x - $k * $spacing >= [$core xMin] + $spacing / 2} {incr k} {
    lappend stops [list west$k [expr {$entry_x - $k * $spacing}]]
}
for {set k 1} {$entry_x + $k * $spacing <= [$core xMax] - $spacing / 2} {incr k} {
    lappend stops [list east$k [expr {$entry_x + $k * $spacing}]]
}
foreach stop $stops {
    lassign $stop name x
    incr spare_total [spare_group band_$name [expr {($x + $spacing / 4.0) / $dbu}] $trunk_y 60.0 30.0 \
        $::spare_general_mix]
}

# GENERAL RESERVE BESIDE THE PORT GROUPS
# One group 30 um inside the core from the middle of each edge's pins.
set die [$block getDieArea]
foreach side {south north west east} {
    set sum 0.0
    set count 0
    foreach bterm [$block getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        set edge [expr {5 * $dbu}]
        set on [expr {$y <= [$die yMin] + $edge ? "south" : $y >= [$die yMax] - $edge ? "north" : \
            $x <= [$die xMin] + $edge ? "west" : $x >= [$die xMax] - $edge ? "east" : ""}]
        if {$on ne $side} continue
        set sum [expr {$sum + ($side in {south north} ? $x : $y)}]
        incr count
    }
    if {!$count} continue
    set middle [expr {$sum / $count / $dbu}]
    set inset 30.0
    switch $side {
        south { set place [list $middle [expr {[$core yMin] / double($dbu) + $inset}]] }
        north { set place [list $middle [expr {[$core yMax] / double($dbu) - $inset}]] }
        west { set place [list [expr {[$core xMin] / double($dbu) + $inset}] $middle] }
        east { set place [list [expr {[$core xMax] / double($dbu) - $inset}] $middle] }
    }
    incr spare_total [spare_group ports_$side {*}$place 60.0 30.0 $::spare_general_mix]
}
# The spares join the supplies first, since the flow's later global connections skip dont_touch cells. The gates,
# diodes, tie cells and tie nets are then dont_touch, so that no repair resizes, removes or buffers them.
global_connect
foreach inst $::spare_held { $inst setDoNotTouch 1 }
foreach net $::spare_tie_nets { $net setDoNotTouch 1 }
utl::report "$spare_total spare cells made"

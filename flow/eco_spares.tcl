# METAL-ONLY FUNCTIONAL PATCH
# The patch of flow/eco_cones.py is made of the base's spare cells (flow/spares.tcl) by rewiring alone: no cell is
# added, removed, moved or resized (specification, section Spare cells).
# - Each new flop is the spare that bears its register's name; its data input and reset leave their tie cells.
# - Each cone cell takes a free spare of its own type, assigned by distance from the place that its connections ask
#   for, which the cone's registers anchor. A type with no free spare within ECO_SPARE_REACH of a cell stops the round.
# - Changed registers take their new cones on D. The base cells that the old cones leave unused are disconnected,
#   their inputs tied low at the nearest tie cell, and stay in place as spares.
# Spares whose names match ECO_SPARE_EXCLUDE are left out of the pool (a reserve cut short, for the check's test).
source $::env(ECO_PATCH)
global block db dbu reach exclude register_of net_of net_count pool ties taken cells_of_net anchors root_anchor wanted \
    parent master_of spare_of
set taken [dict create]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {[info exists ::env(ECO_SPARE_REACH)] ? $::env(ECO_SPARE_REACH) : 600.0}]
set exclude [expr {[info exists ::env(ECO_SPARE_EXCLUDE)] ? $::env(ECO_SPARE_EXCLUDE) : ""}]

# NAMES IN THE DATABASE
set register_of [dict create]
foreach inst [$block getInsts] {
    dict set register_of [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {}] $inst
}
set net_of [dict create]
foreach net [$block getNets] {
    dict set net_of [string map {\\ {}} [$net getName]] $net
}

proc register_inst {name} {
    upvar #0 register_of register_of
    if {![dict exists $register_of $name]} { utl::error FLW 941 "register $name is not in the database" }
    return [dict get $register_of $name]
}

set net_count 0
proc new_net {} {
    upvar #0 block block
    upvar #0 net_count net_count
    return [odb::dbNet_create $block "eco_net_[incr net_count]"]
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
    }
    return $net
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} { return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}] }

# The spares and their tie nets are dont_touch for the flow's repairs, and the database refuses to rewire them so.
set held_spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held_spares $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net isDoNotTouch]} { $net setDoNotTouch 0 }
        }
    }
}

# SPARE POOL
# Free spares by type: named spare_*, with an open output. Tie cells by polarity, for constants and unused inputs.
set pool [dict create]
set ties [dict create lo {} hi {}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tielo"} { dict lappend ties lo [list [centre $inst] [[$inst getFirstOutput] getNet]]; continue }
    if {$master eq "sg13g2_tiehi"} { dict lappend ties hi [list [centre $inst] [[$inst getFirstOutput] getNet]]; continue }
    if {$exclude ne "" && [string match $exclude $name]} continue
    if {[string match sg13g2_antenna* $master]} {
        if {[[$inst findITerm A] getNet] ne "NULL"} continue
    } else {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} continue
    }
    dict lappend pool $master $inst
}
dict for {master spares} $pool { utl::report "spare pool: [llength $spares] $master" }

proc nearest_tie {polarity place} {
    upvar #0 ties ties
    set best ""
    foreach entry [dict get $ties $polarity] {
        lassign $entry at net
        set d [distance $at $place]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} { utl::error FLW 973 "no spare tie cell for a constant [expr {$polarity eq "lo" ? 0 : 1}]" }
    return $best
}

# A spare's input leaves its tie cell for a patch net.
proc rewire {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# NEW FLOPS
set eco_net [dict create]
set new_flop_of [dict create]
set used [dict create]
foreach entry $eco_new_flops {
    lassign $entry name synth_master neighbour_name d_net q_net
    set register [regsub {\$_[A-Z0-9_]+_$} $name {}]
    set flop [$block findInst $register]
    if {$flop eq "NULL"} { utl::error FLW 974 "no spare flop named $register for the new register $name" }
    set neighbour [register_inst $neighbour_name]
    set reset [[$neighbour findITerm RESET_B] getNet]
    if {$reset eq "NULL"} { utl::error FLW 944 "$neighbour_name has no net on RESET_B" }
    rewire [$flop findITerm RESET_B] $reset
    dict set eco_net $q_net [output_net [$flop findITerm Q]]
    dict set new_flop_of $register $flop
    dict set used [$flop getName] $register
    utl::report "new register $register is the spare [$flop getName] ([[$flop getMaster] getName]) on clock\
        [[[$flop findITerm CLK] getNet] getName], reset [$reset getName] from $neighbour_name"
}

# CONE LEAVES
# Register and macro outputs by name, ports behind their port buffer, reused nets by name. Constants are taken per pin
# from the nearest tie cell, once the cells have places.
set const_leaf [dict create]
set anchors [dict create]
foreach entry $eco_leaves {
    lassign $entry name kind reference
    switch $kind {
        register {
            set register [string range $reference 0 [expr {[string last / $reference] - 1}]]
            set pin [string range $reference [expr {[string last / $reference] + 1}] end]
            set inst [expr {[dict exists $new_flop_of $register] ? [dict get $new_flop_of $register] : [register_inst $register]}]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { utl::error FLW 946 "[$inst getName] has no pin $pin" }
            set net [output_net $iterm]
            dict set anchors $name [centre $inst]
        }
        port {
            set bterm [$block findBTerm $reference]
            if {$bterm eq "NULL"} { utl::error FLW 947 "no port $reference" }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[lindex $loads 0] getInst] getFirstOutput] getNet]
            }
        }
        net {
            if {![dict exists $net_of $reference]} { utl::error FLW 948 "net $reference is not in the database" }
            set net [dict get $net_of $reference]
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} { dict set anchors $name [centre [$driver getInst]] }
        }
        const {
            dict set const_leaf $name [expr {$reference ? "hi" : "lo"}]
            continue
        }
        default { utl::error FLW 949 "leaf $name of unknown kind $kind" }
    }
    dict set eco_net $name $net
}
set root_anchor [dict create]
foreach entry $eco_roots {
    lassign $entry register name
    set inst [expr {[dict exists $new_flop_of $register] ? [dict get $new_flop_of $register] : [register_inst $register]}]
    dict lappend root_anchor $name [centre $inst]
}

# PLACES ASKED FOR
# Each cone cell is drawn to the mean place of what it connects, over nets of at most 8 patch cells (a wider net, such as
# the damping net, gets spare buffers and would draw every cell to its driver), with the leaves' drivers
# and the roots' registers held; the cells start at the mean of all anchors.
set cells_of_net [dict create]
foreach entry $eco_cells {
    lassign $entry name master pins
    foreach {pin net} $pins { dict lappend cells_of_net $net $name }
}
set sum_x 0.0
set sum_y 0.0
set count 0
dict for {name place} $anchors {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
    incr count
}
set anchor_mean [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set wanted [dict create]
foreach entry $eco_cells { dict set wanted [lindex $entry 0] $anchor_mean }

proc partners {name pins} {
    upvar #0 cells_of_net cells_of_net
    upvar #0 anchors anchors
    upvar #0 root_anchor root_anchor
    upvar #0 wanted wanted
    set places {}
    foreach {pin net} $pins {
        set others [expr {[dict exists $cells_of_net $net] ? [dict get $cells_of_net $net] : {}}]
        if {[llength $others] > 8} continue
        foreach other $others {
            if {$other ne $name} { lappend places [dict get $wanted $other] }
        }
        if {[dict exists $anchors $net]} { lappend places [dict get $anchors $net] }
        if {[dict exists $root_anchor $net]} { lappend places {*}[dict get $root_anchor $net] }
    }
    return $places
}

proc mean {places} {
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    return [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

for {set pass 0} {$pass < 30} {incr pass} {
    foreach entry $eco_cells {
        lassign $entry name master pins
        set places [partners $name $pins]
        if {[llength $places]} { dict set wanted $name [mean $places] }
    }
}

# ASSIGNMENT
# The patch falls into parts joined by nets of at most four patch cells: each a priori scaler, the readback's delta.
# The nets that the scalers share (damping, the pass-1 zero and the sign terms) have more.
# Each part, largest first, takes the spare group nearest its centre that still holds enough free spares of every
# type that it needs, so that a part's cells stand together; a part that no group within reach can hold takes its
# spares one by one from the whole pool. Inside either, pairs of cell and free spare of its type within reach are
# taken nearest first. Then cells of one type swap their spares while that shortens the sum of each cell's distance
# to its partners.
set spare_of [dict create]
set group_spares [dict create]
dict for {master spares} $pool {
    set short [regsub {^sg13g2_} $master {}]
    foreach spare $spares {
        if {![regexp "^spare_(.+)_${short}_\\d+\$" [$spare getName] -> group]} { set group [$spare getName] }
        dict lappend group_spares $group $spare
    }
}
set group_centre [dict create]
dict for {group spares} $group_spares { dict set group_centre $group [mean [lmap spare $spares {centre $spare}]] }

set parent [dict create]
foreach entry $eco_cells { dict set parent [lindex $entry 0] [lindex $entry 0] }
proc root_of {name} {
    upvar #0 parent parent
    while {[dict get $parent $name] ne $name} { set name [dict get $parent $name] }
    return $name
}
dict for {net names} $cells_of_net {
    set names [lsort -unique $names]
    if {[llength $names] > 4} continue
    foreach other [lrange $names 1 end] {
        set a [root_of [lindex $names 0]]
        set b [root_of $other]
        if {$a ne $b} { dict set parent $b $a }
    }
}
set parts [dict create]
set master_of [dict create]
foreach entry $eco_cells {
    lassign $entry name master pins
    dict lappend parts [root_of $name] $name
    dict set master_of $name $master
    if {![dict exists $pool $master]} { utl::error FLW 975 "the patch needs $master, and no spare of that type is left" }
}
set order [lsort -decreasing -integer -index 1 [lmap {part names} $parts {list $part [llength $names]}]]

proc assign_nearest {names spares} {
    upvar #0 wanted wanted
    upvar #0 master_of master_of
    upvar #0 spare_of spare_of
    upvar #0 taken taken
    upvar #0 reach reach
    upvar #0 dbu dbu
    set pairs {}
    foreach name $names {
        foreach spare $spares {
            if {[dict exists $taken $spare] || [[$spare getMaster] getName] ne [dict get $master_of $name]} continue
            set d [distance [dict get $wanted $name] [centre $spare]]
            if {$d <= $reach * $dbu} { lappend pairs [list $d $name $spare] }
        }
    }
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair d name spare
        if {[dict exists $spare_of $name] || [dict exists $taken $spare]} continue
        dict set spare_of $name $spare
        dict set taken $spare 1
    }
}

set all_spares [concat {*}[dict values $pool]]
foreach item $order {
    lassign $item part size
    set names [dict get $parts $part]
    set need [dict create]
    foreach name $names { dict incr need [dict get $master_of $name] }
    set centre_of_part [mean [lmap name $names {dict get $wanted $name}]]
    set chosen ""
    foreach group [lsort -real -index 1 [lmap {group at} $group_centre {list $group [distance $at $centre_of_part]}]] {
        lassign $group group d
        if {$d > $reach * $dbu} break
        set fits 1
        dict for {master count} $need {
            set free 0
            foreach spare [dict get $group_spares $group] {
                if {![dict exists $taken $spare] && [[$spare getMaster] getName] eq $master} { incr free }
            }
            if {$free < $count} { set fits 0; break }
        }
        if {$fits} { set chosen $group; break }
    }
    if {$chosen ne ""} {
        assign_nearest $names [dict get $group_spares $chosen]
        # A cell of the part too far from its group's spares takes the nearest free one of the pool.
        assign_nearest [lmap name $names {expr {[dict exists $spare_of $name] ? [continue] : $name}}] $all_spares
        utl::report [format "patch part of %d cells at (%.1f, %.1f) um: spare group %s" $size \
            [expr {[lindex $centre_of_part 0] / $dbu}] [expr {[lindex $centre_of_part 1] / $dbu}] $chosen]
    } else {
        assign_nearest $names $all_spares
        utl::report [format "patch part of %d cells at (%.1f, %.1f) um: no one group holds it, spares from the pool" \
            $size [expr {[lindex $centre_of_part 0] / $dbu}] [expr {[lindex $centre_of_part 1] / $dbu}]]
    }
}
foreach entry $eco_cells {
    lassign $entry name master pins
    if {![dict exists $spare_of $name]} {
        utl::error FLW 976 [format "no free %s within %.0f um of (%.1f, %.1f) um for the patch cell %s" $master $reach \
            [expr {[lindex [dict get $wanted $name] 0] / $dbu}] [expr {[lindex [dict get $wanted $name] 1] / $dbu}] $name]
    }
    dict set wanted $name [centre [dict get $spare_of $name]]
}

# A free spare of a type nearest a place, within reach, for the round's repair: find_spare gives "" where none is
# left, take_spare stops the round.
proc find_spare {master place} {
    upvar #0 pool pool
    upvar #0 taken taken
    upvar #0 reach reach
    upvar #0 dbu dbu
    set best ""
    if {[dict exists $pool $master]} {
        foreach spare [dict get $pool $master] {
            if {[dict exists $taken $spare]} continue
            set d [distance $place [centre $spare]]
            if {$d <= $reach * $dbu && ($best eq "" || $d < $best_distance)} {
                set best $spare
                set best_distance $d
            }
        }
    }
    if {$best ne ""} { dict set taken $best 1 }
    return $best
}

proc take_spare {master place} {
    upvar #0 reach reach
    upvar #0 dbu dbu
    set spare [find_spare $master $place]
    if {$spare eq ""} {
        utl::error FLW 978 [format "no free %s within %.0f um of (%.1f, %.1f) um" $master $reach \
            [expr {[lindex $place 0] / $dbu}] [expr {[lindex $place 1] / $dbu}]]
    }
    return $spare
}

proc cost {name pins at} {
    set total 0.0
    foreach place [partners $name $pins] { set total [expr {$total + [distance $place $at]}] }
    return $total
}

set by_type [dict create]
foreach entry $eco_cells { dict lappend by_type [lindex $entry 1] $entry }
for {set pass 0} {$pass < 12} {incr pass} {
    set swaps 0
    dict for {master entries} $by_type {
        set count [llength $entries]
        for {set i 0} {$i < $count} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $entries $i] a - pins_a
                lassign [lindex $entries $j] b - pins_b
                set at_a [dict get $wanted $a]
                set at_b [dict get $wanted $b]
                set before [expr {[cost $a $pins_a $at_a] + [cost $b $pins_b $at_b]}]
                set after [expr {[cost $a $pins_a $at_b] + [cost $b $pins_b $at_a]}]
                if {$after < $before - $dbu} {
                    set spare_a [dict get $spare_of $a]
                    dict set spare_of $a [dict get $spare_of $b]
                    dict set spare_of $b $spare_a
                    dict set wanted $a $at_b
                    dict set wanted $b $at_a
                    incr swaps
                }
            }
        }
    }
    utl::report "assignment pass $pass: $swaps swaps"
    if {!$swaps} break
}

# CONE CELLS
set longest 0.0
foreach entry $eco_cells {
    lassign $entry name master pins
    set spare [dict get $spare_of $name]
    dict set used [$spare getName] $name
    foreach {pin net_name} $pins {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { utl::error FLW 977 "spare [$spare getName] has no pin $pin" }
        if {[dict exists $const_leaf $net_name]} {
            rewire $iterm [nearest_tie [dict get $const_leaf $net_name] [centre $spare]]
            continue
        }
        if {![dict exists $eco_net $net_name]} { dict set eco_net $net_name [new_net] }
        rewire $iterm [dict get $eco_net $net_name]
    }
    $spare setDoNotTouch 0
}

# NEXT STATE
# Each changed register takes its new cone on D. A new flop's data input leaves its tie cell.
set orphans {}
foreach entry $eco_roots {
    lassign $entry register name
    set inst [expr {[dict exists $new_flop_of $register] ? [dict get $new_flop_of $register] : [register_inst $register]}]
    set d [$inst findITerm D]
    set old [$d getNet]
    if {$old ne "NULL" && ![dict exists $new_flop_of $register]} { lappend orphans [$old getName] }
    if {[dict exists $const_leaf $name]} {
        rewire $d [nearest_tie [dict get $const_leaf $name] [centre $inst]]
    } else {
        rewire $d [dict get $eco_net $name]
    }
}

# UNUSED BASE CELLS
# Back from each old cone, a cell whose output has lost its last load is disconnected, its inputs are tied low at the
# nearest tie cell, and it stays in place.
set unused {}
while {[llength $orphans]} {
    set net [$block findNet [lindex $orphans 0]]
    set orphans [lrange $orphans 1 end]
    if {$net eq "NULL" || [load_count $net]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [string match sg13g2_tie* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            lappend orphans [[$iterm getNet] getName]
            rewire $iterm [nearest_tie lo [centre $inst]]
        }
        $driver disconnect
        lappend unused "[$inst getName] [$master getName]"
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

set ::eco_spares_used $used

# FANOUT AND LONG NETS
# The cones come without their buffers (flow/eco_cones.py merges them), so a patch net with more than eight loads, the
# kit's fanout limit, keeps its scan loads and hands the rest, in groups of at most seven, to spare buffers taken
# nearest each group. The groups are cut at the widest gaps between the loads, so that no group spans both halves of
# the damping reserve. A patch net that a spare or the new flop drives and that still spans more than ECO_LONG_NET um
# (half perimeter, 400 by default) then gets a spare buffer nearest its driver, which takes all its loads: the single-drive spares and flops would drive the long wire
# alone (run r41: the damping net's 0.214 pF gave its flop 1.35 ns of slew).
proc bounds {places} {
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc cut_groups {loads} {
    if {[llength $loads] <= 7} { return [list $loads] }
    lassign [bounds [lmap entry $loads {lrange $entry 0 1}]] x0 y0 x1 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set loads [lsort -real -index $axis $loads]
    set best 1
    set widest -1
    # The cut keeps both sides at least a quarter of the loads, at the widest gap between neighbours.
    set low [expr {max(1, [llength $loads] / 4)}]
    for {set i $low} {$i <= [llength $loads] - $low} {incr i} {
        set gap [expr {[lindex $loads $i $axis] - [lindex $loads [expr {$i - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set best $i
        }
    }
    return [concat [cut_groups [lrange $loads 0 [expr {$best - 1}]]] [cut_groups [lrange $loads $best end]]]
}

proc split_fanout {net} {
    upvar #0 dbu dbu
    set loads {}
    set kept 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} { incr kept; continue }
        lappend loads [list {*}[centre [$iterm getInst]] $iterm]
    }
    set count [expr {[llength $loads] + $kept + [llength [$net getBTerms]]}]
    if {$count <= 8} { return {} }
    set made {}
    foreach group [cut_groups $loads] {
        set buffer [take_spare sg13g2_buf_2 [mean [lmap entry $group {lrange $entry 0 1}]]]
        set out [new_net]
        rewire [$buffer findITerm A] $net
        rewire [$buffer findITerm X] $out
        foreach entry $group { rewire [lindex $entry 2] $out }
        dict set ::eco_spares_used [$buffer getName] "fanout of [$net getName]"
        lappend made $out
    }
    utl::report "net [$net getName]: $count loads, [llength $made] spare buffers"
    return $made
}

proc span {net} {
    set places {}
    foreach iterm [$net getITerms] { lappend places [centre [$iterm getInst]] }
    if {[llength $places] < 2} { return 0 }
    lassign [bounds $places] x0 y0 x1 y1
    return [expr {($x1 - $x0 + $y1 - $y0)}]
}

proc buffer_long {net} {
    upvar #0 dbu dbu
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [span $net] <= $::env(ECO_LONG_NET) * $dbu} { return 0 }
    # Only nets that a spare drives: a base driver keeps the long net that the base gave it.
    set name [[$driver getInst] getName]
    if {![string match spare_* $name] && ![dict exists $::eco_spares_used $name]} { return 0 }
    set buffer [find_spare sg13g2_buf_2 [centre [$driver getInst]]]
    if {$buffer eq ""} {
        utl::warn FLW 979 "long net [$net getName] keeps its driver alone: no free spare buffer within reach"
        return 0
    }
    set out [new_net]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    rewire [$buffer findITerm A] $net
    rewire [$buffer findITerm X] $out
    foreach iterm $loads { rewire $iterm $out }
    dict set ::eco_spares_used [$buffer getName] "long net [$net getName]"
    utl::report [format "net %s spans %.0f um: spare buffer %s at its driver" [$net getName] \
        [expr {[span $out] / $dbu}] [$buffer getName]]
    return 1
}

if {![info exists ::env(ECO_LONG_NET)]} { set ::env(ECO_LONG_NET) 400 }
# Nets are taken in name order: a list of database handles sorts by address, which differs from run to run.
set by_name [dict create]
foreach net [dict values $eco_net] { dict set by_name [$net getName] $net }
set patch_nets [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
set fanout_buffers 0
set long_buffers 0
set all_nets $patch_nets
foreach net $patch_nets {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set made [split_fanout $net]
    incr fanout_buffers [llength $made]
    lappend all_nets {*}$made
}

# A base net that the patch reads gains loads, and a base driver at the fanout limit would pass it (run r44: a
# placement buffer of eight loads took two of the scaler's). The patch's loads on such a net move behind spare
# buffers of their own, in groups of at most seven, and the base's loads keep their driver.
proc split_added {net} {
    upvar #0 start_pins start_pins
    set before [dict get $start_pins [$net getName]]
    set added {}
    set kept {}
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr count
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $before} {
            lappend added [list {*}[centre [$iterm getInst]] $iterm]
        } else {
            lappend kept [list {*}[centre [$iterm getInst]] $iterm]
        }
    }
    if {$count <= 8 || ![llength $added]} { return {} }
    # The buffers count as loads of the base driver, so the base loads nearest the first group join it until the
    # driver is back within the limit.
    set groups [cut_groups $added]
    set over [expr {$count - [llength $added] + [llength $groups] - 8}]
    if {$over > 0} {
        set at [mean [lmap entry [lindex $groups 0] {lrange $entry 0 1}]]
        set kept [lsort -real -index 0 [lmap entry $kept {list [distance $at [lrange $entry 0 1]] {*}$entry}]]
        lset groups 0 [concat [lindex $groups 0] [lmap entry [lrange $kept 0 [expr {$over - 1}]] {lrange $entry 1 end}]]
    }
    set made {}
    foreach group $groups {
        set buffer [take_spare sg13g2_buf_2 [mean [lmap entry $group {lrange $entry 0 1}]]]
        set out [new_net]
        rewire [$buffer findITerm A] $net
        rewire [$buffer findITerm X] $out
        foreach entry $group { rewire [lindex $entry 2] $out }
        dict set ::eco_spares_used [$buffer getName] "patch loads of [$net getName]"
        lappend made $out
    }
    utl::report "base net [$net getName]: $count loads, the patch's [llength $added] behind [llength $made] spare buffers"
    return $made
}

# Tie nets are left out. They carry a constant, and the spare groups' own hold over a hundred loads in the signed-off
# base. The inputs of base cells left unused are tied there, and on release 1.3's base buffering them took every free
# buf_2 within reach of the east damping half (FLW-0978), before the setup repair could take any.
set base_nets [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ![dict exists $start_pins $name] || $net in $all_nets} continue
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    dict set base_nets $name $net
}
foreach name [lsort [dict keys $base_nets]] {
    set made [split_added [dict get $base_nets $name]]
    incr fanout_buffers [llength $made]
    lappend all_nets {*}$made
}
# An inverter whose loads lie in places far apart is cloned from a free spare inverter nearest each far place, fed
# from the nearest net that carries its input's signal through buffers, so that a signal shared by both halves of the
# damping reserve (the damping flop's complement in r41) runs as one buffered tree and is inverted in each half.
proc spatial_groups {loads limit} {
    if {[llength $loads] < 2} { return [list $loads] }
    lassign [bounds [lmap entry $loads {lrange $entry 0 1}]] x0 y0 x1 y1
    if {$x1 - $x0 + $y1 - $y0 <= $limit} { return [list $loads] }
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set loads [lsort -real -index $axis $loads]
    set best 1
    set widest -1
    for {set i 1} {$i < [llength $loads]} {incr i} {
        set gap [expr {[lindex $loads $i $axis] - [lindex $loads [expr {$i - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set best $i
        }
    }
    return [concat [spatial_groups [lrange $loads 0 [expr {$best - 1}]] $limit] \
        [spatial_groups [lrange $loads $best end] $limit]]
}

proc signal_tree {net} {
    set source $net
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$source getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set source [[[$driver getInst] findITerm A] getNet]
    }
    set nets [list $source]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
            set out [[$iterm getInst] getFirstOutput]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
    }
    return $nets
}

proc clone_spread {net} {
    upvar #0 dbu dbu
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_inv_1" || ![dict exists $::eco_spares_used [$inst getName]]} { return 0 }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list {*}[centre [$iterm getInst]] $iterm] }
    }
    set groups [spatial_groups $loads [expr {$::env(ECO_LONG_NET) * $dbu}]]
    if {[llength $groups] < 2} { return 0 }
    set here [centre $inst]
    set input_nets [signal_tree [[$inst findITerm A] getNet]]
    set clones 0
    foreach group $groups {
        set place [mean [lmap entry $group {lrange $entry 0 1}]]
        if {[distance $place $here] <= $::env(ECO_LONG_NET) * $dbu / 2} continue
        set clone [find_spare sg13g2_inv_1 $place]
        if {$clone eq ""} continue
        set feed ""
        foreach candidate $input_nets {
            set feeder [$candidate getFirstOutput]
            if {$feeder eq "NULL"} continue
            set d [distance [centre [$feeder getInst]] $place]
            if {$feed eq "" || $d < $feed_distance} {
                set feed $candidate
                set feed_distance $d
            }
        }
        set out [new_net]
        rewire [$clone findITerm A] $feed
        rewire [$clone findITerm Y] $out
        foreach entry $group { rewire [lindex $entry 2] $out }
        dict set ::eco_spares_used [$clone getName] "clone of [$inst getName]"
        incr clones
        utl::report [format "inverter %s cloned as %s for %d loads at (%.1f, %.1f) um, fed from %s" [$inst getName] \
            [$clone getName] [llength $group] [expr {[lindex $place 0] / $dbu}] [expr {[lindex $place 1] / $dbu}] \
            [$feed getName]]
    }
    return $clones
}

set clones 0
foreach net $all_nets {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    incr clones [clone_spread $net]
}
foreach net $all_nets {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    incr long_buffers [buffer_long $net]
}

# REPORT
set by_master [dict create]
dict for {spare name} $::eco_spares_used { dict incr by_master [[[$block findInst $spare] getMaster] getName] }
utl::report "functional patch on spares: [llength $eco_changed] registers changed, [llength $eco_new_flops] new flops,\
    [dict size $::eco_spares_used] spares used ($fanout_buffers buffers for fanout, $long_buffers for long nets, $clones inverter clones),\
    [llength $unused] base cells left unused"
dict for {master count} $by_master { utl::report "  spares used: $count $master" }
foreach entry $unused { utl::report "  unused $entry" }
set ::eco_unused $unused

# REPAIR MOVES
# The round's timing repair rewires spares only. Every change goes through the move log, so that a move can be tried,
# timed and taken back.
set move_log {}

proc free_spares {masters place count} {
    upvar #0 pool pool
    upvar #0 taken taken
    upvar #0 reach reach
    upvar #0 dbu dbu
    set found {}
    foreach master $masters {
        if {![dict exists $pool $master]} continue
        foreach spare [dict get $pool $master] {
            if {[dict exists $taken $spare]} continue
            set d [distance $place [centre $spare]]
            if {$d <= $reach * $dbu} { lappend found [list $d [$spare getName] $spare] }
        }
    }
    return [lmap entry [lrange [lsort -real -index 0 [lsort -index 1 $found]] 0 [expr {$count - 1}]] {lindex $entry 2}]
}

proc move_connect {iterm net} {
    lappend ::move_log [list connect $iterm [$iterm getNet]]
    if {$net eq "NULL"} {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    } else {
        rewire $iterm $net
    }
}

proc move_net {} {
    set net [new_net]
    lappend ::move_log [list net $net]
    return $net
}

proc move_take {spare use} {
    dict set ::taken $spare 1
    dict set ::eco_spares_used [$spare getName] $use
    lappend ::move_log [list take $spare]
}

proc move_free {inst} {
    lappend ::move_log [list free $inst [dict get $::eco_spares_used [$inst getName]]]
    dict unset ::taken $inst
    dict unset ::eco_spares_used [$inst getName]
}

proc undo_moves {mark} {
    while {[llength $::move_log] > $mark} {
        set entry [lindex $::move_log end]
        set ::move_log [lrange $::move_log 0 end-1]
        lassign $entry kind object value
        switch $kind {
            connect {
                if {$value eq "NULL"} {
                    if {[$object getNet] ne "NULL"} { $object disconnect }
                } else {
                    rewire $object $value
                }
            }
            net {
                if {![llength [$object getITerms]] && ![llength [$object getBTerms]]} { odb::dbNet_destroy $object }
            }
            take {
                dict unset ::taken $object
                dict unset ::eco_spares_used [$object getName]
            }
            free {
                dict set ::taken $object 1
                dict set ::eco_spares_used [$object getName] $value
            }
        }
    }
}

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lappend iterms [list [[$iterm getMTerm] getName] $iterm]
    }
    return [lmap entry [lsort -index 0 $iterms] {lindex $entry 1}]
}

# A patch cell moves to another spare of its function. The spare takes its pins, and the cell is left as a free spare
# with its inputs tied low and its output open.
proc reassign_cell {inst spare} {
    set nets {}
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set target [$spare findITerm [[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} {
            move_connect $target $net
            move_connect $iterm [nearest_tie lo [centre $inst]]
        } else {
            move_connect $iterm NULL
            move_connect $target $net
        }
        lappend nets $net
    }
    set use [dict get $::eco_spares_used [$inst getName]]
    move_free $inst
    move_take $spare $use
    return $nets
}

# A spare buffer or delay cell takes loads from the net.
proc buffer_loads {net iterms buffer use} {
    set out [move_net]
    foreach iterm [signal_iterms $buffer] {
        move_connect $iterm [expr {[$iterm isInputSignal] ? $net : $out}]
    }
    foreach iterm $iterms { move_connect $iterm $out }
    move_take $buffer $use
    return [list $net $out]
}

# A free spare of the driver's type, fed from the driver's inputs, takes part of its loads.
proc clone_driver {inst iterms clone} {
    set nets {}
    set out [move_net]
    foreach iterm [signal_iterms $inst] {
        set target [$clone findITerm [[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} {
            move_connect $target [$iterm getNet]
            lappend nets [$iterm getNet]
        } else {
            move_connect $target $out
            lappend nets [$iterm getNet]
        }
    }
    foreach iterm $iterms { move_connect $iterm $out }
    move_take $clone "setup, clone of [$inst getName]"
    return [concat $nets [list $out]]
}

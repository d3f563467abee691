source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]

# NAMES IN THE DATABASE
# Yosys appends the kind of flop to a register's name, and the database escapes brackets.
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

set added_cells {}
set net_count 0
proc new_net {name} {
    upvar #0 block block
    upvar #0 net_count net_count
    if {$name eq ""} { set name "eco_net_[incr net_count]" }
    return [odb::dbNet_create $block $name]
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net ""]
        $iterm connect $net
    }
    return $net
}

# SCAN TWIN
# The new flop takes the scan master that the flow gave most registers, with the synthesized flop's pins plus SCD
# and SCE.
proc pin_names {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { lappend names [$mterm getName] }
    }
    return [lsort $names]
}

set scan_masters [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        dict incr scan_masters [[$inst getMaster] getName]
    }
}

proc scan_twin {synth_master} {
    upvar #0 scan_masters scan_masters
    upvar #0 db db
    set wanted [lsort [concat [pin_names [$db findMaster $synth_master]] SCD SCE]]
    set best ""
    dict for {name count} $scan_masters {
        if {[pin_names [$db findMaster $name]] ne $wanted} continue
        if {$best eq "" || $count > [dict get $scan_masters $best]} { set best $name }
    }
    if {$best eq ""} { utl::error FLW 942 "no scan master in use has the pins of $synth_master and SCD, SCE" }
    return $best
}

# SCAN SUCCESSOR
# The pin that carries the chain on from a flop: the next flop's SCD, or the scan output's port buffer, through any
# hold buffers on the way.
proc scan_successor {flop} {
    set pending [list [[$flop findITerm Q] getNet]]
    set found {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port $net $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list pin $net $iterm]
            } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} [[$load getMaster] getName]]} {
                set output [$load getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 943 "[$flop getName] has [llength $found] scan successors, expected one"
    }
    return [lindex $found 0]
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# NEW FLOPS
# A new flop joins its neighbour's clock leaf, reset net and scan chain, right after the neighbour.
set eco_net [dict create]
set new_flop_of [dict create]
foreach entry $eco_new_flops {
    lassign $entry name synth_master neighbour_name d_net q_net
    set neighbour [register_inst $neighbour_name]
    set master [scan_twin $synth_master]
    set flop [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend added_cells $flop
    set register [regsub {\$_[A-Z0-9_]+_$} $name {}]
    dict set new_flop_of $register $flop

    foreach pin {CLK RESET_B} {
        set net [[$neighbour findITerm $pin] getNet]
        if {$net eq "NULL"} { utl::error FLW 944 "$neighbour_name has no net on $pin" }
        [$flop findITerm $pin] connect $net
    }
    if {[load_count [[$neighbour findITerm CLK] getNet]] > 8} {
        utl::error FLW 945 "clock leaf [[[$neighbour findITerm CLK] getNet] getName] has no free sink"
    }

    set q [new_net $register]
    [$flop findITerm Q] connect $q
    dict set eco_net $q_net $q

    lassign [scan_successor $neighbour] kind chain_net successor
    [$flop findITerm SCD] connect $chain_net
    if {$kind eq "pin"} {
        $successor disconnect
        $successor connect $q
        set successor_inst [$successor getInst]
    } else {
        # The chain ends at a port: the new flop takes over its net and the neighbour's output stays on its loads.
        set successor_inst $neighbour
        set port_net $chain_net
        foreach iterm [$port_net getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $q
        }
    }
    set enable [[$neighbour findITerm SCE] getNet]
    set other [[$successor_inst findITerm SCE] getNet]
    if {$other ne "NULL" && [load_count $other] < [load_count $enable]} { set enable $other }
    [$flop findITerm SCE] connect $enable

    $flop setLocation {*}[$neighbour getLocation]
    $flop setOrient [$neighbour getOrient]
    $flop setPlacementStatus PLACED
    utl::report "new flop $name ($master) on [[[$flop findITerm CLK] getNet] getName], reset\
        [[[$flop findITerm RESET_B] getNet] getName], scan enable [$enable getName], chain from $neighbour_name to\
        [expr {$kind eq "pin" ? [$successor_inst getName] : [$successor getName]}]"
}

# CONE LEAVES
# Register and macro outputs by name, ports behind their port buffer, reused nets by name, constants from tie cells
# of their own.
set tie_count 0
foreach entry $eco_leaves {
    lassign $entry name kind reference
    switch $kind {
        register {
            set register [string range $reference 0 [expr {[string last / $reference] - 1}]]
            set pin [string range $reference [expr {[string last / $reference] + 1}] end]
            if {[dict exists $new_flop_of $register]} {
                set inst [dict get $new_flop_of $register]
            } else {
                set inst [register_inst $register]
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { utl::error FLW 946 "[$inst getName] has no pin $pin" }
            set net [output_net $iterm]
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
        }
        const {
            set tie [odb::dbInst_create $block [$db findMaster [expr {$reference ? "sg13g2_tiehi" : "sg13g2_tielo"}]] \
                "eco_tie_[incr tie_count]"]
            lappend added_cells $tie
            set net [new_net ""]
            [$tie getFirstOutput] connect $net
        }
        default { utl::error FLW 949 "leaf $name of unknown kind $kind" }
    }
    dict set eco_net $name $net
}

# CONE CELLS
set cell_count 0
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_cell_[incr cell_count]"]
    lappend added_cells $inst
    foreach {pin name} $pins {
        if {![dict exists $eco_net $name]} { dict set eco_net $name [new_net ""] }
        [$inst findITerm $pin] connect [dict get $eco_net $name]
    }
}

# NEXT STATE
# Each changed register takes its new cone on D, and its old cone is swept back to the first gate that still has
# another load.
set orphans {}
foreach entry $eco_roots {
    lassign $entry register name
    if {[dict exists $new_flop_of $register]} {
        set inst [dict get $new_flop_of $register]
    } else {
        set inst [register_inst $register]
    }
    set d [$inst findITerm D]
    if {[$d getNet] ne "NULL"} { lappend orphans [[$d getNet] getName] }
    $d disconnect
    $d connect [dict get $eco_net $name]
}

# Nets go by name here, because one net can be reached twice and is gone after the first.
set removed_cells {}
while {[llength $orphans]} {
    set net [$block findNet [lindex $orphans 0]]
    set orphans [lrange $orphans 1 end]
    if {$net eq "NULL" || [load_count $net] || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend orphans [[$iterm getNet] getName] }
        }
        lappend removed_cells "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

# PLACES
# Each new gate starts at the mean place of the cells that it connects, new gates included once they have a place.
# A new flop stays at its neighbour on the clock leaf.
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $added_cells {
        if {[$inst findITerm CLK] ne "NULL"} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [load_count $net] > 20} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] in {NONE UNPLACED}} continue
                lassign [$neighbour getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added_cells {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} { utl::error FLW 950 "no place found for [$inst getName]" }
}

utl::report "functional patch: [llength $eco_changed] registers changed, [llength $eco_new_flops] new flops,\
    [llength $added_cells] cells added, [llength $removed_cells] swept"
foreach entry $removed_cells { utl::report "  swept $entry" }
global_connect

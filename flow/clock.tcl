set block [ord::get_db_block]

# The estimator's clock gates, fixed for the tree builder (flow/tree_prepare.tcl), may move again.
foreach inst $::estimator_gates { $inst setPlacementStatus PLACED }

# LONG TREE BRANCHES
# The tree builder leaves some branch buffers at their parent's place, so their nets cross up to 1,000 um of wire and
# reach 0.8 ns of slew at the slow corner. Loads more than 250 um from their driver are grouped by place, and each group
# gets a chain of buffers, at most 250 um apart, that ends in its middle.
proc tree_nets {block} {
    set pending {}
    foreach port {clk_core clk_fe} { lappend pending [[$block findBTerm $port] getNet] }
    set found {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp)_} [[[$iterm getInst] getMaster] getName]]} continue
            set output [[$iterm getInst] getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    return $found
}

proc repeat_long_branches {block} {
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set reach [expr {250 * $dbu}]
    set group_span [expr {200 * $dbu}]
    set chains 0
    foreach net [tree_nets $block] {
        # The trunk and the spine are laid out at their own spacing (flow/tree_prepare.tcl).
        if {[string match clk_core_trunk_* [$net getName]] || [string match array_clk_spine_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $reach} { lappend far [list $distance $x $y $iterm] }
        }
        set far [lsort -integer -decreasing -index 0 $far]
        set group_index 0
        while {[llength $far]} {
            lassign [lindex $far 0] distance seed_x seed_y
            set group {}
            set rest {}
            foreach entry $far {
                lassign $entry distance x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_span} { lappend group $entry } else { lappend rest $entry }
            }
            set far $rest
            set middle_x 0
            set middle_y 0
            foreach entry $group {
                set middle_x [expr {$middle_x + [lindex $entry 1]}]
                set middle_y [expr {$middle_y + [lindex $entry 2]}]
            }
            set middle_x [expr {$middle_x / [llength $group]}]
            set middle_y [expr {$middle_y / [llength $group]}]
            set length [expr {abs($middle_x - $driver_x) + abs($middle_y - $driver_y)}]
            set count [expr {max(1, int(ceil(double($length) / $reach)))}]
            set name "[$net getName]_branch[incr group_index]"
            set previous $net
            for {set k 1} {$k <= $count} {incr k} {
                set repeater [odb::dbInst_create $block $master ${name}_repeater$k]
                $repeater setLocation [expr {$driver_x + ($middle_x - $driver_x) * $k / $count}] \
                    [expr {$driver_y + ($middle_y - $driver_y) * $k / $count}]
                $repeater setPlacementStatus PLACED
                [$repeater findITerm A] connect $previous
                set previous [odb::dbNet_create $block ${name}_net$k]
                $previous setSigType CLOCK
                [$repeater findITerm X] connect $previous
            }
            foreach entry $group {
                set iterm [lindex $entry 3]
                $iterm disconnect
                $iterm connect $previous
            }
            incr chains
            utl::report "[$net getName]: [llength $group] loads [expr {$length / $dbu}] um away, $count repeaters"
        }
    }
    utl::report "$chains long tree branches repeated"
}

repeat_long_branches $block

# WIDE TREE NETS
# Below a tap the tree builder's H-tree levels are shorter than its buffer spacing, so some of its top nets drive every
# leaf buffer of the band directly, up to 32 of them (trial t05), over the kit's fanout limit of 8. The loads of each such
# net are sorted by place and split into groups of at most 8, each behind one sg13g2_buf_16 at its centre.
proc split_wide_nets {block} {
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set split 0
    foreach net [tree_nets $block] {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $x $y $iterm]
            }
        }
        if {[llength $loads] <= 8} continue
        set groups [expr {int(ceil([llength $loads] / 8.0))}]
        if {$groups > 8} { utl::error FLW 936 "[$net getName] has [llength $loads] loads, too many for one split" }
        set loads [lsort -integer -index 0 $loads]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        for {set g 0} {$g < $groups} {incr g} {
            set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
            if {![llength $group]} continue
            set cx 0
            set cy 0
            foreach entry $group {
                set cx [expr {$cx + [lindex $entry 0] / double([llength $group])}]
                set cy [expr {$cy + [lindex $entry 1] / double([llength $group])}]
            }
            set name "[$net getName]_split[expr {$g + 1}]"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            foreach entry $group {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
        }
        incr split
        utl::report "[$net getName]: [llength $loads] loads split into $groups groups"
    }
    utl::report "$split wide tree nets split"
}
split_wide_nets $block

# SRAM CLOCK PINS
# Each SRAM port is clocked at least 0.2 ns ahead of the registers that read it, or for a write port of the registers
# that drive its address. That takes hold time off the macro inputs, which have nanoseconds of setup slack to give. A
# read port must also lead by the least lead of its macro type and port (flow/sram_leads.tcl, derived in the
# specification, section Clock tree), so that a 512-word read fits in the period. Routing takes up to 0.05 ns of a
# lead, so the flow asks for that much more. The port gets a branch of its own from the latest net of the registers'
# tree or of the trunk that is early enough, with a repeater at the trunk's spacing.
proc clocked_by {iterm} {
    set inst [$iterm getInst]
    return [expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

proc read_registers {inst port} {
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [clocked_by $load]} { lappend registers [$load getInst] }
        }
    }
    return $registers
}

proc address_registers {inst port} {
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match ${port}_ADDR* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        for {set depth 0} {$driver ne "NULL" && $depth < 12} {incr depth} {
            if {[clocked_by $driver]} {
                lappend registers [$driver getInst]
                break
            }
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set driver [[$input getNet] getFirstOutput]
        }
    }
    return $registers
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# The nets from a leaf up to the clock port, through buffers only, so that a pin never moves behind a clock gate.
proc tree_path {net} {
    set path [list $net]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        lappend path $net
    }
    return $path
}

proc pin_arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster sg13g2_buf_16]
set reach [expr {250 * $dbu}]
# The SRAM branches take repeaters at the trunk's spacing. A stop of the trunk, 400 um of wire and the next sg13g2_buf_16,
# took 0.19 to 0.23 ns at the placement estimate that the clock-tree check reads (trial t04).
set repeater_delay 0.21
set sram_reach [expr {$::env(TRUNK_SPACING) * $dbu}]
source $::env(MUD_FLOW)/sram_leads.tcl
set routing_margin 0.05
set read_leads [dict create]
set branches [dict create]

# Read ports go first, so that a write port whose address registers sit behind a clock gate can use its read port's leaves.
foreach entry [lsort -index 1 -decreasing $::sram_clock_pins] {
    lassign $entry inst_name pin_name clock_net
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm $pin_name]
    lassign [$pin getAvgXY] found pin_x pin_y
    set port [string index $pin_name 0]
    set master [[$inst getMaster] getName]
    set lead [expr {0.2 + $routing_margin}]
    set registers [read_registers $inst $port]
    if {[llength $registers]} {
        if {![dict exists $::sram_least_lead $master $port]} {
            utl::error FLW 938 "$inst_name/$pin_name is read, but flow/sram_leads.tcl has no lead for $master $port"
        }
        set lead [expr {max(0.2, [dict get $::sram_least_lead $master $port]) + $routing_margin}]
        dict set read_leads $inst_name $pin_name $lead
    } else {
        set registers [address_registers $inst $port]
    }
    if {![llength $registers]} { utl::error FLW 931 "$inst_name/$pin_name has no registers to follow" }
    set earliest ""
    foreach register $registers {
        set arrival [pin_arrival [$register findITerm CLK]]
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
    }

    set leaves {}
    foreach register $registers {
        set net [[$register findITerm CLK] getNet]
        if {[lindex [tree_path $net] end] eq [$block findNet $clock_net]} { lappend leaves $net }
    }
    if {![llength $leaves] && [dict exists $branches $inst_name $clock_net]} { set leaves [dict get $branches $inst_name $clock_net] }
    if {![llength $leaves]} { utl::error FLW 932 "$inst_name/$pin_name has no registers on $clock_net" }
    dict set branches $inst_name $clock_net $leaves

    set leaf ""
    set nearest ""
    # Objects are taken in the order of their names: their handles sort by address, which changes from run to run.
    set by_name [dict create]
    foreach net $leaves { dict set by_name [$net getName] $net }
    foreach name [lsort [dict keys $by_name]] {
        set net [dict get $by_name $name]
        lassign [[$net getFirstOutput] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set leaf $net
        }
    }

    # The candidates are the nets above the nearest leaf and the trunk's nets, whose free sinks are kept for these taps.
    # The latest one that still leads by the port's lead is taken, with its repeaters; if none does, the earliest, and
    # the read registers make up the rest below. The earliest is the trunk's entry net, one sg13g2_buf_16 after the
    # port. The port's own net would gain that buffer's 0.12 ns, but each branch would add up to 400 um of wire to the
    # one net that clocks the whole trunk.
    # Trunk nets serve only a port that clk_core clocks: the sample buffers' write ports run on clk_fe (run r34, in
    # which they were hung on the trunk and sign-off's equivalence check failed on their clock pins).
    set candidates [tree_path $leaf]
    if {[lindex $candidates end] eq [[$block findBTerm clk_core] getNet]} {
        set trunk [dict create]
        foreach net [$block getNets] {
            if {[string match clk_core_trunk_*_net [$net getName]] && $net ni $candidates} {
                dict set trunk [$net getName] $net
            }
        }
        foreach name [lsort [dict keys $trunk]] { lappend candidates [dict get $trunk $name] }
    }
    set source ""
    set source_arrival ""
    set fallback ""
    set fallback_arrival ""
    foreach net $candidates {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [sink_count $net] >= 8} continue
        lassign [$driver getAvgXY] found x y
        set count [expr {max(1, int(ceil(double(abs($x - $pin_x) + abs($y - $pin_y)) / $sram_reach)))}]
        set arrival [expr {[pin_arrival $driver] + $count * $repeater_delay}]
        if {$arrival <= $earliest - $lead && ($source eq "" || $arrival > $source_arrival)} {
            set source [list $net $x $y $count]
            set source_arrival $arrival
        }
        if {$fallback eq "" || $arrival < $fallback_arrival} {
            set fallback [list $net $x $y $count]
            set fallback_arrival $arrival
        }
    }
    if {$source eq ""} {
        set source $fallback
        set source_arrival $fallback_arrival
    }
    if {$source eq ""} { utl::error FLW 933 "no free sink on the tree above $inst_name/$pin_name" }

    lassign $source previous x y count
    set name "[string map {. _} $inst_name]_[string tolower $pin_name]"
    for {set k 1} {$k <= $count} {incr k} {
        set repeater [odb::dbInst_create $block $repeater_master ${name}_repeater$k]
        $repeater setLocation [expr {$x + ($pin_x - $x) * $k / $count}] [expr {$y + ($pin_y - $y) * $k / $count}]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $previous
        set previous [odb::dbNet_create $block ${name}_net$k]
        $previous setSigType CLOCK
        [$repeater findITerm X] connect $previous
    }
    $pin connect $previous
    set root [lindex [tree_path $previous] end]
    if {$root ne [lindex [tree_path [$block findNet $clock_net]] end]} {
        utl::error FLW 937 "$inst_name/$pin_name left its clock: now under [$root getName], was under $clock_net"
    }
    utl::report [format "%s/%s from %s by %d repeaters at %.3f ns, its %d registers from %.3f ns, lead %.2f ns asked" \
        $inst_name $pin_name [[lindex $source 0] getName] $count $source_arrival [llength $registers] $earliest $lead]
}

# READ REGISTERS BEHIND A LATE TAP
# A port far from the clock's entry cannot be clocked early enough, because its branch takes about 0.2 ns for every
# 400 um from the entry while its read registers hang from a nearby stop. A read register that captures later gains on
# the read path, which binds, and takes the time from the paths that it launches. So the read registers that arrive
# less than the port's lead after it are moved together onto a delay branch of their own, fed from the leaf of the
# latest of them: a chain of sg13g2_buf_2 at their centre, an sg13g2_buf_16 there to drive the groups, and one
# sg13g2_buf_8 for each group of at most CTS_CLUSTER_SIZE of them along the macro's edge. A chain for each leaf took
# 93 buffers, because the read registers of one macro lie on up to eleven leaves. The arrivals are estimated again,
# and the move is repeated up to three times. The pass runs again after the port-register branches, which moved some
# leaves' loads and left a lead up to 0.04 ns under the flow's aim.
proc delay_read_registers {block read_leads pass} {
    set chain_master [[ord::get_db] findMaster sg13g2_buf_2]
    set fanout_master [[ord::get_db] findMaster sg13g2_buf_16]
    set group_master [[ord::get_db] findMaster sg13g2_buf_8]
    # Each stage takes about 0.13 ns at the slow corner: an sg13g2_buf_2 that drives the next, or a group's buffer.
    set stage_delay 0.13
    estimate_parasitics -placement
    for {set round 1} {$round <= 3} {incr round} {
        set moved 0
        foreach entry $::sram_clock_pins {
            lassign $entry inst_name pin_name
            if {![dict exists $read_leads $inst_name $pin_name]} continue
            set lead [dict get $read_leads $inst_name $pin_name]
            set inst [$block findInst $inst_name]
            set macro_arrival [pin_arrival [$inst findITerm $pin_name]]

            # Read registers short of the lead, in the order of their places
            set short {}
            set by_name [dict create]
            foreach register [read_registers $inst [string index $pin_name 0]] {
                dict set by_name [$register getName] $register
            }
            foreach name [lsort [dict keys $by_name]] {
                set register [dict get $by_name $name]
                set clock_pin [$register findITerm CLK]
                set arrival [pin_arrival $clock_pin]
                if {$arrival - $macro_arrival >= $lead} continue
                lassign [$clock_pin getAvgXY] found x y
                lappend short [list $x $y $arrival $register]
            }
            if {![llength $short]} continue
            set short [lsort -integer -index 0 [lsort -integer -index 1 $short]]
            set latest [lindex [lsort -real -index 2 $short] end]
            set source [[[lindex $latest 3] findITerm CLK] getNet]
            set centre_x 0
            set centre_y 0
            foreach item $short {
                set centre_x [expr {$centre_x + [lindex $item 0] / double([llength $short])}]
                set centre_y [expr {$centre_y + [lindex $item 1] / double([llength $short])}]
            }
            set groups [expr {int(ceil([llength $short] / double($::env(CTS_CLUSTER_SIZE))))}]
            set size [expr {int(ceil([llength $short] / double($groups)))}]
            set fixed [expr {$groups > 1 ? 2 : 1}]
            set needed [expr {$macro_arrival + $lead - [lindex $latest 2]}]
            set count [expr {max(0, int(ceil($needed / $stage_delay)) - $fixed)}]

            set name "[string map {. _} $inst_name]_[string tolower $pin_name]_readers${pass}_$round"
            set previous $source
            set chain {}
            for {set k 1} {$k <= $count} {incr k} { lappend chain [list $chain_master ${name}_delay$k] }
            if {$groups > 1} { lappend chain [list $fanout_master ${name}_fanout] }
            foreach link $chain {
                lassign $link master buffer_name
                set buffer [odb::dbInst_create $block $master $buffer_name]
                $buffer setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $previous
                set previous [odb::dbNet_create $block ${buffer_name}_net]
                $previous setSigType CLOCK
                [$buffer findITerm X] connect $previous
            }
            for {set g 0} {$g < $groups} {incr g} {
                set members [lrange $short [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
                set x 0
                set y 0
                foreach item $members {
                    set x [expr {$x + [lindex $item 0] / double([llength $members])}]
                    set y [expr {$y + [lindex $item 1] / double([llength $members])}]
                }
                set buffer [odb::dbInst_create $block $group_master ${name}_group[expr {$g + 1}]]
                $buffer setLocation [expr {round($x)}] [expr {round($y)}]
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $previous
                set output [odb::dbNet_create $block ${name}_group[expr {$g + 1}]_net]
                $output setSigType CLOCK
                [$buffer findITerm X] connect $output
                foreach item $members {
                    set clock_pin [[lindex $item 3] findITerm CLK]
                    $clock_pin disconnect
                    $clock_pin connect $output
                }
            }
            incr moved
            utl::report [format "%d read registers of %s/%s moved %.3f ns after %s, through %d buffers to %d groups" \
                [llength $short] $inst_name $pin_name $needed [$source getName] [llength $chain] $groups]
        }
        if {!$moved} break
        estimate_parasitics -placement
    }
    detailed_placement
}

delay_read_registers $block $read_leads 1

# CHAIN ORDER
# The chains were stitched after global placement, before the tree existed (flow/scan_stitch.tcl). Each chain keeps its
# members and both ends, so that the chain lengths, the chain-end rules and the ECO flop's join hold, and is reordered
# inside itself now that every flop's leaf and clock arrival are known: from each flop the chain goes on to the nearest
# flop of the same leaf, and where none is left, to the nearest flop whose clock is no later than its own, unless that
# is more than 50 um further than the nearest flop of all. A shift hop inside one leaf has almost no skew, and one from a
# later clock to an earlier one gains hold.
proc chain_input_net {block port} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    return $net
}

# The scan inputs that a net reaches, directly or through the buffers that repair put on it, with the nets between.
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list $inst $current]
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    }
    return $found
}

# A buffer that drives nothing once a scan input has moved is removed, and the buffers before it in turn.
proc remove_dangling {block net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        set driver [$net getFirstOutput]
        if {$loads || $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} return
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

proc reorder_chain {block chain} {
    set dbu [$block getDbUnitsPerMicron]
    set members {}
    set scan_nets [dict create]
    set net [chain_input_net $block "scan_in\[$chain\]"]
    while {1} {
        set next [scan_loads $net]
        if {![llength $next]} break
        if {[llength $next] > 1} { utl::error FLW 934 "chain $chain forks at [$net getName]" }
        lassign [lindex $next 0] inst scan_net
        lappend members $inst
        dict set scan_nets $inst $scan_net
        set net [[$inst findITerm Q] getNet]
        if {[llength $members] > 2000} { utl::error FLW 935 "chain $chain does not end" }
    }
    if {[llength $members] < 3} { return [list [llength $members] 0 0] }
    set first [lindex $members 0]
    set last [lindex $members end]
    set remaining [lrange $members 1 end-1]
    set info [dict create]
    foreach inst $members {
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        dict set info $inst [list $x $y [[$inst findITerm CLK] getNet] [pin_arrival [$inst findITerm CLK]]]
    }
    proc hop_cost {info from to} {
        lassign [dict get $info $from] x1 y1
        lassign [dict get $info $to] x2 y2
        return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    }
    set order [list $first]
    set current $first
    set slack_distance [expr {50 * $dbu}]
    while {[llength $remaining]} {
        lassign [dict get $info $current] cx cy leaf arrival
        set same ""
        set same_distance ""
        set nearest ""
        set nearest_distance ""
        set earlier ""
        set earlier_distance ""
        set index 0
        foreach inst $remaining {
            lassign [dict get $info $inst] x y other_leaf other_arrival
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$other_leaf eq $leaf && ($same eq "" || $distance < $same_distance)} {
                set same $index
                set same_distance $distance
            }
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
            if {$other_arrival <= $arrival && ($earlier eq "" || $distance < $earlier_distance)} {
                set earlier $index
                set earlier_distance $distance
            }
            incr index
        }
        if {$same ne ""} {
            set pick $same
        } elseif {$earlier ne "" && $earlier_distance <= $nearest_distance + $slack_distance} {
            set pick $earlier
        } else {
            set pick $nearest
        }
        set current [lindex $remaining $pick]
        set remaining [lreplace $remaining $pick $pick]
        lappend order $current
    }
    lappend order $last
    # Each flop's scan input joins the output of the flop before it; the first keeps the scan input's net.
    set crossings 0
    set late_to_early 0
    for {set k 1} {$k < [llength $order]} {incr k} {
        set from [lindex $order [expr {$k - 1}]]
        set to [lindex $order $k]
        set scd [$to findITerm SCD]
        set old_net [$scd getNet]
        set new_net [[$from findITerm Q] getNet]
        if {$old_net ne $new_net} {
            $scd disconnect
            $scd connect $new_net
            remove_dangling $block $old_net
        }
        if {[lindex [dict get $info $from] 2] ne [lindex [dict get $info $to] 2]} {
            incr crossings
            if {[lindex [dict get $info $from] 3] >= [lindex [dict get $info $to] 3]} { incr late_to_early }
        }
    }
    return [list [llength $order] $crossings $late_to_early]
}

estimate_parasitics -placement
for {set chain 0} {$chain < 8} {incr chain} {
    lassign [reorder_chain $block $chain] length crossings late_to_early
    utl::report "scan chain $chain reordered: $length flops, $crossings hops between leaves, $late_to_early of them to an equal or earlier clock"
}

# PORT REGISTERS
# Port budgets count from the mean clock arrival of all of a clock's registers, and sign-off holds each register at the
# ports within 0.5 ns of that mean. The repeated long branches left the link units' port registers 0.7 to 0.8 ns late
# (r17). Each group of late port registers on one leaf gets a leaf of its own, fed from the lowest net above its old
# leaf that is early enough, with a repeater at least every 250 um. After the move of estimate 0 some link registers came up to
# 0.45 ns early (r23, r24), and each group of early ones gets a leaf of its own below its old leaf, through repeaters.
# SRAM read registers keep their leaves, because their SRAM ports are clocked ahead of them.
proc reads_sram {inst} {
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} { return 0 }
    set driver [[$d getNet] getFirstOutput]
    return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]}]
}

proc port_register_arrivals {port_registers} {
    set arrivals [dict create]
    dict for {name inst} $port_registers { dict set arrivals $name [pin_arrival [$inst findITerm CLK]] }
    return $arrivals
}

estimate_parasitics -placement
set port_means [dict create]
set port_sets [dict create]
set quiet_inputs {clk_core clk_fe rst_core_n rst_fe_n scan_en test_mode}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $quiet_inputs} { lappend data_inputs $port }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} { dict set port_registers [$inst getName] $inst }
}

# Port registers further than this from the mean get a leaf of their own. Routing and extraction spread the arrivals
# by up to 0.25 ns more than the placement estimate here.
set port_margin 0.2
# A repeater of these branches, with its wire, took 0.11 to 0.12 ns at the slow corner once routed (r26, r30), and
# branches planned at 0.10 ns a repeater left the late groups up to 0.36 ns after the mean (r32 at the tree).
set port_repeater_delay 0.12
set branch_index 0
foreach clock {clk_core clk_fe} {
    set on_clock [dict create]
    set all_on_clock [dict create]
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        set name [$inst getName]
        if {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} { dict set all_on_clock $name $inst }
        if {[dict exists $port_registers $name]} { dict set on_clock $name [dict get $port_registers $name] }
    }
    if {![dict size $on_clock]} continue
    set arrivals [port_register_arrivals $on_clock]
    # The mean is taken over every register of the clock, as sign-off takes it. The port registers' own mean was
    # 0.34 ns later than that in r30, and 13 of them failed sign-off's 0.5 ns.
    set all_arrivals [dict values [port_register_arrivals $all_on_clock]]
    set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
    set late [dict create]
    set early [dict create]
    dict for {name arrival} $arrivals {
        set inst [dict get $on_clock $name]
        if {[reads_sram $inst]} continue
        if {$arrival - $mean > $port_margin} { dict lappend late [[[$inst findITerm CLK] getNet] getName] $inst }
        if {$mean - $arrival > $port_margin} { dict lappend early [[[$inst findITerm CLK] getNet] getName] $inst }
    }

    # Each group of early port registers on one leaf is hung from that leaf through as many repeaters as bring its
    # mean arrival nearest the mean of all the clock's registers.
    dict for {leaf_name registers} $early {
        set middle_x 0
        set middle_y 0
        set group_arrival 0.0
        foreach inst $registers {
            lassign [[$inst findITerm CLK] getAvgXY] found x y
            set middle_x [expr {$middle_x + $x / [llength $registers]}]
            set middle_y [expr {$middle_y + $y / [llength $registers]}]
            set group_arrival [expr {$group_arrival + [dict get $arrivals [$inst getName]] / [llength $registers]}]
        }
        set count [expr {max(1, int(round(($mean - $group_arrival) / $port_repeater_delay)))}]
        set previous [$block findNet $leaf_name]
        set name "port_delay[incr branch_index]"
        for {set k 1} {$k <= $count} {incr k} {
            set repeater [odb::dbInst_create $block $repeater_master ${name}_repeater$k]
            $repeater setLocation [expr {round($middle_x)}] [expr {round($middle_y)}]
            $repeater setPlacementStatus PLACED
            [$repeater findITerm A] connect $previous
            set previous [odb::dbNet_create $block ${name}_net$k]
            $previous setSigType CLOCK
            [$repeater findITerm X] connect $previous
        }
        foreach inst $registers {
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $previous
        }
        utl::report [format "%d early port registers of %s on %s, %.3f ns before the mean, delayed by %d repeaters" \
            [llength $registers] $clock $leaf_name [expr {$mean - $group_arrival}] $count]
    }

    dict for {leaf_name registers} $late {
        set middle_x 0
        set middle_y 0
        foreach inst $registers {
            lassign [[$inst findITerm CLK] getAvgXY] found x y
            set middle_x [expr {$middle_x + $x / [llength $registers]}]
            set middle_y [expr {$middle_y + $y / [llength $registers]}]
        }
        set source ""
        foreach net [lrange [tree_path [$block findNet $leaf_name]] 1 end] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [sink_count $net] >= 8} continue
            lassign [$driver getAvgXY] found x y
            set count [expr {max(1, int(ceil(double(abs($x - $middle_x) + abs($y - $middle_y)) / $reach)))}]
            set source [list $net $x $y $count]
            if {[pin_arrival $driver] + $count * $port_repeater_delay <= $mean} break
        }
        if {$source eq ""} {
            utl::report "no free sink above $leaf_name for its late port registers"
            continue
        }
        lassign $source previous x y count
        set name "port_branch[incr branch_index]"
        for {set k 1} {$k <= $count} {incr k} {
            set repeater [odb::dbInst_create $block $repeater_master ${name}_repeater$k]
            $repeater setLocation [expr {round($x + ($middle_x - $x) * $k / $count)}] \
                [expr {round($y + ($middle_y - $y) * $k / $count)}]
            $repeater setPlacementStatus PLACED
            [$repeater findITerm A] connect $previous
            set previous [odb::dbNet_create $block ${name}_net$k]
            $previous setSigType CLOCK
            [$repeater findITerm X] connect $previous
        }
        foreach inst $registers {
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $previous
        }
        utl::report [format "%d late port registers of %s on %s fed from %s by %d repeaters" [llength $registers] \
            $clock $leaf_name [[lindex $source 0] getName] $count]
    }
    dict set port_means $clock $mean
    dict set port_sets $clock $on_clock
}
detailed_placement
estimate_parasitics -placement
dict for {clock on_clock} $port_sets {
    set mean [dict get $port_means $clock]
    set worst 0.0
    dict for {name arrival} [port_register_arrivals $on_clock] { set worst [expr {max($worst, abs($arrival - $mean))}] }
    utl::report [format "%s: %d port registers, mean clock arrival %.3f ns before, worst off that mean now %.3f ns" \
        $clock [dict size $on_clock] $mean $worst]
}
delay_read_registers $block $read_leads 2

# CONSTRAINTS
# Port budgets count from the mean clock arrival once the tree exists, so the constraints are read again. The flow
# no longer has SDC_FILE at this stage.
set ::clock_tree_built 1
source $::env(MUD_FLOW)/mardan_mud.sdc
# The SRAM inputs keep a larger hold margin than register-to-register paths (flow/backend.mk).
set macro_clock_pins {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    lappend macro_clock_pins [get_pins $inst_name/$pin_name]
}
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $macro_clock_pins
utl::report "[llength $macro_clock_pins] SRAM clock pins take $::env(SRAM_HOLD_UNCERTAINTY) ns of hold uncertainty"
estimate_parasitics -placement

# REPAIR
# Setup is repaired in the functional mode, because scan_en at the functional period is no real path. Hold is repaired
# with scan_en free, so that the shift paths get their hold buffers too.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Tree and repair buffers join the supplies.
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS BY CLOCK
# Gated flops belong to the clock behind their gate. A scan flop on neither clock would need its own chain.
set timing_of [dict create]
set domain [dict create]
foreach clock {clk_fe clk_core} {
    set flops {}
    foreach register [all_registers -clock $clock -edge_triggered] {
        dict set domain [get_full_name $register] $clock
        set inst [sta::sta_to_db_inst $register]
        if {[$inst findITerm SCD] eq "NULL"} continue
        lappend flops $inst
        dict set timing_of [$inst getName] $register
    }
    set flops_on($clock) $flops
}
set fe_flops $flops_on(clk_fe)
set core_flops $flops_on(clk_core)
set scan_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_count }
}
if {$scan_count != [llength $fe_flops] + [llength $core_flops]} {
    utl::error FLW 921 "$scan_count scan flops, but [llength $fe_flops] on clk_fe and [llength $core_flops] on clk_core"
}

# ORDER BY LOCATION
# A chain runs through 20 um wide columns, west to east below the scan ports' height and back east to west above it,
# snaking up and down in each column. It so starts and ends near the ports' height at its west end, on interior flops,
# because flops at the SRAM edges and in the corners hang on long clock branches, and the port registers' skew is
# limited.
set port_height [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

proc loop {flops dbu port_height} {
    set west [lindex [[lindex $flops 0] getLocation] 0]
    foreach inst $flops { set west [expr {min($west, [lindex [$inst getLocation] 0])}] }
    set lower {}
    set upper {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {int(($x - $west) / (20.0 * $dbu))}]
        set height [expr {$column % 2 ? $y : -$y}]
        if {$y < $port_height} {
            lappend lower [list $column $height $inst]
        } else {
            lappend upper [list [expr {-$column}] $height $inst]
        }
    }
    set ordered {}
    foreach half [list $lower $upper] {
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] { lappend ordered [lindex $entry 2] }
    }
    return $ordered
}

# Chains 1 to 7 split the clk_core flops by x into lengths that differ by one at most.
proc by_x {flops} {
    set keyed {}
    foreach inst $flops { lappend keyed [list [lindex [$inst getLocation] 0] $inst] }
    set ordered {}
    foreach entry [lsort -integer -index 0 $keyed] { lappend ordered [lindex $entry 1] }
    return $ordered
}

set chains [list [loop $fe_flops $dbu $port_height]]
set core_sorted [by_x $core_flops]
set total [llength $core_sorted]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $total / 7}]
    set last [expr {($chain + 1) * $total / 7 - 1}]
    lappend chains [loop [lrange $core_sorted $first $last] $dbu $port_height]
}

# CHAIN ENDS
# The port registers' clock skew is limited, and the SRAM read registers stand at the macro edges on long clock
# branches. A chain's first and last flops therefore trade places with the flops nearest its west end at the ports'
# height, below and above it, that read no SRAM.
proc reads_sram {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]}]
}

# Nor does a chain end on a flop behind one of the estimator's clock gates. Those gates stand among their registers at
# the west end, away from the tree's trunk, and the port-register branches that flow/clock.tcl builds after the tree
# stop at a gate.
proc behind_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match sg13g2_*lgcp_* [[[$driver getInst] getMaster] getName]]
        && [string match *gate_estimator* [[$driver getInst] getName]]}]
}

# Nor on a spare flop, whose data input is tied (flow/spares.tcl): the chain's last flop would capture a constant.
proc captures_tie {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc may_end {inst} { return [expr {![reads_sram $inst] && ![behind_gate $inst] && ![captures_tie $inst]}] }

# The flop nearest the west end of the chain at the ports' height, in the half below or above it, among positions
# first to last of the chain.
proc nearest_end {flops west port_height upper first last} {
    set best -1
    set best_distance 0
    for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $flops $index]
        lassign [$inst getLocation] x y
        if {($y >= $port_height) == $upper && [may_end $inst]} {
            set distance [expr {abs($x - $west) + abs($y - $port_height)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

# A chain with no such flop of its own, as the westmost clk_core chain may be (estimate read registers and estimator
# registers only), takes the nearest one from the inside of another clk_core chain and gives that chain its end flop in
# exchange, so that every chain keeps its length and no chain's ends change.
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [lindex $chains $chain]
    set west [lindex [[lindex $flops 0] getLocation] 0]
    foreach inst $flops { set west [expr {min($west, [lindex [$inst getLocation] 0])}] }
    foreach {end upper} [list 0 0 [expr {[llength $flops] - 1}] 1] {
        set first [expr {$end == 0 ? 0 : 1}]
        set last [expr {[llength $flops] - 1}]
        set index [lindex [nearest_end $flops $west $port_height $upper $first $last] 0]
        # The clk_fe chain lies mostly above the ports' height, and may end on the other side.
        if {$index < 0 && $chain == 0} { set index [lindex [nearest_end $flops $west $port_height [expr {!$upper}] $first $last] 0] }
        if {$index == $end} continue
        if {$index >= 0} {
            set moved [lindex $flops $index]
            lset flops $index [lindex $flops $end]
            lset flops $end $moved
            continue
        }
        if {$chain == 0} { utl::error FLW 923 "the clk_fe chain has no flop that may end it" }
        set donor -1
        for {set other 1} {$other < 8} {incr other} {
            if {$other == $chain} continue
            set others [lindex $chains $other]
            lassign [nearest_end $others $west $port_height $upper 1 [expr {[llength $others] - 2}]] found distance
            if {$found >= 0 && ($donor < 0 || $distance < $donor_distance)} {
                set donor $other
                set donor_index $found
                set donor_distance $distance
            }
        }
        if {$donor < 0} { utl::error FLW 924 "no clk_core flop may end chain $chain" }
        set others [lindex $chains $donor]
        set moved [lindex $others $donor_index]
        lset others $donor_index [lindex $flops $end]
        lset chains $donor $others
        lset flops $end $moved
        utl::report "chain $chain ends on [$moved getName], taken from chain $donor"
    }
    lset chains $chain $flops
}

# CHAIN TAILS
# A chain must not end on a synchronizer's first stage, because the scan output would then be a second load on that
# stage. Such a tail trades places with the nearest flop before it that may end a chain, so that the trade brings in
# no SRAM read register and no flop behind an estimator gate (in r30 it brought in a sample 1 read register, 0.52 ns
# late on the port registers' mean). A first stage takes its D from a flop on the other clock, or from a constant in
# a reset synchronizer.
proc captures_foreign {register domain} {
    set name [get_full_name $register]
    set sources 0
    foreach pin [get_fanin -to [$register find_pin D] -startpoints_only -flat] {
        if {[get_property $pin is_port]} {
            incr sources
            continue
        }
        set source [get_full_name [get_cells -of_objects $pin]]
        if {$source eq $name} continue
        incr sources
        if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $name]} { return 1 }
    }
    return [expr {$sources == 0}]
}

set clocks {clk_fe clk_core clk_core clk_core clk_core clk_core clk_core clk_core}
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [lindex $chains $chain]
    set tail [expr {[llength $flops] - 1}]
    set index $tail
    while {$index >= 0 && ([captures_foreign [dict get $timing_of [[lindex $flops $index] getName]] $domain]
            || ![may_end [lindex $flops $index]])} {
        incr index -1
    }
    if {$index < 0} { utl::error FLW 922 "chain $chain has no flop that can end it" }
    if {$index != $tail} {
        set swapped [lindex $flops $index]
        lset flops $index [lindex $flops $tail]
        lset flops $tail $swapped
        lset chains $chain $flops
    }
}

# PORT NETS
# Port buffers may stand between a scan port and the core, and the chain then starts or ends behind them.
proc input_net {block port} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isCoreAutoPlaceable]} {
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} { return [$output getNet] }
                }
            }
        }
    }
    return $net
}

proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc drive_output {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            set tie [$input getNet]
            $input disconnect
            $input connect $net
        } else {
            # The last flop's output usually has loads of its own, so the port gets a buffer and a net of its
            # own. Tied straight to that net, the port gives its name to an inner net, and a netlist written
            # after a later port buffer joins the two and makes the drivers fight.
            set tie $old
            set name [string map {[ _ ] {}} $port]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "${name}_buffer"]
            set pin [lindex [$bterm getBPins] 0]
            set box [$pin getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            set port_net [odb::dbNet_create $block "${name}_net"]
            $bterm disconnect
            $bterm connect $port_net
            [$buffer findITerm X] connect $port_net
            [$buffer findITerm A] connect $net
        }
        break
    }
    foreach iterm [$tie getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$tie getITerms]] == 1
            && ![llength [$tie getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $tie
            break
        }
    }
}

# STITCH
set enable [input_net $block scan_en]
for {set chain 0} {$chain < 8} {incr chain} {
    set previous [input_net $block "scan_in\[$chain\]"]
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst]
    }
    drive_output $block "scan_out\[$chain\]" $previous
    set flops [lindex $chains $chain]
    utl::report "scan chain $chain on [lindex $clocks $chain]: [llength $flops] flops,\
        [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# Port buffers from this stage join the supplies.
global_connect

set failures 0
proc failed {message} {
    upvar #0 failures failures
    incr failures
    puts "FAIL: $message"
}
proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# FLOW SETTINGS
set settings [dict create]
set file [open $::env(MUD_ROOT)/flow/config.mk]
foreach line [split [read $file] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $file
foreach {name expected} {DIE_AREA {0 0 3040.155 775.04} CORE_AREA {10.08 11.34 3029.76 763.56} MACRO_PLACE_HALO {40 40}
        MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
        failed "flow/config.mk sets $name to '[expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]', not '$expected'"
    }
}
set halo [lindex [dict get $settings MACRO_PLACE_HALO] 0]

# DATABASES
read_db $::env(PLACED)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $sram_dir/${name}_slow_1p08V_125C.lib
}
source $::env(MUD_ROOT)/constraints/func/clocks.sdc
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
puts [format "core %.2f x %.2f um" $core_width $core_height]

# UTILISATION AT FLOORPLAN
# The synthesized netlist, macros included, over the frozen core area must stay near the 47% that set the outline.
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $::env(RESULTS)/1_synth.odb
set area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilisation [expr {100.0 * $area / ($core_width * $core_height)}]
puts [format "synthesized area %.0f um2, utilisation at floorplan %.2f%%" $area $utilisation]
if {abs($utilisation - 47.0) > 0.5} { failed [format "utilisation at floorplan is %.2f%%, not 47%%" $utilisation] }
set ratio [expr {$core_height / $core_width}]
if {abs($ratio - 0.25) > 0.01} { failed [format "core outline is %.3f high for 1 wide, not 0.25" $ratio] }

# MACRO ROWS
# The north row holds estimate 0, sample 0, the channelizer channel and sample 1 at R0 on the core's top edge. The south
# row holds estimate 1, extrinsic 0, a priori 0, the clk_core channel, a priori 1 and extrinsic 1 at MX on its bottom edge.
proc find_macro {block master pattern} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { return $inst }
    }
    failed "no $master matching $pattern"
    return ""
}
set north {}
foreach {master pattern} {RM_IHPSG13_1P_64x64_c2_bm_bist *estimate0* RM_IHPSG13_2P_512x32_c2_bm_bist *sample0*
        RM_IHPSG13_2P_512x32_c2_bm_bist *sample1*} {
    lappend north [find_macro $block $master $pattern]
}
set south {}
foreach {master pattern} {RM_IHPSG13_1P_64x64_c2_bm_bist *estimate1* RM_IHPSG13_2P_512x16_c2_bm_bist *extrinsic0*
        RM_IHPSG13_2P_512x16_c2_bm_bist *apriori0* RM_IHPSG13_2P_512x16_c2_bm_bist *apriori1*
        RM_IHPSG13_2P_512x16_c2_bm_bist *extrinsic1*} {
    lappend south [find_macro $block $master $pattern]
}
if {"" in $north || "" in $south} {
    puts "CHECK FLOORPLAN FAILED: $failures"
    exit 1
}

# Each row's pin channel lies between the two macros named by its index, and its clear width between their halos is the
# one that flow/macros.tcl derives the row widths with (160 um north, 240 um south).
proc check_row {row name orient edge core halo core_width channel_after channel} {
    set width 0.0
    set previous ""
    foreach inst $row {
        set box [$inst getBBox]
        set width [expr {$width + [microns [$box getDX]]}]
        if {[$inst getOrient] ne $orient} { failed "[$inst getName] is [$inst getOrient], not $orient" }
        if {$edge eq "top" && [$box yMax] != [$core yMax]} { failed "[$inst getName] is not on the core's top edge" }
        if {$edge eq "bottom" && [$box yMin] != [$core yMin]} { failed "[$inst getName] is not on the core's bottom edge" }
        if {$previous ne ""} {
            set gap [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            set least [expr {2 * $halo + ([lsearch -exact $row $previous] == $channel_after ? $channel : 0)}]
            if {$gap < $least - 0.001} {
                failed [format "%s stands %.2f um east of %s, less than %.2f um" [$inst getName] $gap [$previous getName] $least]
            }
        }
        set previous $inst
    }
    set needed [expr {$width + 2 * $halo * ([llength $row] - 1) + $channel}]
    set span [microns [expr {[[[lindex $row end] getBBox] xMax] - [[[lindex $row 0] getBBox] xMin]}]]
    puts [format "%s row: macros, halos and a %.0f um channel %.2f um, placed span %.2f um, core %.2f um" $name $channel \
        $needed $span $core_width]
    if {$needed > $core_width || $span > $core_width} { failed "$name row does not fit the core width" }
}
check_row $north north R0 top $core $halo $core_width 1 160.0
check_row $south south MX bottom $core $halo $core_width 2 240.0

# KEEP-OUTS
# No row may come within one halo of a macro, and once cells are legalized in rows no cell may either.
set legal 1
set row_ys [dict create]
foreach row [$block getRows] { dict set row_ys [lindex [$row getOrigin] 1] 1 }
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    if {![dict exists $row_ys [lindex [$cell getLocation] 1]]} {
        set legal 0
        break
    }
}
if {!$legal} { puts "cells are not legalized yet, so only rows are held to the halos" }

set macros [concat $north $south]
foreach inst $macros {
    set box [$inst getBBox]
    set reach [expr {round($halo * [$block getDbUnitsPerMicron]) - 1}]
    set keep [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    set boxes {}
    foreach row [$block getRows] { lappend boxes "row [$row getName]" [$row getBBox] }
    if {$legal} {
        foreach cell [$block getInsts] {
            if {![[$cell getMaster] isBlock] && [$cell isPlaced]} { lappend boxes "cell [$cell getName]" [$cell getBBox] }
        }
    }
    foreach {what other} $boxes {
        if {[$other xMin] < [lindex $keep 2] && [lindex $keep 0] < [$other xMax] && [$other yMin] < [lindex $keep 3] && [lindex $keep 1] < [$other yMax]} {
            failed "$what lies within the halo of [$inst getName]"
        }
    }
}

# PINS
proc pins_matching {block patterns} {
    set found {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend found $bterm; break }
        }
    }
    return $found
}
proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_side {bterm die} {
    if {![llength [$bterm getBPins]]} { return none }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    return inside
}
proc check_side {block die patterns side} {
    set bterms [pins_matching $block $patterns]
    if {![llength $bterms]} { failed "no port matches $patterns" }
    foreach bterm $bterms {
        set actual [pin_side $bterm $die]
        if {$actual ne $side} { failed "[$bterm getName] is on the $actual side, not $side" }
    }
    return $bterms
}
proc x_span {bterms} {
    set xs {}
    foreach bterm $bterms { lappend xs [lindex [pin_centre $bterm] 0] }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
proc within_channel {bterms west east} {
    lassign [x_span $bterms] low high
    if {$low <= [[$west getBBox] xMax] || $high >= [[$east getBBox] xMin]} {
        failed [format "pins from x %.2f to %.2f um leave the channel between %s and %s" [microns $low] [microns $high] \
            [$west getName] [$east getName]]
    }
}

set stream [check_side $block $die {chn_*} north]
set fe_pins [check_side $block $die {clk_fe rst_fe_n} north]
within_channel [concat $stream $fe_pins] [find_macro $block RM_IHPSG13_2P_512x32_c2_bm_bist *sample0*] \
    [find_macro $block RM_IHPSG13_2P_512x32_c2_bm_bist *sample1*]
lassign [x_span $stream] low high
set pitch [expr {3.0 * [$block getDbUnitsPerMicron]}]
foreach bterm $fe_pins {
    set x [lindex [pin_centre $bterm] 0]
    if {$x > $low - 0.5 * $pitch && $x < $high + 0.5 * $pitch} { failed "[$bterm getName] stands among the chn_* pins, not beside them" }
    if {$x < $low - 1.5 * $pitch || $x > $high + 1.5 * $pitch} { failed "[$bterm getName] does not stand beside the chn_* pins" }
}

set user0 [check_side $block $die {ap0_* ex0_*} south]
set user1 [check_side $block $die {ap1_* ex1_*} south]
set core_pins [check_side $block $die {clk_core rst_core_n} south]
within_channel [concat $user0 $user1 $core_pins] [lindex $south 2] [lindex $south 3]
foreach bterm $core_pins {
    set x [lindex [pin_centre $bterm] 0]
    if {$x < [lindex [x_span $user0] 1] || $x > [lindex [x_span $user1] 0]} {
        failed "[$bterm getName] does not stand between user 0's and user 1's links"
    }
}
check_side $block $die {sts_*} east
check_side $block $die {scan_* test_mode} west

# LAYERS
# Signal pins stay on Metal2 to Metal5, and nothing of the block is drawn on TopMetal2.
set tech [ord::get_db_tech]
set lowest [[$tech findLayer Metal2] getRoutingLevel]
set highest [[$tech findLayer Metal5] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < $lowest || $level > $highest} { failed "[$bterm getName] has a pin on [[$box getTechLayer] getName]" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                failed "[$net getName] has a wire on TopMetal2"
                break
            }
        }
    }
}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] } }
    }
    if {[lsort -unique $layers] ne "TopMetal1"} { failed "$net has block pins on '[lsort -unique $layers]', not TopMetal1 alone" }
}

# SCAN CHAINS
# Each chain is traced from scan_in through buffers to scan_out. Chain 0 must hold clk_fe flops only and chains 1 to 7
# clk_core flops only, with lengths on clk_core that differ by one at most.
set clock_of [dict create]
set timing_of [dict create]
foreach clock {clk_fe clk_core} {
    foreach register [all_registers -clock $clock -edge_triggered] {
        dict set clock_of [get_full_name $register] $clock
        dict set timing_of [[sta::sta_to_db_inst $register] getName] $register
    }
}
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend loads {*}[loads_through_buffers [$output getNet]] }
            }
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] { lappend loads $bterm }
    return $loads
}

# A synchronizer's first stage takes its D from a flop on the other clock, a reset synchronizer's from a constant.
proc captures_foreign {register clock_of} {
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
        if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne [dict get $clock_of $name]} { return 1 }
    }
    return [expr {$sources == 0}]
}

set on_chain [dict create]
set core_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set expected [expr {$chain ? "clk_core" : "clk_fe"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set ended 0
    set last ""
    while {$net ne "NULL" && $length < 100000} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} { set ended 1 }
                continue
            }
            if {[[$load getMTerm] getName] eq "SCD"} { lappend next [$load getInst] }
        }
        if {$ended} break
        if {[llength $next] != 1} { failed "chain $chain branches or breaks after $length flops"; break }
        set inst [lindex $next 0]
        incr length
        set last $inst
        dict set on_chain [$inst getName] $chain
        set clock "no clock"
        if {[dict exists $timing_of [$inst getName]]} { set clock [dict get $clock_of [get_full_name [dict get $timing_of [$inst getName]]]] }
        if {$clock ne $expected} { failed "chain $chain holds [$inst getName] on $clock"; break }
        set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} { failed "chain $chain does not reach scan_out\[$chain\]" }
    puts "chain $chain on $expected: $length flops"
    if {$chain} { lappend core_lengths $length }
    if {$last ne "" && [dict exists $timing_of [$last getName]] && [captures_foreign [dict get $timing_of [$last getName]] $clock_of]} { failed "chain $chain ends on [$last getName], which captures a foreign or constant signal" }
}
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    failed "chains 1 to 7 are not balanced: $core_lengths"
}
set scan_en [[$block findBTerm scan_en] getNet]
set enabled [dict create]
foreach load [loads_through_buffers $scan_en] {
    if {![catch {$load getMTerm}] && [[$load getMTerm] getName] eq "SCE"} { dict set enabled [[$load getInst] getName] 1 }
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {![dict exists $on_chain [$inst getName]]} { failed "scan flop [$inst getName] is on no chain" }
    if {![dict exists $enabled [$inst getName]]} { failed "scan flop [$inst getName] does not take scan_en" }
}

if {$failures} {
    puts "CHECK FLOORPLAN FAILED: $failures"
    exit 1
}
puts "CHECK FLOORPLAN PASSED"

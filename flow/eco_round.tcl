source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set started [clock seconds]

proc elapsed {step} {
    upvar #0 started started
    utl::report [format "%s done at %.1f min" $step [expr {([clock seconds] - $started) / 60.0}]]
}

# CONSTRAINTS
# The flow's constraints with the tree built, so that port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
source $::env(MUD_FLOW)/mardan_mud.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# START STATE
remove_fillers
set start_place [dict create]
foreach inst [$block getInsts] {
    dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_pins [$net getName] [net_pins $net]
}

# Clock tree cells and macros stay where they are. The tree is found from the clock ports through buffers,
# inverters and clock gates.
set frozen {}
set pending {}
foreach port {clk_core clk_fe} { lappend pending [[$block findBTerm $port] getNet] }
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} continue
        lappend frozen $inst
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
}
foreach inst $frozen { $inst setDoNotTouch 1 }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend frozen $inst }
}
set frozen_names [lsort -unique [lmap inst $frozen {$inst getName}]]
utl::report "[llength $frozen_names] clock tree cells and macros held"

# The guides saved with the start database no longer match every pin after the flow's last placement steps, so the
# round routes globally from scratch before its incremental window opens.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_start.rpt
global_route -start_incremental

# FUNCTIONAL PATCH
# The patch comes before any estimate, and its nets are routed globally before they are estimated.
if {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""} {
    source $::env(MUD_FLOW)/eco_patch.tcl
    global_route -end_incremental
    global_route -start_incremental
    elapsed "patch"
}

# PARASITICS
# Sign-off's extraction of the start database, one file a corner, over the estimate from placement. A net whose pins
# the patch changed keeps its estimate, and so does every net that the repair changes. Estimates from the global
# routes stopped repair_design on a net whose route missed one of its pins (RSZ-0074).
proc read_parasitics {} {
    upvar #0 block block
    upvar #0 start_pins start_pins
    estimate_parasitics -placement
    # Cells and nets that the patch swept are still in the files.
    suppress_message STA 1648
    suppress_message STA 1650
    foreach corner $::env(CORNERS) {
        set files [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
        if {[llength $files] != 1} { utl::error FLW 961 "expected one ${corner}_*.spef in $::env(ECO_PARASITICS)" }
        read_spef -corner $corner [lindex $files 0]
    }
    unsuppress_message STA 1648
    unsuppress_message STA 1650
    set estimated 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
        est::estimate_parasitic_net [sta::find_net $name]
        incr estimated
    }
    utl::report "$estimated changed nets estimated from placement"
}
read_parasitics

# Port budgets count from a register near the mean clock arrival, which at_mean_arrival picks with the parasitics
# loaded when it runs. Read before the extraction, the status port's budget counted from a register 0.09 ns earlier
# than sign-off's, and the round passed a path that sign-off timed at +0.074 ns against its +0.156 ns (r43). The
# port files set loads too, after which the timer needs the parasitics read again.
foreach name {clk_fe_channelizer clk_core_links clk_core_status test} {
    source $::env(MUD_ROOT)/constraints/func/$name.sdc
}
read_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
elapsed "parasitics"

# REPAIR
# As in the flow: setup in the functional mode, hold with scan_en free so that shift paths keep their hold cells.
# The margins are the round's own. The flow's 30% of slew and capacitance and 0.2 ns of hold were set for estimated
# wires, and on extracted ones they would rework nets that sign-off passes. The setup margin covers the detailed
# route, which routes every net again: a lane path at +0.009 ns here read -0.031 ns at sign-off. The patch's own
# nets are estimated from placement, and one of 680 um read 2.565 ns of slew at sign-off against a 2.507 ns limit
# after the repair had passed it, so a functional round keeps a margin on slew and capacitance (ECO_SLEW_MARGIN).
# A repair round keeps none.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# A move on a net whose global route misses one of its pins stops the repair (RSZ-0074, on the status port's enable
# and on the estimate write enable in r43's rounds), so the repair runs again with fewer kinds of move. Buffer
# removal is never tried: on r52's base its slew estimate crashed OpenROAD (signal 11 in Resizer::stitchTrees, from
# UnbufferMove), which no catch survives.
foreach skipped {{-skip_buffer_removal} {-skip_buffer_removal -skip_buffering} \
        {-skip_buffer_removal -skip_buffering -skip_gate_cloning}} {
    if {![catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 {*}$skipped -verbose} \
            message]} break
    utl::warn FLW 962 "setup repair with [expr {[llength $skipped] ? $skipped : "every move"}] stopped ($message)"
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
elapsed "repair"

# PLACEMENT
# Only new and resized cells move. Every other cell is locked while the new ones are legalised among them.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $start_place $name] 3] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# CHANGES
set added 0
set moved {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name]} {
        incr added
        continue
    }
    lassign [dict get $start_place $name] x y orient master
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
}
set removed [expr {[dict size $start_place] + $added - [llength [$block getInsts]]}]
set is_moved [dict create]
foreach name $moved { dict set is_moved $name 1 }
foreach name $frozen_names {
    if {[dict exists $is_moved $name]} { utl::error FLW 962 "frozen cell $name moved" }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex [dict get $start_place $name] 3]} {
        utl::error FLW 963 "frozen cell $name was removed or resized"
    }
}
foreach inst $frozen {
    if {![[$inst getMaster] isBlock]} { $inst setDoNotTouch 0 }
}
utl::report "cells added $added, removed $removed, resized $resized, moved [llength $moved]"
foreach name $moved { utl::report "  moved $name" }

# WIRES
# Nets whose pins changed or moved lose their wires, and the incremental global route gives them new guides.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $is_moved [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {!$touched} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
utl::report "nets rerouted $rerouted"
# The global route after the round's incremental route is saved, so that the congestion limit of the statement of
# work is checked on this revision as on the base (make check-congestion).
write_db $::env(RESULTS_DIR)/5_1_grt.odb
elapsed "global route"

# DETAILED ROUTE
# Antenna repair follows each routing pass, as in the flow's own step.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
elapsed "detailed route"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
elapsed "round"

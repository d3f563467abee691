source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# METAL-ONLY ECO ROUND
# The functional change is made of the base's spares by rewiring alone, on the base's routed database with its fill in
# place, and only the nets whose pins changed are routed again. Every cell keeps its master, place and orientation, so
# that the revision shares every base layer with the base and changes only metal and via masks (specification,
# section Spare cells). Timing repair, where needed, uses spare delay cells and buffers by rewiring only.

proc elapsed {step} {
    upvar #0 started started
    utl::report [format "%s done at %.1f min" $step [expr {([clock seconds] - $started) / 60.0}]]
}

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(MUD_FLOW)/mardan_mud.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# START STATE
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
set start_count [llength [$block getInsts]]

# The guides saved with the start database do not match every pin after the flow's last steps, so the round routes
# globally from scratch before its incremental window opens (as the placement ECO round does).
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_start.rpt
global_route -start_incremental

# FUNCTIONAL PATCH
source $::env(MUD_FLOW)/eco_spares.tcl
elapsed "patch"

# PARASITICS
# Sign-off's extraction of the base, one file a corner; nets whose pins changed are estimated from placement.
estimate_parasitics -placement
suppress_message STA 1648
suppress_message STA 1650
foreach corner $::env(CORNERS) {
    set files [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
    if {[llength $files] != 1} { utl::error FLW 961 "expected one ${corner}_*.spef in $::env(ECO_PARASITICS)" }
    read_spef -corner $corner [lindex $files 0]
}
unsuppress_message STA 1648
unsuppress_message STA 1650
proc estimate_changed {} {
    upvar #0 block block
    upvar #0 start_pins start_pins
    set estimated 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
        est::estimate_parasitic_net [sta::find_net $name]
        incr estimated
    }
    return $estimated
}
utl::report "[estimate_changed] changed nets estimated from placement"

# REPAIR BY SPARES
# Hold: an endpoint on a changed net under ECO_HOLD_MARGIN at either corner, with setup to spare, takes a spare delay
# cell ahead of its pin, in up to three rounds. Slew and capacitance on changed nets are reported and fail the round.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_fixes 0
for {set round 0} {$round < 3} {incr round} {
    set fixed 0
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
        set name [get_full_name $pin]
        if {$setup < 1.0} {
            utl::warn FLW 981 [format "hold %.3f ns at %s, but only %.3f ns of setup: left" [get_property $path slack] $name $setup]
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        # Only endpoints on nets that the patch changed: the base's own hold is the base's.
        set net_name [[$iterm getNet] getName]
        if {[dict exists $start_pins $net_name] && [dict get $start_pins $net_name] eq [net_pins [$iterm getNet]]} continue
        set spare [take_spare sg13g2_dlygate4sd3_1 [centre [$iterm getInst]]]
        set net [$iterm getNet]
        set out [new_net]
        rewire [$spare findITerm A] $net
        rewire [$spare findITerm X] $out
        rewire $iterm $out
        $spare setDoNotTouch 0
        dict set ::eco_spares_used [$spare getName] "hold at $name"
        utl::report [format "hold %.3f ns at %s: spare %s ahead of it" [get_property $path slack] $name [$spare getName]]
        incr fixed
    }
    if {!$fixed} break
    incr hold_fixes $fixed
    estimate_changed
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
elapsed "repair"

# CHANGES
# The round adds, removes, moves and resizes nothing; any such change stops it.
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name]} { utl::error FLW 982 "cell $name was added" }
    lassign [dict get $start_place $name] x y orient master
    if {$master ne [[$inst getMaster] getName]} { utl::error FLW 983 "cell $name was resized" }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { utl::error FLW 984 "cell $name moved" }
}
if {[llength [$block getInsts]] != $start_count} { utl::error FLW 985 "cells were removed" }
utl::report "cells added 0, removed 0, resized 0, moved 0; spares used [dict size $::eco_spares_used], hold delay cells\
    $hold_fixes"

# WIRES
# Nets whose pins changed lose their wires, and the incremental global route gives them new guides.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
utl::report "nets rerouted [llength $rerouted]"
foreach name $rerouted { utl::report "  rerouted $name" }
write_db $::env(RESULTS_DIR)/5_1_grt.odb
elapsed "global route"

# DETAILED ROUTE
# Antennas are mended by spare diodes on the failing nets, or by the router's layer changes, in up to three rounds.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments
for {set round 0} {$round < 3} {incr round} {
    set report $::env(REPORTS_DIR)/eco_antennas_$round.log
    set violations [check_antennas -report_file $report]
    if {!$violations} break
    set nets {}
    foreach {line name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} [read [open $report]]] { lappend nets $name }
    set nets [lsort -unique $nets]
    if {![llength $nets]} { utl::error FLW 986 "$violations antenna violations, and no net read from $report" }
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set spare [take_spare sg13g2_antennanp [centre [[lindex $loads 0] getInst]]]
        [$spare findITerm A] connect $net
        dict set ::eco_spares_used [$spare getName] "antenna on $name"
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        utl::report "antenna on $name: spare diode [$spare getName]"
    }
    global_route -end_incremental
    detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
elapsed "detailed route"

set by_master [dict create]
dict for {spare use} $::eco_spares_used { dict incr by_master [[[$block findInst $spare] getMaster] getName] }
dict for {master count} $by_master { utl::report "spares used in all: $count $master" }

# Spares left unused and the tie nets are dont_touch again, as in the base.
foreach inst $held_spares {
    if {![dict exists $::eco_spares_used [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_*_net [$net getName]]} { $net setDoNotTouch 1 }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
elapsed "round"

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
# section Spare cells). Timing repair, where needed, uses spare cells by rewiring only, and is timed on the round's own
# detailed routing.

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

# The incremental global route takes the wires off every net whose pins were touched while its window was open, so
# the window is open only while the patch and the kept repair moves are made, never while moves are tried.
set window 0
proc open_window {} {
    if {!$::window} { global_route -start_incremental }
    set ::window 1
}

proc close_window {} {
    if {$::window} { global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt }
    set ::window 0
}
open_window

# FUNCTIONAL PATCH
source $::env(MUD_FLOW)/eco_spares.tcl
elapsed "patch"

# CHANGED NETS
proc is_changed {net} {
    upvar #0 start_pins start_pins
    set name [$net getName]
    return [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]}]
}

proc changed_nets {} {
    upvar #0 block block
    set names {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [is_changed $net]} { lappend names [$net getName] }
    }
    return [lsort $names]
}

# Pins on changed nets, the spares' tie nets left out.
proc patch_pins {} {
    upvar #0 block block
    set pins {}
    foreach name [changed_nets] {
        if {[string match spare_*_net $name]} continue
        foreach iterm [[$block findNet $name] getITerms] {
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}

proc check_changes {} {
    upvar #0 block block
    upvar #0 start_place start_place
    upvar #0 start_count start_count
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_place $name]} { utl::error FLW 982 "cell $name was added" }
        lassign [dict get $start_place $name] x y orient master
        if {$master ne [[$inst getMaster] getName]} { utl::error FLW 983 "cell $name was resized" }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { utl::error FLW 984 "cell $name moved" }
    }
    if {[llength [$block getInsts]] != $start_count} { utl::error FLW 985 "cells were removed" }
}

# ROUTING
# Nets whose pins changed since they were last routed lose their wires, the incremental global route gives them new
# guides, and the detailed router routes them. Antennas are then mended by spare diodes on the failing nets, or by the
# router's layer changes, in up to three passes, so that the timing after each routing sees the diodes.
set routed_pins $start_pins
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]

proc fix_antennas {} {
    upvar #0 block block
    upvar #0 routed_pins routed_pins
    for {set pass 0} {$pass < 3} {incr pass} {
        set report $::env(REPORTS_DIR)/eco_antennas_$pass.log
        set violations [check_antennas -report_file $report]
        if {!$violations} return
        set channel [open $report]
        set nets [lsort -unique [lmap {line name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} [read $channel]] {
            set name
        }]]
        close $channel
        if {![llength $nets]} { utl::error FLW 986 "$violations antenna violations, and no net read from $report" }
        open_window
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            set spare [free_spares sg13g2_antennanp [centre [[lindex $loads 0] getInst]] 1]
            if {$spare eq ""} { utl::error FLW 978 "no free sg13g2_antennanp within reach of the loads of $name" }
            move_connect [$spare findITerm A] $net
            move_take $spare "antenna on $name"
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            dict set routed_pins $name [net_pins $net]
            utl::report "antenna on $name: spare diode [$spare getName]"
        }
        close_window
        detailed_route {*}$::route_arguments
    }
}

proc route_changed {} {
    upvar #0 block block
    upvar #0 routed_pins routed_pins
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [net_pins $net]
        if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq $pins} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set routed_pins $name $pins
        incr count
    }
    close_window
    write_db $::env(RESULTS_DIR)/5_1_grt.odb
    detailed_route {*}$::route_arguments
    utl::report "$count nets routed again"
    fix_antennas
}

# PARASITICS
# After each routing the changed nets are extracted with the flow's rules, as the final report extracts, and read over
# sign-off's extraction of the base. Each corner takes the C_UNIT line of sign-off's SPEF for it, because sign-off
# scales capacitance per corner there and the patch's nets must be scaled alike. Until the next routing, nets that a
# repair move changes are estimated from placement, with the wire RC scaled by the net's own ratio of extracted to
# estimated wire capacitance. A new net, or one estimated under 1 fF, takes that ratio over all changed nets.
set signoff_spef [dict create]
set signoff_unit [dict create]
foreach corner $::env(CORNERS) {
    set files [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
    if {[llength $files] != 1} { utl::error FLW 961 "expected one ${corner}_*.spef in $::env(ECO_PARASITICS)" }
    set channel [open [lindex $files 0]]
    set head [read $channel 4096]
    close $channel
    if {![regexp -line {^\*C_UNIT .*$} $head unit]} { utl::error FLW 964 "no C_UNIT line in [lindex $files 0]" }
    dict set signoff_spef $corner [lindex $files 0]
    dict set signoff_unit $corner $unit
}

proc wire_capacitance {names corner} {
    set scene [sta::find_scene $corner]
    set caps [dict create]
    foreach name $names {
        set net [sta::find_net $name]
        if {$net ne "NULL"} { dict set caps $name [$net wire_capacitance $scene max] }
    }
    return $caps
}

set wire_ratio [dict create]
set wire_rc [dict create]

# The extractor rewrites every net's wire in its own order and drops the router's patches (minimum-area rectangles)
# as it goes, so the routed database is extracted in a session of its own and this one keeps its wires.
proc time_routed {label} {
    upvar #0 block block
    upvar #0 signoff_spef signoff_spef
    upvar #0 signoff_unit signoff_unit
    set names [lmap name [changed_nets] {expr {[string match spare_*_net $name] ? [continue] : $name}}]
    set ::env(ECO_ROUTED) $::env(OBJECTS_DIR)/eco_routed.odb
    write_db $::env(ECO_ROUTED)
    set ::env(ECO_NETS) $::env(OBJECTS_DIR)/eco_${label}_nets.txt
    set channel [open $::env(ECO_NETS) w]
    puts $channel [join $names \n]
    close $channel
    set ::env(ECO_SPEF) $::env(OBJECTS_DIR)/eco_${label}_extracted
    file delete {*}[glob -nocomplain $::env(ECO_SPEF)_*.spef]
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads [ord::thread_count] $::env(MUD_FLOW)/eco_extract.tcl \
        >@ stdout 2>@ stderr
    set texts {}
    for {set part 0} {[file exists $::env(ECO_SPEF)_$part.spef]} {incr part} {
        set channel [open $::env(ECO_SPEF)_$part.spef]
        lappend texts [read $channel]
        close $channel
    }
    set wired [lmap name $names {
        set net [$block findNet $name]
        expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? $name : [continue]}
    }]
    set written [regexp -all -line {^\*D_NET } [join $texts \n]]
    if {$written < [llength $wired]} {
        utl::warn FLW 965 "$label: [llength $wired] changed nets with two pins or more, $written extracted"
    }

    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set estimated [dict create]
    foreach corner $::env(CORNERS) { dict set estimated $corner [wire_capacitance $names $corner] }
    # The entries of sign-off's SPEF for changed nets predate the patch and do not match their pins. The round's own
    # extraction replaces them right after.
    suppress_message STA 1648
    suppress_message STA 1650
    suppress_message STA 1651
    foreach corner $::env(CORNERS) {
        read_spef -name $corner [dict get $signoff_spef $corner]
    }
    unsuppress_message STA 1648
    unsuppress_message STA 1650
    unsuppress_message STA 1651
    foreach corner $::env(CORNERS) {
        foreach text $texts {
            set file $::env(OBJECTS_DIR)/eco_${label}_${corner}.spef
            set channel [open $file w]
            puts -nonewline $channel [regsub -line {^\*C_UNIT .*$} $text [dict get $signoff_unit $corner]]
            close $channel
            read_spef -name $corner $file
        }
    }

    set res_unit [expr {[sta::resistance_sta_ui 1.0] / [sta::distance_sta_ui 1.0]}]
    set cap_unit [expr {[sta::capacitance_sta_ui 1.0] / [sta::distance_sta_ui 1.0]}]
    set ::wire_ratio [dict create]
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        dict set ::wire_rc $corner [list [expr {[est::wire_signal_resistance $scene] * $res_unit}] \
            [expr {[est::wire_signal_capacitance $scene] * $cap_unit}]]
        set extracted [wire_capacitance $names $corner]
        set total_before 0.0
        set total_after 0.0
        dict for {name before} [dict get $estimated $corner] {
            if {![dict exists $extracted $name]} continue
            set after [dict get $extracted $name]
            set total_before [expr {$total_before + $before}]
            set total_after [expr {$total_after + $after}]
            if {$before >= 1e-15} { dict set ::wire_ratio $corner $name [expr {$after / $before}] }
        }
        set ratio [expr {$total_before > 0 ? $total_after / $total_before : 1.0}]
        dict set ::wire_ratio $corner "" $ratio
        utl::report [format "%s, corner %s: %d changed nets extracted, %.2f times their placement estimate" $label \
            $corner [llength $names] $ratio]
    }
}

# ENDPOINTS OF THE PATCH
# Endpoints whose worst path runs through a changed net, with the slack of that path. Endpoints that fail on the
# base's own paths are the base's.
set margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

proc patch_endpoints {limit} {
    set rows {}
    foreach path [find_timing_paths -path_delay max -through [patch_pins] -slack_max $limit -group_path_count 1000 \
            -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        lappend rows [list [get_full_name $pin] $pin [get_property $path slack]]
    }
    set endpoints [dict create]
    foreach row [lsort -real -index 2 [lsort -index 0 $rows]] {
        lassign $row name pin slack
        if {[get_property $pin slack_max] < $slack - 1e-4} continue
        dict set endpoints $name [list $pin $slack]
    }
    return $endpoints
}

proc shortfall {endpoints} {
    upvar #0 margin margin
    set total 0.0
    set worst ""
    dict for {name entry} $endpoints {
        set slack [lindex $entry 1]
        if {$slack < $margin} { set total [expr {$total + $margin - $slack}] }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [list $total $worst]
}

# Slack now of endpoints found earlier, by incremental timing.
proc current {endpoints} {
    set now [dict create]
    dict for {name entry} $endpoints {
        set pin [lindex $entry 0]
        dict set now $name [list $pin [get_property $pin slack_max]]
    }
    return $now
}

# SETUP REPAIR
# An endpoint of the patch under ECO_SETUP_MARGIN takes moves on the slowest stages of its worst path that drive a
# changed net: its patch cell moved to a nearer free spare of its type or to a stronger one of its function, a spare
# buffer ahead of a load group, or a clone of the driver for a load group. Each move is tried and timed on every
# endpoint of the patch within 1 ns of the margin. The best one is kept if it cuts their total shortfall under the
# margin by at least 5 ps without lowering their worst slack.
proc estimate_nets {names} {
    upvar #0 block block
    upvar #0 wire_ratio wire_ratio
    upvar #0 wire_rc wire_rc
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach corner $::env(CORNERS) {
            set ratio [dict get $wire_ratio $corner [expr {[dict exists $wire_ratio $corner $name] ? $name : ""}]]
            lassign [dict get $wire_rc $corner] resistance capacitance
            set_wire_rc -signal -corner $corner -resistance [expr {$resistance * $ratio}] \
                -capacitance [expr {$capacitance * $ratio}]
        }
        est::estimate_parasitic_net [sta::find_net $name]
    }
}

# An estimate alone leaves the timer's delays in place, and taking a load off a net does not clear its driver's delay
# either. So one load of each net is taken off and put back before the nets are estimated.
proc touch_nets {names} {
    upvar #0 block block
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set loads [lsort -index 0 [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm] : [continue]}
        }]]
        if {![llength $loads]} continue
        set iterm [lindex $loads 0 1]
        $iterm disconnect
        $iterm connect $net
    }
    estimate_nets $names
}

proc path_stages {pin} {
    set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    set points [lmap point [get_property $path points] {list [get_property $point pin] [get_property $point arrival]}]
    set stages {}
    for {set i 0} {$i < [llength $points] - 1} {incr i} {
        set iterm [sta::sta_to_db_pin [lindex $points $i 0]]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || ![is_changed $net]} continue
        set load [sta::sta_to_db_pin [lindex $points [expr {$i + 1}] 0]]
        set delay [expr {[lindex $points [expr {$i + 1}] 1] - [lindex $points [expr {max(0, $i - 1)}] 1]}]
        lappend stages [list $delay [$net getName] $iterm $load]
    }
    return [lsort -real -decreasing -index 0 [lsort -index 1 $stages]]
}

proc patch_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[dict exists $::eco_spares_used [$inst getName]] && [$inst findITerm CLK] eq "NULL"
        && ![string match sg13g2_tie* $master] && ![string match sg13g2_antenna* $master]}]
}

# The place that a cell's connections ask for: the drivers of its inputs and the loads of its output.
proc wanted_place {inst} {
    set places {}
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match spare_*_net [$net getName]]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
                lappend places [centre [$other getInst]]
            }
        }
    }
    if {![llength $places]} { return [centre $inst] }
    return [mean $places]
}

proc stage_moves {stage} {
    upvar #0 pool pool
    upvar #0 dbu dbu
    lassign $stage delay name driver load
    set net [$driver getNet]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set movable [patch_cell $inst]
    set moves {}

    # Nearer or stronger spare
    if {$movable} {
        set wanted [wanted_place $inst]
        set here [distance [centre $inst] $wanted]
        foreach spare [free_spares [list $master] $wanted 3] {
            if {[distance [centre $spare] $wanted] < $here - 5 * $dbu} { lappend moves [list reassign $inst $spare] }
        }
        set stronger {}
        if {[regexp {^(.*)_(\d+)$} $master -> family drive]} {
            foreach other [lsort [dict keys $pool]] {
                if {[regexp {^(.*)_(\d+)$} $other -> other_family other_drive] && $other_family eq $family
                        && $other_drive > $drive} { lappend stronger $other }
            }
        }
        foreach spare [free_spares $stronger $wanted 2] { lappend moves [list reassign $inst $spare] }
    }

    # Load groups
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        lappend loads [list {*}[centre [$iterm getInst]] $iterm "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set loads [lsort -index 3 $loads]
    set sets {}
    foreach group [spatial_groups $loads [expr {100 * $dbu}]] {
        set place [mean [lmap entry $group {lrange $entry 0 1}]]
        if {[llength $group] < [llength $loads] || [distance [centre $inst] $place] > 150 * $dbu} {
            lappend sets [lmap entry $group {lindex $entry 2}]
        }
    }
    if {$load ne "NULL" && [llength $loads] > 1} {
        lappend sets [lmap entry $loads {expr {[lindex $entry 2] eq $load ? [continue] : [lindex $entry 2]}}]
    }
    set buffers [lsort [lmap other [dict keys $pool] {expr {[string match sg13g2_buf_* $other] ? $other : [continue]}}]]
    set unique {}
    foreach iterms $sets {
        if {$iterms ni $unique} { lappend unique $iterms }
    }
    foreach iterms $unique {
        set place [mean [lmap iterm $iterms {centre [$iterm getInst]}]]
        foreach buffer_master $buffers {
            foreach buffer [free_spares [list $buffer_master] $place 1] { lappend moves [list buffer $net $iterms $buffer] }
        }
        if {$movable && [llength $iterms] < [llength $loads]} {
            foreach clone [free_spares [list $master] $place 1] { lappend moves [list clone $inst $iterms $clone] }
        }
    }
    return $moves
}

proc apply_move {move} {
    switch [lindex $move 0] {
        reassign {
            lassign $move kind inst spare
            return [reassign_cell $inst $spare]
        }
        buffer {
            lassign $move kind net iterms buffer
            return [buffer_loads $net $iterms $buffer "setup, loads of [$net getName]"]
        }
        clone {
            lassign $move kind inst iterms clone
            return [clone_driver $inst $iterms $clone]
        }
    }
}

proc loads {iterms} {
    return [expr {[llength $iterms] == 1 ? "1 load" : "[llength $iterms] loads"}]
}

proc describe {move} {
    switch [lindex $move 0] {
        reassign {
            lassign $move kind inst spare
            return "[$inst getName] moves to spare [$spare getName] ([[$spare getMaster] getName])"
        }
        buffer {
            lassign $move kind net iterms buffer
            return "[loads $iterms] of [$net getName] behind spare [$buffer getName]\
                ([[$buffer getMaster] getName])"
        }
        clone {
            lassign $move kind inst iterms clone
            return "[loads $iterms] of [[[$inst getFirstOutput] getNet] getName] on spare [$clone getName], a\
                clone of [$inst getName]"
        }
    }
}

proc try_move {move watched} {
    set mark [llength $::move_log]
    set names [lmap net [apply_move $move] {$net getName}]
    touch_nets $names
    set after [current $watched]
    undo_moves $mark
    touch_nets $names
    return $after
}

# The slack as routed, moved by the estimated change between two timings.
proc shifted {known before after} {
    set shifted [dict create]
    dict for {name entry} $known {
        lassign $entry pin slack
        set change [expr {[lindex [dict get $after $name] 1] - [lindex [dict get $before $name] 1]}]
        dict set shifted $name [list $pin [expr {$slack + $change}]]
    }
    return $shifted
}

proc stage_nets {stage} {
    set driver [lindex $stage 2]
    if {![patch_cell [$driver getInst]]} { return [list [[$driver getNet] getName]] }
    return [lsort -unique [lmap iterm [signal_iterms [$driver getInst]] {
        expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}
    }]]
}

# The estimate's error against the extraction is much larger than a move's effect, so a move is judged by the change
# that it makes in the estimate, added to the routed slack. Returns the moves kept and the slack so estimated.
proc repair_setup {watched} {
    upvar #0 margin margin
    set known $watched
    set kept 0
    set stuck {}
    while {$kept < 30} {
        set order {}
        dict for {name entry} $known {
            lassign $entry pin slack
            if {$slack < $margin && $name ni $stuck} { lappend order [list $name $pin $slack] }
        }
        if {![llength $order]} break
        lassign [lindex [lsort -real -index 2 $order] 0] target pin slack
        lassign [shortfall $known] base_total base_worst

        set best ""
        set best_gain 0.0
        set best_lift 0.0
        foreach stage [lrange [path_stages $pin] 0 9] {
            touch_nets [stage_nets $stage]
            set before [current $watched]
            foreach move [stage_moves $stage] {
                set after [shifted $known $before [try_move $move $watched]]
                lassign [shortfall $after] total worst
                if {$worst < $base_worst - 1e-4} continue
                set gain [expr {$base_total - $total}]
                set lift [expr {[lindex [dict get $after $target] 1] - $slack}]
                # Moves that cut the shortfall alike are told apart by the target's own slack.
                if {$gain > $best_gain + 0.001 || ($gain > $best_gain - 0.001 && $lift > $best_lift)} {
                    set best [list $stage $move]
                    set best_gain $gain
                    set best_lift $lift
                }
            }
        }
        if {$best_gain < 0.005} {
            lappend stuck $target
            note [format "setup %.3f ns at %s: no move helps" $slack $target]
            continue
        }
        lassign $best stage move
        set text [describe $move]
        touch_nets [stage_nets $stage]
        set before [current $watched]
        open_window
        set names [lmap net [apply_move $move] {$net getName}]
        close_window
        touch_nets $names
        set known [shifted $known $before [current $watched]]
        incr kept
        note [format "setup %.3f ns at %s: %s, %+.3f ns estimated" $slack $target $text $best_lift]
    }
    return [list $kept $known]
}

# HOLD REPAIR
# An endpoint on a changed net under ECO_HOLD_MARGIN at either corner, with setup to spare, takes a spare delay cell
# ahead of its pin, in up to three passes.
proc repair_hold {} {
    upvar #0 hold_margin hold_margin
    set fixed 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set rows {}
        foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            lappend rows [list [get_full_name $pin] $pin [get_property $path slack]]
        }
        set count 0
        foreach row [lsort -index 0 $rows] {
            lassign $row name pin slack
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![is_changed [$iterm getNet]]} continue
            set setup [get_property $pin slack_max]
            if {$setup < 1.0} {
                utl::warn FLW 981 [format "hold %.3f ns at %s, but only %.3f ns of setup: left" $slack $name $setup]
                continue
            }
            set spare [free_spares sg13g2_dlygate4sd3_1 [centre [$iterm getInst]] 1]
            if {$spare eq ""} { utl::error FLW 978 "no free sg13g2_dlygate4sd3_1 within reach of $name" }
            open_window
            set names [lmap net [buffer_loads [$iterm getNet] [list $iterm] $spare "hold at $name"] {$net getName}]
            close_window
            touch_nets $names
            note [format "hold %.3f ns at %s: spare %s ahead of it" $slack $name [$spare getName]]
            incr count
        }
        if {!$count} break
        incr fixed $count
    }
    return $fixed
}

# ROUTED AGAINST ESTIMATED
set notes {}
proc note {line} {
    lappend ::notes $line
    utl::report $line
}

proc ns {value} {
    if {$value eq ""} { return - }
    if {abs($value) < 0.0005} { set value 0.0 }
    return [format %.3f $value]
}

# Slack in ns of the worst twelve endpoints of the last column, with the gap between the last two columns.
proc slack_table {title labels columns} {
    note $title
    set line [format "  %-60s" endpoint]
    foreach label [concat $labels gap] { append line [format " %9s" $label] }
    note $line
    set rows {}
    dict for {name entry} [lindex $columns end] { lappend rows [list $name [lindex $entry 1]] }
    foreach row [lrange [lsort -real -index 1 [lsort -index 0 $rows]] 0 11] {
        set name [lindex $row 0]
        set line [format "  %-60s" $name]
        set values {}
        foreach column $columns {
            set value [expr {[dict exists $column $name] ? [lindex [dict get $column $name] 1] : ""}]
            lappend values $value
            append line [format " %9s" [ns $value]]
        }
        lassign [lrange $values end-1 end] before after
        append line [format " %9s" [ns [expr {$before eq "" ? "" : $after - $before}]]]
        note $line
    }
}

# ROUTE AND REPAIR
# Rounds of routing and timing, each followed by the repair's moves, until the patch's endpoints meet the margin,
# nothing helps or ECO_REPAIR_ROUNDS routings are done. Moves that leave the routed shortfall worse than before them
# are taken back.
set rounds [expr {[info exists ::env(ECO_REPAIR_ROUNDS)] ? $::env(ECO_REPAIR_ROUNDS) : 4}]
set report_limit [expr {$margin + 2.0}]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set estimated [dict create]
set hold_fixes 0
for {set round 1} {1} {incr round} {
    route_changed
    time_routed round_$round
    set routed [patch_endpoints $report_limit]
    lassign [shortfall $routed] total worst
    set under [llength [lmap {name entry} $routed {expr {[lindex $entry 1] < $margin ? $name : [continue]}}]]
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    note [format "round %d routed: %d patch endpoints under the margin of %.3f ns, worst %s ns, shortfall %.3f ns" \
        $round $under $margin [expr {$worst eq "" ? "-" : [format %.3f $worst]}] $total]
    elapsed "round $round routing"
    if {$round == 1} { set first_routed $routed }
    if {[dict size $estimated]} {
        slack_table "round $round, the repair's estimate against routing" {estimate routed} [list $estimated $routed]
    }

    if {$round > 1 && $total > $last_total + 0.005} {
        note "round $round: the moves of round [expr {$round - 1}] leave the routed shortfall worse, and are taken back"
        open_window
        undo_moves $phase_mark
        route_changed
        time_routed round_${round}_back
        set estimated $last_routed
        set last_routed [patch_endpoints $report_limit]
        break
    }
    set last_total $total
    set last_routed $routed
    if {$round >= $rounds} break

    set phase_mark [llength $move_log]
    set watched [patch_endpoints [expr {$margin + 1.0}]]
    lassign [repair_setup $watched] setup_moves known
    set hold_moves [repair_hold]
    incr hold_fixes $hold_moves
    check_changes
    if {!$setup_moves && !$hold_moves} break
    set estimated [dict merge [patch_endpoints $report_limit] $known]
    elapsed "round $round repair"
}
if {![dict size $estimated]} { set estimated $last_routed }
report_check_types -max_slew -max_capacitance -max_fanout -violators
set left [llength [lmap {name entry} $last_routed {expr {[lindex $entry 1] < $margin ? $name : [continue]}}]]
if {$left} { utl::warn FLW 987 "$left patch endpoints stay under ECO_SETUP_MARGIN after the repair" }
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
utl::report "cells added 0, removed 0, resized 0, moved 0; spares used [dict size $::eco_spares_used], hold delay cells\
    $hold_fixes"

# WIRES
set rerouted [changed_nets]
utl::report "nets rerouted [llength $rerouted]"
foreach name $rerouted { utl::report "  rerouted $name" }

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
check_changes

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

# FINAL TIMING OF THE PATCH
# The round's result extracted as routed, against what the repair last estimated and what the first routing gave.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
time_routed final
slack_table "patch endpoints at the first routing, in the repair's last estimate and as finally routed" \
    {first estimate routed} [list $first_routed $estimated [patch_endpoints $report_limit]]
# Release 1.3's base has no A1P stage.
set a1p [get_cells -quiet u_array.a1p_apriori*]
if {[llength $a1p]} {
    set stage [lindex [find_timing_paths -path_delay max -from [get_cells u_sequencer.a1_apriori*] -to $a1p] 0]
    note [format "A1 to A1P as finally routed: %.3f ns, %s to %s" [get_property $stage slack] \
        [get_full_name [get_property $stage startpoint]] [get_full_name [get_property $stage endpoint]]]
}
set channel [open $::env(REPORTS_DIR)/eco_setup.rpt w]
puts $channel [join $notes \n]
close $channel
elapsed "round"

set failures 0
proc failed {message} {
    upvar #0 failures failures
    incr failures
    puts "FAIL: $message"
}

source $::env(MUD_ROOT)/flow/session.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The kit's fanout limit of 8 binds clock nets. The slew bar is sign-off's clock-pin limit, held here at the slow corner.
set fanout_limit 8
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT_NS)] ? $::env(CLOCK_SLEW_LIMIT_NS) : 0.150}]

proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc pin_of {iterm} { return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }

proc worst_slew {net} {
    set worst 0.0
    foreach iterm [sinks $net] { set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}] }
    return $worst
}

# CLOCK PINS
# Every register and macro clock pin at the slow corner, and the fanout of every net of the tree, found from the clock
# ports through buffers, inverters and clock gates.
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
set pending {}
foreach port {clk_core clk_fe} { lappend pending [[$block findBTerm $port] getNet] }
set tree_nets 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr tree_nets
    set count [llength [sinks $net]]
    if {$count > $fanout_limit} { failed "clock net [$net getName] has $count sinks" }
    foreach iterm [sinks $net] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} continue
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
}
puts "$tree_nets clock tree nets"
puts [format "worst clock pin slew at the slow corner %.3f ns at %s" $worst $worst_pin]
if {$worst > $slew_limit} { failed [format "clock pin slew %.3f ns is over %.3f ns" $worst $slew_limit] }

# SPARE FLOP LEAVES
# Every spare flop hangs on a free leaf: its clock comes from clk_core through buffers alone, with no clock gate on the
# way, so that an ungated change can use it (design review R20). Each DAMPING copy (LEAF_FLOP, a name or a glob, by
# default u_control_status.damping*, DAMPING_COPIES of them) must stand on such a leaf, within the fanout and slew
# limits, in the base and in the ECO revision.
proc leaf_gate {net} {
    set seen 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "undriven [$net getName]" }
        set inst [$driver getInst]
        if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} { return [$inst getName] }
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return "[$inst getName] ([[$inst getMaster] getName])" }
        set net [[$inst findITerm A] getNet]
        if {[incr seen] > 64} { return "a loop at [$net getName]" }
    }
    return "an open input"
}

set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    incr spare_flops
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
        failed "spare flop [$inst getName] has no clock"
        continue
    }
    set gate [leaf_gate $leaf]
    if {$gate ne ""} { failed "spare flop [$inst getName] is clocked through $gate" }
    if {[$inst isDoNotTouch]} { failed "spare flop [$inst getName] is dont_touch" }
}
puts "$spare_flops spare flops checked for free leaves"

set leaf_flop [expr {[info exists ::env(LEAF_FLOP)] && $::env(LEAF_FLOP) ne "" ? $::env(LEAF_FLOP) : "u_control_status.damping*"}]
set copies [expr {[info exists ::env(DAMPING_COPIES)] ? $::env(DAMPING_COPIES) : 2}]
set found [get_cells -quiet $leaf_flop]
if {[llength $found] != $copies} { failed "[llength $found] DAMPING flops match $leaf_flop, not $copies" }
foreach cell $found {
    set flop [sta::sta_to_db_inst $cell]
    set leaf [[$flop findITerm CLK] getNet]
    set count [llength [sinks $leaf]]
    set slew [worst_slew $leaf]
    set gate [leaf_gate $leaf]
    puts [format "DAMPING flop %s on leaf %s: %d sinks, driven by %s, worst slew %.3f ns, %s" [$flop getName] \
        [$leaf getName] $count [[[$leaf getFirstOutput] getInst] getName] $slew \
        [expr {$gate eq "" ? "free" : "clocked through $gate"}]]
    if {$gate ne ""} { failed "DAMPING flop [$flop getName] is clocked through $gate" }
    if {$count > $fanout_limit} { failed "DAMPING leaf [$leaf getName] has $count sinks, over $fanout_limit" }
    if {$slew > $slew_limit} { failed [format "DAMPING leaf slew %.3f ns is over %.3f ns" $slew $slew_limit] }
}

# SRAM CLOCK ARRIVAL
# Each SRAM port that is read leads its earliest read register by at least the least lead of its macro type and port,
# and by no more than the ceiling, at the late arrival of both (flow/sram_leads.tcl; design review R16 and R27). Write
# ports are only reported.
if {[catch {source $::env(MUD_ROOT)/flow/sram_leads.tcl} message]} { failed "flow/sram_leads.tcl: $message" }

proc read_registers {inst port} {
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [sinks [$iterm getNet]] {
            if {[[$load getInst] findITerm CLK] ne "NULL"} { lappend registers [$load getInst] }
        }
    }
    return $registers
}

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] $inst }
}
foreach name [lsort [dict keys $macros]] {
    set inst [dict get $macros $name]
    set master [[$inst getMaster] getName]
    foreach port {A B} {
        set clock [$inst findITerm ${port}_CLK]
        if {$clock eq "NULL"} continue
        if {[$clock getNet] eq "NULL"} {
            failed "$name/${port}_CLK is not connected"
            continue
        }
        set macro [get_property [pin_of $clock] arrival_max_rise]
        set registers [read_registers $inst $port]
        if {![llength $registers]} {
            puts [format "%s/%s_CLK at %.3f ns, write port" $name $port $macro]
            continue
        }
        set earliest ""
        foreach register $registers {
            set arrival [get_property [pin_of [$register findITerm CLK]] arrival_max_rise]
            if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
        }
        set lead [expr {$earliest - $macro}]
        if {![info exists ::sram_least_lead] || ![dict exists $::sram_least_lead $master $port] ||
            ![info exists ::sram_lead_ceiling] || ![dict exists $::sram_lead_ceiling $master $port]} {
            failed "$name/${port}_CLK is read, but flow/sram_leads.tcl has no lead for $master port $port"
            continue
        }
        set least [dict get $::sram_least_lead $master $port]
        set ceiling [dict get $::sram_lead_ceiling $master $port]
        puts [format "%s/%s_CLK at %.3f ns, its %d read registers from %.3f ns, lead %.3f ns (%.2f to %.2f)" \
            $name $port $macro [llength $registers] $earliest $lead $least $ceiling]
        if {$lead < $least} {
            failed [format "$name/${port}_CLK leads its read registers by %.3f ns, under %.2f ns" $lead $least]
        }
        if {$lead > $ceiling} {
            failed [format "$name/${port}_CLK leads its read registers by %.3f ns, over %.2f ns" $lead $ceiling]
        }
    }
}

if {$failures} {
    puts "CHECK CLOCK TREE FAILED: $failures"
    exit 1
}
puts "CHECK CLOCK TREE PASSED"

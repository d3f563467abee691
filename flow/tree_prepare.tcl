# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the registers that read them. Their
# clock pins are taken off the clock nets here and hung on the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
utl::report "[llength $::sram_clock_pins] SRAM clock pins taken off their clock nets"

# ESTIMATOR CLOCK GATES
# The estimator has one clock gate for each user's registers, which stand beside their own estimate buffers, one in each
# macro row, and one for its segment and write pipeline beside the sequencer. Each gate is put at the centre of its
# own registers. The tree builder clones a gate whose sinks form groups
# far apart unless the gate is fixed, and a clone balanced apart raised the clock latency and broke port skew (r14), so
# each gate is legalised and fixed before the tree is built, and placed again after it (flow/clock.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::estimator_gates {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] || ![string match *gate_estimator* [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    if {!$sinks} { utl::error FLW 931 "[$inst getName] drives no sink" }
    lassign [$inst getLocation] old_x old_y
    $inst setLocation [expr {round($sum_x / double($sinks))}] [expr {round($sum_y / double($sinks))}]
    lappend ::estimator_gates $inst
    utl::report [format "%s: %d sinks centred at (%.1f, %.1f) um, gate moved there from (%.1f, %.1f) um" [$inst getName] $sinks \
        [expr {$sum_x / double($sinks) / $dbu}] [expr {$sum_y / double($sinks) / $dbu}] [expr {$old_x / double($dbu)}] \
        [expr {$old_y / double($dbu)}]]
}
if {[llength $::estimator_gates] != 3} { utl::error FLW 932 "expected the estimator's three clock gates, found [llength $::estimator_gates]" }
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $::estimator_gates {
    lassign [$inst getLocation] x y
    utl::report [format "%s legalised at (%.1f, %.1f) um and fixed for the tree" [$inst getName] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]]
    $inst setPlacementStatus FIRM
}

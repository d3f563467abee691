# The metal-only patch's assignment to spares alone, on a copy in memory of the base's final database (START): every
# patch cell must find a free spare of its type within ECO_SPARE_REACH, or flow/eco_spares.tcl stops with FLW-0975 or
# FLW-0976. ECO_SPARE_EXCLUDE takes spares out of the pool, to cut the reserve short on purpose. Nothing is written.
read_db $::env(START)
# The fanout split in flow/eco_spares.tcl compares each net's pins with the start database's, as the round does.
set block [ord::get_db_block]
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
source $::env(MUD_ROOT)/flow/eco_spares.tcl
puts "SPARE ASSIGNMENT PASSED: [dict size $::eco_spares_used] spares for the patch"

read_db $::env(ECO_ROUTED)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The SPEF writer fails on much more than a hundred net names at once, so the nets go out fifty to a file.
set channel [open $::env(ECO_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set part 0
for {set first 0} {$first < [llength $names]} {incr first 50} {
    write_spef -nets [join [lrange $names $first [expr {$first + 49}]]] $::env(ECO_SPEF)_$part.spef
    incr part
}

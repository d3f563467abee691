set failures 0
proc failed {message} {
    upvar #0 failures failures
    incr failures
    puts "FAIL: $message"
}

proc macros_of {path} {
    if {![file exists $path]} {
        puts "FAIL: no database $path"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set macros [dict create]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set macros [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $macros
}

# MACROS OF BOTH DATABASES
set start [macros_of $::env(START)]
set final [macros_of $::env(FINAL)]
if {![dict size $start]} { failed "$::env(START) holds no macro" }

dict for {name place} $start {
    if {![dict exists $final $name]} {
        failed "macro $name is missing from $::env(FINAL)"
        continue
    }
    if {[dict get $final $name] ne $place} {
        failed "macro $name was {$place} and is {[dict get $final $name]}"
    }
}
dict for {name place} $final {
    if {![dict exists $start $name]} { failed "macro $name ({$place}) is new in $::env(FINAL)" }
}

if {$failures} {
    puts "CHECK MACROS FROZEN FAILED: $failures"
    exit 1
}
puts "CHECK MACROS FROZEN PASSED: [dict size $start] macros keep their names, masters, places and orientations"

# SPEED GRADES
# One layout is signed off at both grades. The channelizer clock, the port budgets in nanoseconds and scan shift are
# the same in both, so only the clk_core period, its setup uncertainty and the bound on crossings and asynchronous
# inputs change with the grade.
set grades {
    120 {core_period 8.333 core_setup_uncertainty 0.25 max_delay 8.0}
    144 {core_period 6.944 core_setup_uncertainty 0.208 max_delay 6.6}
}
if {![info exists ::env(MUD_GRADE)] || ![dict exists $grades $::env(MUD_GRADE)]} {
    error "MUD_GRADE must name a speed grade: [dict keys $grades]"
}
dict for {name value} [dict get $grades $::env(MUD_GRADE)] {
    set ::$name $value
}

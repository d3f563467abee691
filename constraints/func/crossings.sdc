# CLOCK CROSSINGS
# Every path from clk_fe to clk_core ends on a two-stage synchronizer (buffer_full, request) or is a descriptor or request
# payload word held from before its full or request edge until the acknowledge. One clk_core period less margin keeps
# each of them within the synchronizer's two edges.
set_max_delay $::max_delay -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]

# The taken, acknowledge and peer-in-reset levels enter two-stage synchronizers in clk_fe, bounded like the other way.
set_max_delay $::max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

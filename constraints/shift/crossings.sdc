# CLOCK CROSSINGS
# The crossings keep their functional bound in shift, so that one netlist meets both modes. Every path from clk_fe to
# clk_core ends on a two-stage synchronizer or is a descriptor or request payload word held until the acknowledge. The
# bound starts at the flops only. In shift the raw reset ports also reach the other clock's peer-in-reset synchronizer,
# and the tester's 16 ns input delay on them is timed within the 40 ns shift period like any other input. The SRAMs
# are left out, because a sample buffer is clocked by both clocks and its read port would take the bound too.
set fe_flops [get_cells -filter "ref_name !~ RM_IHPSG13*" [all_registers -clock clk_fe]]
set_max_delay $::max_delay -ignore_clock_latency -from $fe_flops -to [get_clocks clk_core]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]

# The taken, acknowledge and peer-in-reset levels enter two-stage synchronizers in clk_fe, bounded like the other way.
set core_flops [get_cells -filter "ref_name !~ RM_IHPSG13*" [all_registers -clock clk_core]]
set_max_delay $::max_delay -ignore_clock_latency -from $core_flops -to [get_clocks clk_fe]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

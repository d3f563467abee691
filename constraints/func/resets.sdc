# ASYNCHRONOUS RESETS
# Each reset port is asserted asynchronously and released through the synchronizer of its own domain, so it has no input
# delay. The bound keeps the assertion within one clk_core period.
set_max_delay $::max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n}]
# A reset port has no clock, so there is no hold check to make.
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n}]

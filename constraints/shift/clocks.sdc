# CLOCKS
source [file join [expr {[info exists ::env(MUD_ROOT)] ? $::env(MUD_ROOT) : [pwd]}] constraints grade.tcl]
# Both clocks come from the tester at 25 MHz in scan shift.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fe -period 40.0 [get_ports clk_fe]

set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_fe}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fe}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_fe rst_core_n rst_fe_n}]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# RESET PORTS
# With test_mode high the reset ports reach every flop directly, and the tester drives them like any other input.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {rst_core_n rst_fe_n}]

source /opt/signoff/sdc.tcl
set budget [expr {0.4 * 40.0}]
set_input_delay {*}[at_mean_arrival clk_core] -max $budget [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_fe] -max $budget [get_ports rst_fe_n]
set_input_delay {*}[at_mean_arrival clk_fe] -min 0.0 [get_ports rst_fe_n]

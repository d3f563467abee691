# SCAN ENABLE AND TEST MODE
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en test_mode}]

source /opt/signoff/sdc.tcl
set budget [expr {0.4 * 40.0}]
set_input_delay {*}[at_mean_arrival clk_core] -max $budget [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_fe] -max $budget -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_fe] -min 0.0 -add_delay [get_ports {scan_en test_mode}]

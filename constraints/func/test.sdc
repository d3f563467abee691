# SCAN AND TEST PORTS
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $test_inputs
set_load 0.020 $test_outputs

source /opt/signoff/sdc.tcl
set fe_budget [expr {0.4 * 16.667}]
set core_budget [expr {0.4 * $::core_period}]

# chain 0
set outside [at_mean_arrival clk_fe]
set_input_delay {*}$outside -max $fe_budget [get_ports scan_in[0]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[0]]
set_output_delay {*}$outside -max $fe_budget [get_ports scan_out[0]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[0]]

# chains 1 to 7
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $core_budget $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set_output_delay {*}$outside -max $core_budget $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out

# enables into both domains
set enables [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_core] -max $core_budget $enables
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $enables
set_input_delay {*}[at_mean_arrival clk_fe] -max $fe_budget -add_delay $enables
set_input_delay {*}[at_mean_arrival clk_fe] -min 0.0 -add_delay $enables

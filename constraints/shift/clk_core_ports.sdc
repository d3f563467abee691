# LINKS, STATUS AND CHAINS 1 TO 7
set core_inputs [get_ports {ap0_valid ap0_data[*] ap1_valid ap1_data[*] ex0_ready ex1_ready sts_ready
    scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {ap0_ready ap1_ready ex0_valid ex0_data[*] ex0_last ex0_final ex1_valid ex1_data[*] ex1_last
    ex1_final sts_valid sts_data[*] sts_last scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $core_inputs
set_load 0.020 $core_outputs

source /opt/signoff/sdc.tcl
set budget [expr {0.4 * 40.0}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $budget $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max $budget $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

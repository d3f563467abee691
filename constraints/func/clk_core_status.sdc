# STATUS PORT
set status_inputs [get_ports sts_ready]
set status_outputs [get_ports {sts_valid sts_data[*] sts_last}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $status_inputs
set_load 0.020 $status_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4.6 $status_inputs
set_input_delay {*}$outside -min 0.0 $status_inputs
set_output_delay {*}$outside -max 4.6 $status_outputs
set_output_delay {*}$outside -min 0.0 $status_outputs

# CHANNELIZER STREAM AND CHAIN 0
set fe_inputs [get_ports {chn_valid chn_kind[*] chn_data[*] scan_in[0]}]
set fe_outputs [get_ports {chn_ready scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $fe_inputs
set_load 0.020 $fe_outputs

source /opt/signoff/sdc.tcl
set budget [expr {0.4 * 40.0}]
set outside [at_mean_arrival clk_fe]
set_input_delay {*}$outside -max $budget $fe_inputs
set_input_delay {*}$outside -min 0.0 $fe_inputs
set_output_delay {*}$outside -max $budget $fe_outputs
set_output_delay {*}$outside -min 0.0 $fe_outputs

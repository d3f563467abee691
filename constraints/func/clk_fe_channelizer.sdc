# CHANNELIZER STREAM
set channelizer_inputs [get_ports {chn_valid chn_kind[*] chn_data[*]}]
set channelizer_outputs [get_ports chn_ready]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $channelizer_inputs
set_load 0.020 $channelizer_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_fe]
set_input_delay {*}$outside -max 6.7 $channelizer_inputs
set_input_delay {*}$outside -min 0.0 $channelizer_inputs
set_output_delay {*}$outside -max 6.7 $channelizer_outputs
set_output_delay {*}$outside -min 0.0 $channelizer_outputs

# A PRIORI AND EXTRINSIC LINKS
set link_inputs [get_ports {ap0_valid ap0_data[*] ap1_valid ap1_data[*] ex0_ready ex1_ready}]
set link_outputs [get_ports {ap0_ready ap1_ready ex0_valid ex0_data[*] ex0_last ex0_final ex1_valid ex1_data[*] ex1_last ex1_final}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $link_inputs
set_load 0.020 $link_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.3 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 3.3 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

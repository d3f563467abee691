read_db $::env(RESULTS)/3_1_place_gp_skip_io.odb
source $::env(MUD_ROOT)/flow/macro_edge.tcl
write_db $::env(RESULTS)/3_2_place_iop.odb

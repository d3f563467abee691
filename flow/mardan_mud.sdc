# The functional constraints without their case analysis, so that the flow repairs the scan shift paths too.
foreach name {clocks clk_fe_channelizer clk_core_links clk_core_status test crossings} {
    source $::env(MUD_ROOT)/constraints/func/$name.sdc
}

# SCAN ENABLE AND TEST MODE
# Both are held low in operation, and sign-off times them in the shift mode against 40 ns clocks. Their
# setup paths at the functional periods are not real, so the flow does not repair them; hold stays checked.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# RESETS
# Only the release is timed here, as in shift mode, where test_mode lets each reset port release its flops directly,
# so that the hold repair after the tree also meets removal there. The functional constraints have no hold check on
# the reset ports, and sign-off missed removal in shift by up to 0.12 ns (r14, r17). Assertion reaches only the two
# synchronizer stages of each domain in operation, and sign-off bounds it within one clk_core period.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_fe] -min 0.0 [get_ports rst_fe_n]

# The functional constraints without their case analysis, so that the flow repairs the scan shift paths too.
foreach name {clocks clk_fe_channelizer clk_core_links clk_core_status test resets crossings} {
    source $::env(MUD_ROOT)/constraints/func/$name.sdc
}

# SCAN ENABLE AND TEST MODE
# Both are held low in operation, and sign-off times them in the shift mode against 40 ns clocks. Their
# setup paths at the functional periods are not real, so the flow does not repair them; hold stays checked.
set_false_path -setup -from [get_ports {scan_en test_mode}]

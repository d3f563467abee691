# The functional constraints without their case analysis, so that the flow repairs the scan shift paths too.
foreach name {clocks clk_fe_channelizer clk_core_links clk_core_status test resets crossings} {
    source $::env(MUD_ROOT)/constraints/func/$name.sdc
}

# Placed database, slow-corner libraries and one mode's constraints, as sign-off reads them.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}
read_db $::env(PLACED)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The mode's file list is read from the sign-off configuration, so that both agree.
set file [open $::env(MUD_ROOT)/signoff/mardan_mud.toml]
set config [read $file]
close $file
if {![regexp "name = \"$::env(MODE)\"\\s*\\nsdc = \\\[(\[^\\\]\]*)\\\]" $config -> files]} {
    error "signoff/mardan_mud.toml has no \[\[mode\]\] $::env(MODE)"
}
foreach file [regexp -all -inline {"[^"]+"} $files] {
    source $::env(MUD_ROOT)/[string trim $file \"]
}

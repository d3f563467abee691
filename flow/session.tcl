# Placed database, one corner's libraries and one mode's constraints, as sign-off reads them. The SRAM views of the
# fast corner are characterised at -55 C.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set cell_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib
foreach name {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_$sram_view.lib
}
read_db $::env(PLACED)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The mode's file list is read from the sign-off configuration, so that both agree.
set file [open $::env(MUD_ROOT)/signoff/mardan_mud_common.toml]
set config [read $file]
close $file
if {![regexp "name = \"$::env(MODE)\"\\s*\\nvars = \[^\\n\]*\\nsdc = \\\[(\[^\\\]\]*)\\\]" $config -> files]} {
    error "signoff/mardan_mud_common.toml has no \[\[mode\]\] $::env(MODE)"
}
# Once the tree is built, port budgets count from its mean arrival and every clock is propagated.
if {[info exists ::env(TREE)] && $::env(TREE)} { set ::clock_tree_built 1 }
foreach file [regexp -all -inline {"[^"]+"} $files] {
    source $::env(MUD_ROOT)/[string trim $file \"]
}
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }

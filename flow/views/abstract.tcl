read_db $::env(ODB)

# ABSTRACT
# Every layer that the block uses is blocked whole above its area, so the chip routes over it only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# NETLISTS
# Fill, decap, tap and antenna cells have no function and stay out of the functional netlist. The netlist with
# supply pins keeps them, so that it matches the layout.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
        set signals [lsearch -all -inline -not -regexp $types {POWER|GROUND}]
        if {![llength $signals] || [$master getType] in {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(POWER_NETLIST)

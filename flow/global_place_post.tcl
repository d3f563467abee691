# The cells held at the SRAM pin edges for global placement are legalised with the rest.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

source $::env(MUD_FLOW)/spares.tcl
source $::env(MUD_FLOW)/scan_stitch.tcl

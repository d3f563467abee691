# PORT BUFFERS
# Scan stitching joins some scan ports straight to flops. Every port that switches gets a buffer of its own beside it.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    set direct 0
    set tied 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_tie* $master]} { set tied 1 }
        if {![regexp {^sg13g2_(buf_|dlygate|antennanp)} $master]} { set direct 1 }
    }
    if {!$direct || $tied} continue
    set buffer [odb::dbInst_create $block $port_master "[string map {[ _ ] _} [$bterm getName]]_port_buffer"]
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[$bterm getIoType] eq "INPUT"} {
        set inner [odb::dbNet_create $block "[$net getName]_port"]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        # The port keeps a net of its own name, because the netlist writer merges a port with any net of its name.
        set name [$bterm getName]
        if {[$net getName] eq $name} { $net rename "${name}_core" }
        set outer [odb::dbNet_create $block $name]
        $bterm disconnect
        $bterm connect $outer
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $outer
    }
    utl::report "buffer on port [$bterm getName]"
}

# LONG NETS
# Placement left some single-load nets over 500 um long, and the router made them heavier than the estimate: one
# nand2_1 drove 0.125 pF into a lane register, and SRAM outputs reached 0.09 pF against their 0.064 pF limit. Nets are
# buffered every 250 um before global routing, and the repair after it keeps 30% of capacitance and slew in hand.
estimate_parasitics -placement
repair_design -max_wire_length 250 -verbose
detailed_placement
global_connect
set ::env(CAP_MARGIN) 30
set ::env(SLEW_MARGIN) 30

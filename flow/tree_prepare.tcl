# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the registers that read them. Their
# clock pins are taken off the clock nets here and hung on the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
utl::report "[llength $::sram_clock_pins] SRAM clock pins taken off their clock nets"

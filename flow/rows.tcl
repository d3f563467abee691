# Rows are cut back one halo from every macro, so no cell stands within 40 um of an SRAM. Across the pin edges they
# are cut back one more row, because the gcells that straddle the halo's edge otherwise carry the first row's pin
# access as well as the SRAM buses.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y [expr {$halo_y + 4}]

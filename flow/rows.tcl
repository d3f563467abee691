# Rows are cut back one halo from every macro, so no cell stands within 40 um of an SRAM.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

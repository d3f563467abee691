set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The pin channels are the gaps that the macro script left between the two sample buffers and the two a priori buffers.
proc macro_box {block master pattern} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    utl::error FLW 911 "no $master matching $pattern"
}

proc port_names {block patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
        }
        if {![llength $matched]} { utl::error FLW 912 "no port matches $pattern" }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Pins stand 2.88 um apart, six Metal4 tracks, centred on the middle of their group.
proc pin_region {edge middle count} {
    set half [expr {($count + 1) * 2.88 / 2.0}]
    return [format "%s:%.2f-%.2f" $edge [expr {$middle - $half}] [expr {$middle + $half}]]
}

# NORTH
# The channelizer stream enters through the channel between the sample buffers, its clock and reset at either end.
set west [macro_box $block RM_IHPSG13_2P_512x32_c2_bm_bist *sample0*]
set east [macro_box $block RM_IHPSG13_2P_512x32_c2_bm_bist *sample1*]
set north_middle [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
set north_pins [concat clk_fe [port_names $block {chn_valid chn_ready chn_kind* chn_data*}] rst_fe_n]
set_io_pin_constraint -pin_names $north_pins -region [pin_region top $north_middle [llength $north_pins]]
set_io_pin_constraint -group -order -pin_names $north_pins

# SOUTH
# User 0's links face its buffers to the west of the channel and user 1's to the east, with clk_core and rst_core_n
# between them.
set west [macro_box $block RM_IHPSG13_2P_512x16_c2_bm_bist *apriori0*]
set east [macro_box $block RM_IHPSG13_2P_512x16_c2_bm_bist *apriori1*]
set south_middle [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
set south_pins [concat [port_names $block {ex0_* ap0_*}] clk_core rst_core_n [port_names $block {ap1_* ex1_*}]]
set_io_pin_constraint -pin_names $south_pins -region [pin_region bottom $south_middle [llength $south_pins]]
set_io_pin_constraint -group -order -pin_names $south_pins

# EAST
set east_pins [port_names $block {sts_*}]
set east_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names $east_pins -region [pin_region right $east_middle [llength $east_pins]]
set_io_pin_constraint -group -order -pin_names $east_pins

# WEST
set west_pins [port_names $block {scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west_pins -region [pin_region left $east_middle [llength $west_pins]]
set_io_pin_constraint -group -order -pin_names $west_pins

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2.88

# Later placement steps keep fixed pins where they are.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
}

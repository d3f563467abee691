set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_left + $core_right) / 2.0}]
lassign $::env(MACRO_PLACE_HALO) halo
set site_width 0.48

# FIND THE MACROS
# Each SRAM is found by its master and by its wrapper's name in the instance path.
proc find_macro {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

set sample0 [find_macro $block RM_IHPSG13_2P_512x32_c2_bm_bist *sample0*]
set sample1 [find_macro $block RM_IHPSG13_2P_512x32_c2_bm_bist *sample1*]
set estimate0 [find_macro $block RM_IHPSG13_1P_64x64_c2_bm_bist *estimate0*]
set estimate1 [find_macro $block RM_IHPSG13_1P_64x64_c2_bm_bist *estimate1*]
set apriori0 [find_macro $block RM_IHPSG13_2P_512x16_c2_bm_bist *apriori0*]
set apriori1 [find_macro $block RM_IHPSG13_2P_512x16_c2_bm_bist *apriori1*]
set extrinsic0 [find_macro $block RM_IHPSG13_2P_512x16_c2_bm_bist *extrinsic0*]
set extrinsic1 [find_macro $block RM_IHPSG13_2P_512x16_c2_bm_bist *extrinsic1*]

proc width_of {inst} { return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc height_of {inst} { return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# ROW WIDTHS
# Neighbouring macros stand two halos apart, and each row's pin channel adds its clear width to one of those gaps.
set north_channel 160.0
set south_channel 240.0
set north_row [expr {[width_of $sample0] + [width_of $sample1] + [width_of $estimate0] + 4 * $halo + $north_channel}]
set south_row [expr {[width_of $estimate1] + [width_of $extrinsic0] + [width_of $apriori0] + [width_of $apriori1] \
    + [width_of $extrinsic1] + 8 * $halo + $south_channel}]
set core_width [expr {$core_right - $core_left}]
utl::report "north row [format %.2f $north_row] um, south row [format %.2f $south_row] um, core [format %.2f $core_width] um"
if {$north_row > $core_width || $south_row > $core_width} {
    utl::error FLW 902 "a macro row is wider than the core"
}

# Macros stand on the site grid from the core's west edge, rounded away from their neighbour.
proc snap_down {value origin pitch} { return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}] }
proc snap_up {value origin pitch} { return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}] }

proc put_macro {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# NORTH ROW
# Estimate 0 is flush with the west end, above the channel estimator that writes both estimate buffers and below which
# the lanes that read it stand. With estimate 0 at the east end its write and read data crossed the die along the sample
# buffers' halos. Sample 0 follows, then the channelizer channel and sample 1, and the east end of the row stays free
# for logic.
set estimate0_x $core_left
set sample0_x [snap_up [expr {$estimate0_x + [width_of $estimate0] + 2 * $halo}] $core_left $site_width]
set sample1_x [snap_up [expr {$sample0_x + [width_of $sample0] + 2 * $halo + $north_channel}] $core_left $site_width]
put_macro $sample0 $sample0_x [expr {$core_top - [height_of $sample0]}] R0
put_macro $sample1 $sample1_x [expr {$core_top - [height_of $sample1]}] R0
put_macro $estimate0 $estimate0_x [expr {$core_top - [height_of $estimate0]}] R0

# SOUTH ROW
# Estimate 1, extrinsic 0 and a priori 0 pack from the west end. The clk_core channel follows, then a priori 1 and
# extrinsic 1, which leaves the east end to the status unit.
set x $core_left
foreach inst [list $estimate1 $extrinsic0 $apriori0] {
    set x [snap_up $x $core_left $site_width]
    put_macro $inst $x $core_bottom MX
    set x [expr {$x + [width_of $inst] + 2 * $halo}]
}
set apriori0_right [expr {$x - 2 * $halo}]
set x [expr {max($apriori0_right + 2 * $halo + $south_channel, 2 * $middle - $apriori0_right)}]
foreach inst [list $apriori1 $extrinsic1] {
    set x [snap_up $x $core_left $site_width]
    put_macro $inst $x $core_bottom MX
    set x [expr {$x + [width_of $inst] + 2 * $halo}]
}

# CHANNEL BLOCKAGES
# Soft blockages keep the placer out of the pin channels, which the buses need, and still admit repair buffers.
proc soft_blockage {left bottom right top} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
}

set box0 [$sample0 getBBox]
set box1 [$sample1 getBBox]
soft_blockage [expr {[$box0 xMax] / double($dbu)}] [expr {[$box0 yMin] / double($dbu)}] \
    [expr {[$box1 xMin] / double($dbu)}] $core_top
set box0 [$apriori0 getBBox]
set box1 [$apriori1 getBBox]
soft_blockage [expr {[$box0 xMax] / double($dbu)}] $core_bottom \
    [expr {[$box1 xMin] / double($dbu)}] [expr {[$box0 yMax] / double($dbu)}]

foreach inst [list $sample0 $sample1 $estimate0 $estimate1 $apriori0 $apriori1 $extrinsic0 $extrinsic1] {
    set box [$inst getBBox]
    utl::report "[$inst getName] [[$inst getMaster] getName] [$inst getOrient] at\
        [format %.2f [expr {[$box xMin] / double($dbu)}]] [format %.2f [expr {[$box yMin] / double($dbu)}]]"
}

include = "signoff/mardan_mud.limits.toml"
design = "design.json"

[vars]
variant = "base"
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/mardan_mud/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mardan_mud/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/mardan_mud/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func/clocks.sdc", "constraints/func/mode.sdc", "constraints/func/clk_fe_channelizer.sdc",
    "constraints/func/clk_core_links.sdc", "constraints/func/clk_core_status.sdc", "constraints/func/test.sdc",
    "constraints/func/resets.sdc", "constraints/func/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/clocks.sdc", "constraints/shift/mode.sdc", "constraints/shift/clk_fe_ports.sdc",
    "constraints/shift/clk_core_ports.sdc", "constraints/shift/test.sdc", "constraints/shift/resets.sdc",
    "constraints/shift/crossings.sdc"]

# POWER AND STATIC DROP
# The chip's TopMetal2 straps run east-west over the block, one VDD strap every 180 um with a VSS strap halfway
# between, and meet the block's TopMetal1 straps (4 um wide, 45.6 um pitch) at vias where they cross. Those crossings
# are the feed points: VDD at y = 90, 270, 450 and 630 um, VSS at y = 180, 360, 540 and 720 um, on every strap west
# of x = 3,000 um. The east end's last straps are cut short and move with the core width, so they take none. A strap
# between two crossings is loaded evenly, so its own drop is I R / 8. At 100 mW the strap carries 0.29 mA over a
# 180 um segment of 0.95 ohm (0.021 ohm a square), which is 0.03 mV, so the 36 mV budget goes to the rails and vias
# below and the pitch can follow the chip.
[power]
workload = "test=workload"
mode = "func"
sources.VDD = [
    ["TopMetal1", 28.08, 90.0], ["TopMetal1", 73.68, 90.0], ["TopMetal1", 119.28, 90.0], ["TopMetal1", 164.88, 90.0],
    ["TopMetal1", 210.48, 90.0], ["TopMetal1", 256.08, 90.0], ["TopMetal1", 301.68, 90.0], ["TopMetal1", 347.28, 90.0],
    ["TopMetal1", 392.88, 90.0], ["TopMetal1", 438.48, 90.0], ["TopMetal1", 484.08, 90.0], ["TopMetal1", 529.68, 90.0],
    ["TopMetal1", 575.28, 90.0], ["TopMetal1", 620.88, 90.0], ["TopMetal1", 666.48, 90.0], ["TopMetal1", 712.08, 90.0],
    ["TopMetal1", 757.68, 90.0], ["TopMetal1", 803.28, 90.0], ["TopMetal1", 848.88, 90.0], ["TopMetal1", 894.48, 90.0],
    ["TopMetal1", 940.08, 90.0], ["TopMetal1", 985.68, 90.0], ["TopMetal1", 1031.28, 90.0], ["TopMetal1", 1076.88, 90.0],
    ["TopMetal1", 1122.48, 90.0], ["TopMetal1", 1168.08, 90.0], ["TopMetal1", 1213.68, 90.0],
    ["TopMetal1", 1259.28, 90.0], ["TopMetal1", 1304.88, 90.0], ["TopMetal1", 1350.48, 90.0],
    ["TopMetal1", 1396.08, 90.0], ["TopMetal1", 1441.68, 90.0], ["TopMetal1", 1487.28, 90.0],
    ["TopMetal1", 1532.88, 90.0], ["TopMetal1", 1578.48, 90.0], ["TopMetal1", 1624.08, 90.0],
    ["TopMetal1", 1669.68, 90.0], ["TopMetal1", 1715.28, 90.0], ["TopMetal1", 1760.88, 90.0],
    ["TopMetal1", 1806.48, 90.0], ["TopMetal1", 1852.08, 90.0], ["TopMetal1", 1897.68, 90.0],
    ["TopMetal1", 1943.28, 90.0], ["TopMetal1", 1988.88, 90.0], ["TopMetal1", 2034.48, 90.0],
    ["TopMetal1", 2080.08, 90.0], ["TopMetal1", 2125.68, 90.0], ["TopMetal1", 2171.28, 90.0],
    ["TopMetal1", 2216.88, 90.0], ["TopMetal1", 2262.48, 90.0], ["TopMetal1", 2308.08, 90.0],
    ["TopMetal1", 2353.68, 90.0], ["TopMetal1", 2399.28, 90.0], ["TopMetal1", 2444.88, 90.0],
    ["TopMetal1", 2490.48, 90.0], ["TopMetal1", 2536.08, 90.0], ["TopMetal1", 2581.68, 90.0],
    ["TopMetal1", 2627.28, 90.0], ["TopMetal1", 2672.88, 90.0], ["TopMetal1", 2718.48, 90.0],
    ["TopMetal1", 2764.08, 90.0], ["TopMetal1", 2809.68, 90.0], ["TopMetal1", 2855.28, 90.0],
    ["TopMetal1", 2900.88, 90.0], ["TopMetal1", 2946.48, 90.0], ["TopMetal1", 2992.08, 90.0],
    ["TopMetal1", 28.08, 270.0], ["TopMetal1", 73.68, 270.0], ["TopMetal1", 119.28, 270.0], ["TopMetal1", 164.88, 270.0],
    ["TopMetal1", 210.48, 270.0], ["TopMetal1", 256.08, 270.0], ["TopMetal1", 301.68, 270.0],
    ["TopMetal1", 347.28, 270.0], ["TopMetal1", 392.88, 270.0], ["TopMetal1", 438.48, 270.0],
    ["TopMetal1", 484.08, 270.0], ["TopMetal1", 529.68, 270.0], ["TopMetal1", 575.28, 270.0],
    ["TopMetal1", 620.88, 270.0], ["TopMetal1", 666.48, 270.0], ["TopMetal1", 712.08, 270.0],
    ["TopMetal1", 757.68, 270.0], ["TopMetal1", 803.28, 270.0], ["TopMetal1", 848.88, 270.0],
    ["TopMetal1", 894.48, 270.0], ["TopMetal1", 940.08, 270.0], ["TopMetal1", 985.68, 270.0],
    ["TopMetal1", 1031.28, 270.0], ["TopMetal1", 1076.88, 270.0], ["TopMetal1", 1122.48, 270.0],
    ["TopMetal1", 1168.08, 270.0], ["TopMetal1", 1213.68, 270.0], ["TopMetal1", 1259.28, 270.0],
    ["TopMetal1", 1304.88, 270.0], ["TopMetal1", 1350.48, 270.0], ["TopMetal1", 1396.08, 270.0],
    ["TopMetal1", 1441.68, 270.0], ["TopMetal1", 1487.28, 270.0], ["TopMetal1", 1532.88, 270.0],
    ["TopMetal1", 1578.48, 270.0], ["TopMetal1", 1624.08, 270.0], ["TopMetal1", 1669.68, 270.0],
    ["TopMetal1", 1715.28, 270.0], ["TopMetal1", 1760.88, 270.0], ["TopMetal1", 1806.48, 270.0],
    ["TopMetal1", 1852.08, 270.0], ["TopMetal1", 1897.68, 270.0], ["TopMetal1", 1943.28, 270.0],
    ["TopMetal1", 1988.88, 270.0], ["TopMetal1", 2034.48, 270.0], ["TopMetal1", 2080.08, 270.0],
    ["TopMetal1", 2125.68, 270.0], ["TopMetal1", 2171.28, 270.0], ["TopMetal1", 2216.88, 270.0],
    ["TopMetal1", 2262.48, 270.0], ["TopMetal1", 2308.08, 270.0], ["TopMetal1", 2353.68, 270.0],
    ["TopMetal1", 2399.28, 270.0], ["TopMetal1", 2444.88, 270.0], ["TopMetal1", 2490.48, 270.0],
    ["TopMetal1", 2536.08, 270.0], ["TopMetal1", 2581.68, 270.0], ["TopMetal1", 2627.28, 270.0],
    ["TopMetal1", 2672.88, 270.0], ["TopMetal1", 2718.48, 270.0], ["TopMetal1", 2764.08, 270.0],
    ["TopMetal1", 2809.68, 270.0], ["TopMetal1", 2855.28, 270.0], ["TopMetal1", 2900.88, 270.0],
    ["TopMetal1", 2946.48, 270.0], ["TopMetal1", 2992.08, 270.0], ["TopMetal1", 28.08, 450.0],
    ["TopMetal1", 73.68, 450.0], ["TopMetal1", 119.28, 450.0], ["TopMetal1", 164.88, 450.0],
    ["TopMetal1", 210.48, 450.0], ["TopMetal1", 256.08, 450.0], ["TopMetal1", 301.68, 450.0],
    ["TopMetal1", 347.28, 450.0], ["TopMetal1", 392.88, 450.0], ["TopMetal1", 438.48, 450.0],
    ["TopMetal1", 484.08, 450.0], ["TopMetal1", 529.68, 450.0], ["TopMetal1", 575.28, 450.0],
    ["TopMetal1", 620.88, 450.0], ["TopMetal1", 666.48, 450.0], ["TopMetal1", 712.08, 450.0],
    ["TopMetal1", 757.68, 450.0], ["TopMetal1", 803.28, 450.0], ["TopMetal1", 848.88, 450.0],
    ["TopMetal1", 894.48, 450.0], ["TopMetal1", 940.08, 450.0], ["TopMetal1", 985.68, 450.0],
    ["TopMetal1", 1031.28, 450.0], ["TopMetal1", 1076.88, 450.0], ["TopMetal1", 1122.48, 450.0],
    ["TopMetal1", 1168.08, 450.0], ["TopMetal1", 1213.68, 450.0], ["TopMetal1", 1259.28, 450.0],
    ["TopMetal1", 1304.88, 450.0], ["TopMetal1", 1350.48, 450.0], ["TopMetal1", 1396.08, 450.0],
    ["TopMetal1", 1441.68, 450.0], ["TopMetal1", 1487.28, 450.0], ["TopMetal1", 1532.88, 450.0],
    ["TopMetal1", 1578.48, 450.0], ["TopMetal1", 1624.08, 450.0], ["TopMetal1", 1669.68, 450.0],
    ["TopMetal1", 1715.28, 450.0], ["TopMetal1", 1760.88, 450.0], ["TopMetal1", 1806.48, 450.0],
    ["TopMetal1", 1852.08, 450.0], ["TopMetal1", 1897.68, 450.0], ["TopMetal1", 1943.28, 450.0],
    ["TopMetal1", 1988.88, 450.0], ["TopMetal1", 2034.48, 450.0], ["TopMetal1", 2080.08, 450.0],
    ["TopMetal1", 2125.68, 450.0], ["TopMetal1", 2171.28, 450.0], ["TopMetal1", 2216.88, 450.0],
    ["TopMetal1", 2262.48, 450.0], ["TopMetal1", 2308.08, 450.0], ["TopMetal1", 2353.68, 450.0],
    ["TopMetal1", 2399.28, 450.0], ["TopMetal1", 2444.88, 450.0], ["TopMetal1", 2490.48, 450.0],
    ["TopMetal1", 2536.08, 450.0], ["TopMetal1", 2581.68, 450.0], ["TopMetal1", 2627.28, 450.0],
    ["TopMetal1", 2672.88, 450.0], ["TopMetal1", 2718.48, 450.0], ["TopMetal1", 2764.08, 450.0],
    ["TopMetal1", 2809.68, 450.0], ["TopMetal1", 2855.28, 450.0], ["TopMetal1", 2900.88, 450.0],
    ["TopMetal1", 2946.48, 450.0], ["TopMetal1", 2992.08, 450.0], ["TopMetal1", 28.08, 630.0],
    ["TopMetal1", 73.68, 630.0], ["TopMetal1", 119.28, 630.0], ["TopMetal1", 164.88, 630.0],
    ["TopMetal1", 210.48, 630.0], ["TopMetal1", 256.08, 630.0], ["TopMetal1", 301.68, 630.0],
    ["TopMetal1", 347.28, 630.0], ["TopMetal1", 392.88, 630.0], ["TopMetal1", 438.48, 630.0],
    ["TopMetal1", 484.08, 630.0], ["TopMetal1", 529.68, 630.0], ["TopMetal1", 575.28, 630.0],
    ["TopMetal1", 620.88, 630.0], ["TopMetal1", 666.48, 630.0], ["TopMetal1", 712.08, 630.0],
    ["TopMetal1", 757.68, 630.0], ["TopMetal1", 803.28, 630.0], ["TopMetal1", 848.88, 630.0],
    ["TopMetal1", 894.48, 630.0], ["TopMetal1", 940.08, 630.0], ["TopMetal1", 985.68, 630.0],
    ["TopMetal1", 1031.28, 630.0], ["TopMetal1", 1076.88, 630.0], ["TopMetal1", 1122.48, 630.0],
    ["TopMetal1", 1168.08, 630.0], ["TopMetal1", 1213.68, 630.0], ["TopMetal1", 1259.28, 630.0],
    ["TopMetal1", 1304.88, 630.0], ["TopMetal1", 1350.48, 630.0], ["TopMetal1", 1396.08, 630.0],
    ["TopMetal1", 1441.68, 630.0], ["TopMetal1", 1487.28, 630.0], ["TopMetal1", 1532.88, 630.0],
    ["TopMetal1", 1578.48, 630.0], ["TopMetal1", 1624.08, 630.0], ["TopMetal1", 1669.68, 630.0],
    ["TopMetal1", 1715.28, 630.0], ["TopMetal1", 1760.88, 630.0], ["TopMetal1", 1806.48, 630.0],
    ["TopMetal1", 1852.08, 630.0], ["TopMetal1", 1897.68, 630.0], ["TopMetal1", 1943.28, 630.0],
    ["TopMetal1", 1988.88, 630.0], ["TopMetal1", 2034.48, 630.0], ["TopMetal1", 2080.08, 630.0],
    ["TopMetal1", 2125.68, 630.0], ["TopMetal1", 2171.28, 630.0], ["TopMetal1", 2216.88, 630.0],
    ["TopMetal1", 2262.48, 630.0], ["TopMetal1", 2308.08, 630.0], ["TopMetal1", 2353.68, 630.0],
    ["TopMetal1", 2399.28, 630.0], ["TopMetal1", 2444.88, 630.0], ["TopMetal1", 2490.48, 630.0],
    ["TopMetal1", 2536.08, 630.0], ["TopMetal1", 2581.68, 630.0], ["TopMetal1", 2627.28, 630.0],
    ["TopMetal1", 2672.88, 630.0], ["TopMetal1", 2718.48, 630.0], ["TopMetal1", 2764.08, 630.0],
    ["TopMetal1", 2809.68, 630.0], ["TopMetal1", 2855.28, 630.0], ["TopMetal1", 2900.88, 630.0],
    ["TopMetal1", 2946.48, 630.0], ["TopMetal1", 2992.08, 630.0]]
sources.VSS = [
    ["TopMetal1", 20.08, 180.0], ["TopMetal1", 65.68, 180.0], ["TopMetal1", 111.28, 180.0], ["TopMetal1", 156.88, 180.0],
    ["TopMetal1", 202.48, 180.0], ["TopMetal1", 248.08, 180.0], ["TopMetal1", 293.68, 180.0],
    ["TopMetal1", 339.28, 180.0], ["TopMetal1", 384.88, 180.0], ["TopMetal1", 430.48, 180.0],
    ["TopMetal1", 476.08, 180.0], ["TopMetal1", 521.68, 180.0], ["TopMetal1", 567.28, 180.0],
    ["TopMetal1", 612.88, 180.0], ["TopMetal1", 658.48, 180.0], ["TopMetal1", 704.08, 180.0],
    ["TopMetal1", 749.68, 180.0], ["TopMetal1", 795.28, 180.0], ["TopMetal1", 840.88, 180.0],
    ["TopMetal1", 886.48, 180.0], ["TopMetal1", 932.08, 180.0], ["TopMetal1", 977.68, 180.0],
    ["TopMetal1", 1023.28, 180.0], ["TopMetal1", 1068.88, 180.0], ["TopMetal1", 1114.48, 180.0],
    ["TopMetal1", 1160.08, 180.0], ["TopMetal1", 1205.68, 180.0], ["TopMetal1", 1251.28, 180.0],
    ["TopMetal1", 1296.88, 180.0], ["TopMetal1", 1342.48, 180.0], ["TopMetal1", 1388.08, 180.0],
    ["TopMetal1", 1433.68, 180.0], ["TopMetal1", 1479.28, 180.0], ["TopMetal1", 1524.88, 180.0],
    ["TopMetal1", 1570.48, 180.0], ["TopMetal1", 1616.08, 180.0], ["TopMetal1", 1661.68, 180.0],
    ["TopMetal1", 1707.28, 180.0], ["TopMetal1", 1752.88, 180.0], ["TopMetal1", 1798.48, 180.0],
    ["TopMetal1", 1844.08, 180.0], ["TopMetal1", 1889.68, 180.0], ["TopMetal1", 1935.28, 180.0],
    ["TopMetal1", 1980.88, 180.0], ["TopMetal1", 2026.48, 180.0], ["TopMetal1", 2072.08, 180.0],
    ["TopMetal1", 2117.68, 180.0], ["TopMetal1", 2163.28, 180.0], ["TopMetal1", 2208.88, 180.0],
    ["TopMetal1", 2254.48, 180.0], ["TopMetal1", 2300.08, 180.0], ["TopMetal1", 2345.68, 180.0],
    ["TopMetal1", 2391.28, 180.0], ["TopMetal1", 2436.88, 180.0], ["TopMetal1", 2482.48, 180.0],
    ["TopMetal1", 2528.08, 180.0], ["TopMetal1", 2573.68, 180.0], ["TopMetal1", 2619.28, 180.0],
    ["TopMetal1", 2664.88, 180.0], ["TopMetal1", 2710.48, 180.0], ["TopMetal1", 2756.08, 180.0],
    ["TopMetal1", 2801.68, 180.0], ["TopMetal1", 2847.28, 180.0], ["TopMetal1", 2892.88, 180.0],
    ["TopMetal1", 2938.48, 180.0], ["TopMetal1", 2984.08, 180.0], ["TopMetal1", 20.08, 360.0],
    ["TopMetal1", 65.68, 360.0], ["TopMetal1", 111.28, 360.0], ["TopMetal1", 156.88, 360.0],
    ["TopMetal1", 202.48, 360.0], ["TopMetal1", 248.08, 360.0], ["TopMetal1", 293.68, 360.0],
    ["TopMetal1", 339.28, 360.0], ["TopMetal1", 384.88, 360.0], ["TopMetal1", 430.48, 360.0],
    ["TopMetal1", 476.08, 360.0], ["TopMetal1", 521.68, 360.0], ["TopMetal1", 567.28, 360.0],
    ["TopMetal1", 612.88, 360.0], ["TopMetal1", 658.48, 360.0], ["TopMetal1", 704.08, 360.0],
    ["TopMetal1", 749.68, 360.0], ["TopMetal1", 795.28, 360.0], ["TopMetal1", 840.88, 360.0],
    ["TopMetal1", 886.48, 360.0], ["TopMetal1", 932.08, 360.0], ["TopMetal1", 977.68, 360.0],
    ["TopMetal1", 1023.28, 360.0], ["TopMetal1", 1068.88, 360.0], ["TopMetal1", 1114.48, 360.0],
    ["TopMetal1", 1160.08, 360.0], ["TopMetal1", 1205.68, 360.0], ["TopMetal1", 1251.28, 360.0],
    ["TopMetal1", 1296.88, 360.0], ["TopMetal1", 1342.48, 360.0], ["TopMetal1", 1388.08, 360.0],
    ["TopMetal1", 1433.68, 360.0], ["TopMetal1", 1479.28, 360.0], ["TopMetal1", 1524.88, 360.0],
    ["TopMetal1", 1570.48, 360.0], ["TopMetal1", 1616.08, 360.0], ["TopMetal1", 1661.68, 360.0],
    ["TopMetal1", 1707.28, 360.0], ["TopMetal1", 1752.88, 360.0], ["TopMetal1", 1798.48, 360.0],
    ["TopMetal1", 1844.08, 360.0], ["TopMetal1", 1889.68, 360.0], ["TopMetal1", 1935.28, 360.0],
    ["TopMetal1", 1980.88, 360.0], ["TopMetal1", 2026.48, 360.0], ["TopMetal1", 2072.08, 360.0],
    ["TopMetal1", 2117.68, 360.0], ["TopMetal1", 2163.28, 360.0], ["TopMetal1", 2208.88, 360.0],
    ["TopMetal1", 2254.48, 360.0], ["TopMetal1", 2300.08, 360.0], ["TopMetal1", 2345.68, 360.0],
    ["TopMetal1", 2391.28, 360.0], ["TopMetal1", 2436.88, 360.0], ["TopMetal1", 2482.48, 360.0],
    ["TopMetal1", 2528.08, 360.0], ["TopMetal1", 2573.68, 360.0], ["TopMetal1", 2619.28, 360.0],
    ["TopMetal1", 2664.88, 360.0], ["TopMetal1", 2710.48, 360.0], ["TopMetal1", 2756.08, 360.0],
    ["TopMetal1", 2801.68, 360.0], ["TopMetal1", 2847.28, 360.0], ["TopMetal1", 2892.88, 360.0],
    ["TopMetal1", 2938.48, 360.0], ["TopMetal1", 2984.08, 360.0], ["TopMetal1", 20.08, 540.0],
    ["TopMetal1", 65.68, 540.0], ["TopMetal1", 111.28, 540.0], ["TopMetal1", 156.88, 540.0],
    ["TopMetal1", 202.48, 540.0], ["TopMetal1", 248.08, 540.0], ["TopMetal1", 293.68, 540.0],
    ["TopMetal1", 339.28, 540.0], ["TopMetal1", 384.88, 540.0], ["TopMetal1", 430.48, 540.0],
    ["TopMetal1", 476.08, 540.0], ["TopMetal1", 521.68, 540.0], ["TopMetal1", 567.28, 540.0],
    ["TopMetal1", 612.88, 540.0], ["TopMetal1", 658.48, 540.0], ["TopMetal1", 704.08, 540.0],
    ["TopMetal1", 749.68, 540.0], ["TopMetal1", 795.28, 540.0], ["TopMetal1", 840.88, 540.0],
    ["TopMetal1", 886.48, 540.0], ["TopMetal1", 932.08, 540.0], ["TopMetal1", 977.68, 540.0],
    ["TopMetal1", 1023.28, 540.0], ["TopMetal1", 1068.88, 540.0], ["TopMetal1", 1114.48, 540.0],
    ["TopMetal1", 1160.08, 540.0], ["TopMetal1", 1205.68, 540.0], ["TopMetal1", 1251.28, 540.0],
    ["TopMetal1", 1296.88, 540.0], ["TopMetal1", 1342.48, 540.0], ["TopMetal1", 1388.08, 540.0],
    ["TopMetal1", 1433.68, 540.0], ["TopMetal1", 1479.28, 540.0], ["TopMetal1", 1524.88, 540.0],
    ["TopMetal1", 1570.48, 540.0], ["TopMetal1", 1616.08, 540.0], ["TopMetal1", 1661.68, 540.0],
    ["TopMetal1", 1707.28, 540.0], ["TopMetal1", 1752.88, 540.0], ["TopMetal1", 1798.48, 540.0],
    ["TopMetal1", 1844.08, 540.0], ["TopMetal1", 1889.68, 540.0], ["TopMetal1", 1935.28, 540.0],
    ["TopMetal1", 1980.88, 540.0], ["TopMetal1", 2026.48, 540.0], ["TopMetal1", 2072.08, 540.0],
    ["TopMetal1", 2117.68, 540.0], ["TopMetal1", 2163.28, 540.0], ["TopMetal1", 2208.88, 540.0],
    ["TopMetal1", 2254.48, 540.0], ["TopMetal1", 2300.08, 540.0], ["TopMetal1", 2345.68, 540.0],
    ["TopMetal1", 2391.28, 540.0], ["TopMetal1", 2436.88, 540.0], ["TopMetal1", 2482.48, 540.0],
    ["TopMetal1", 2528.08, 540.0], ["TopMetal1", 2573.68, 540.0], ["TopMetal1", 2619.28, 540.0],
    ["TopMetal1", 2664.88, 540.0], ["TopMetal1", 2710.48, 540.0], ["TopMetal1", 2756.08, 540.0],
    ["TopMetal1", 2801.68, 540.0], ["TopMetal1", 2847.28, 540.0], ["TopMetal1", 2892.88, 540.0],
    ["TopMetal1", 2938.48, 540.0], ["TopMetal1", 2984.08, 540.0], ["TopMetal1", 20.08, 720.0],
    ["TopMetal1", 65.68, 720.0], ["TopMetal1", 111.28, 720.0], ["TopMetal1", 156.88, 720.0],
    ["TopMetal1", 202.48, 720.0], ["TopMetal1", 248.08, 720.0], ["TopMetal1", 293.68, 720.0],
    ["TopMetal1", 339.28, 720.0], ["TopMetal1", 384.88, 720.0], ["TopMetal1", 430.48, 720.0],
    ["TopMetal1", 476.08, 720.0], ["TopMetal1", 521.68, 720.0], ["TopMetal1", 567.28, 720.0],
    ["TopMetal1", 612.88, 720.0], ["TopMetal1", 658.48, 720.0], ["TopMetal1", 704.08, 720.0],
    ["TopMetal1", 749.68, 720.0], ["TopMetal1", 795.28, 720.0], ["TopMetal1", 840.88, 720.0],
    ["TopMetal1", 886.48, 720.0], ["TopMetal1", 932.08, 720.0], ["TopMetal1", 977.68, 720.0],
    ["TopMetal1", 1023.28, 720.0], ["TopMetal1", 1068.88, 720.0], ["TopMetal1", 1114.48, 720.0],
    ["TopMetal1", 1160.08, 720.0], ["TopMetal1", 1205.68, 720.0], ["TopMetal1", 1251.28, 720.0],
    ["TopMetal1", 1296.88, 720.0], ["TopMetal1", 1342.48, 720.0], ["TopMetal1", 1388.08, 720.0],
    ["TopMetal1", 1433.68, 720.0], ["TopMetal1", 1479.28, 720.0], ["TopMetal1", 1524.88, 720.0],
    ["TopMetal1", 1570.48, 720.0], ["TopMetal1", 1616.08, 720.0], ["TopMetal1", 1661.68, 720.0],
    ["TopMetal1", 1707.28, 720.0], ["TopMetal1", 1752.88, 720.0], ["TopMetal1", 1798.48, 720.0],
    ["TopMetal1", 1844.08, 720.0], ["TopMetal1", 1889.68, 720.0], ["TopMetal1", 1935.28, 720.0],
    ["TopMetal1", 1980.88, 720.0], ["TopMetal1", 2026.48, 720.0], ["TopMetal1", 2072.08, 720.0],
    ["TopMetal1", 2117.68, 720.0], ["TopMetal1", 2163.28, 720.0], ["TopMetal1", 2208.88, 720.0],
    ["TopMetal1", 2254.48, 720.0], ["TopMetal1", 2300.08, 720.0], ["TopMetal1", 2345.68, 720.0],
    ["TopMetal1", 2391.28, 720.0], ["TopMetal1", 2436.88, 720.0], ["TopMetal1", 2482.48, 720.0],
    ["TopMetal1", 2528.08, 720.0], ["TopMetal1", 2573.68, 720.0], ["TopMetal1", 2619.28, 720.0],
    ["TopMetal1", 2664.88, 720.0], ["TopMetal1", 2710.48, 720.0], ["TopMetal1", 2756.08, 720.0],
    ["TopMetal1", 2801.68, 720.0], ["TopMetal1", 2847.28, 720.0], ["TopMetal1", 2892.88, 720.0],
    ["TopMetal1", 2938.48, 720.0], ["TopMetal1", 2984.08, 720.0]]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by its scan twin and stitches the eight chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through its own domain's two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fe_n"]
modes = ["shift"]
reason = "test_mode passes the raw reset ports to every flop, so that scan shift controls them from the ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_unit.buffer_full*"]
reason = "buffer handoff, full levels from clk_fe into the sequencer's two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.buffer_taken*"]
reason = "buffer handoff, taken levels from clk_core into the input unit's two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_unit.request$*"]
reason = "control request level from clk_fe into the control unit's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_status.acknowledge*"]
reason = "request acknowledge level from clk_core into the input unit's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_fe.sync_stage2*", "u_reset_core.sync_stage2*"]
reason = "peer-in-reset levels, each domain's synchronized reset into a two-stage synchronizer of the other"

[[crossing]]
scheme = "qualified"
from = ["u_input_unit.descriptor*"]
reason = "burst descriptors are held from before full rises until taken is seen, and read only while the synchronized full is high"

[[crossing]]
scheme = "qualified"
from = ["u_input_unit.request_payload*"]
reason = "the request payload is held from before request rises until the acknowledge, and read only while the synchronized request is high"

# COVERAGE
[[coverage.exclude]]
module = "mud_control_status"
text = ["default: begin"]
reason = "request_state has five codes in three bits, and no input leads to the other three"

[[coverage.exclude]]
module = "mud_sequencer"
text = ["default: begin"]
reason = "the sequencer state has eight codes in four bits, and no input leads to the other eight"

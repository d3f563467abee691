include = ["signoff/mardan_mud.limits.toml", "signoff/mardan_mud_power.toml",
    "signoff/mardan_mud_common.toml"]
design = "design.json"

[vars]
grade = "120"
variant = "base"
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/mardan_mud/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mardan_mud/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/mardan_mud/$variant/6_final.gds"

# POWER AND STATIC DROP
# The chip's TopMetal2 straps run east-west over the block, one VDD strap every 180 um with a VSS strap halfway
# between, and meet the block's TopMetal1 straps (4 um wide, 45.6 um pitch) at vias where they cross. Those crossings
# are the feed points: VDD at y = 90, 270, 450 and 630 um, VSS at y = 180, 360, 540 and 720 um, on every strap west
# of x = 3,000 um. The east end's last straps are cut short and move with the core width, so they take none. The
# sources stand in signoff/mardan_mud_power.toml, written from the database's straps by make feed-points. A strap
# between two crossings is loaded evenly, so its own drop is I R / 8. At 100 mW the strap carries 0.29 mA over a
# 180 um segment of 0.95 ohm (0.021 ohm a square), which is 0.03 mV, so the 36 mV budget goes to the rails and vias
# below and the pitch can follow the chip.
[power]
workload = "test=workload"
mode = "func"

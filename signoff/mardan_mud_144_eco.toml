include = ["signoff/mardan_mud_144_eco.limits.toml", "signoff/mardan_mud_power.toml",
    "signoff/mardan_mud_common.toml", "signoff/mardan_mud_eco_common.toml"]
design = "eco/design_144.json"

[vars]
grade = "144"
variant = "eco"
base = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/mardan_mud/eco_spare_synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mardan_mud/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mardan_mud/$variant/6_final.gds"

# POWER AND STATIC DROP
# The ECO keeps the base's grid, so it is fed at the same points.
[power]
workload = "test=workload"
mode = "func"

# FROZEN
# The ECO is a metal-only round on the base's final database: its patch is made of the base's spare cells by rewiring,
# and the DAMPING register is the spare flop that already bears its name on a free leaf of the base's tree and in its
# chain. Every cell keeps its master and place, fill included, so the revision shares every base layer with the base,
# and the grid's top via and metal stay as they are.
[frozen]
start = "build/flow/results/ihp-sg13g2/mardan_mud/$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1"]

# ECO SIZE
# Nothing is added, removed, resized or moved: the change is counted as the spares that it uses.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

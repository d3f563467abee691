# CLOCK TREE
# Leaves of seven sinks stay under the fanout limit of 8 and keep one free sink for the functional ECO's flop.
export CTS_CLUSTER_SIZE = 7
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MUD_FLOW)/tree_prepare.tcl
export POST_CTS_TCL = $(MUD_FLOW)/clock.tcl

# Repair to a 0.1 ns hold margin left SRAM data inputs 0.11 ns short at the slow corner once routed and extracted.
export HOLD_SLACK_MARGIN = 0.2

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(MUD_FLOW)/route_prepare.tcl

# FINISHING
# Decap cells break Metal1 spacing (M1.b) in the kit's deck, so the rows are filled with plain fill cells only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

export MUD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export MUD_FLOW = $(MUD_ROOT)/flow

# DESIGN
export DESIGN_NAME = mardan_mud
export DESIGN_NICKNAME = mardan_mud
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8
export VERILOG_FILES ?= $(addprefix $(MUD_ROOT)/,$(shell python3 -c 'import json; print(*json.load(open("$(MUD_ROOT)/design.json"))["files"])'))

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAMS),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export LOAD_ADDITIONAL_FILES = 0

# Both corners are repaired, and synthesis maps against the slow one.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Case analysis stays out of the flow's constraints, so that scan shift paths are repaired too.
export SDC_FILE = $(MUD_FLOW)/mardan_mud.sdc

# One layout serves both speed grades, so it is built to the faster one and signed off at both.
export MUD_GRADE ?= 144
export ABC_CLOCK_PERIOD_IN_PS := $(shell echo 'source $(MUD_ROOT)/constraints/grade.tcl; puts [expr {round(1000 * $$core_period)}]' | \
    MUD_GRADE=$(MUD_GRADE) tclsh)
$(if $(ABC_CLOCK_PERIOD_IN_PS),,$(error no speed grade $(MUD_GRADE) in constraints/grade.tcl))

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export POST_SYNTH_TCL = $(MUD_FLOW)/synth.tcl

# FLOORPLAN
# The outline was set at RTL freeze by CORE_UTILIZATION 47, CORE_ASPECT_RATIO 0.25 and CORE_MARGIN 10 on that
# synthesized netlist (r08), and is given here as it came out, so that later RTL changes do not move it: with the
# utilization derived again, release 1.1's RTL grew the die to 2,359,300 um2, above its limit (r30).
export DIE_AREA = 0 0 3040.155 775.04
export CORE_AREA = 10.08 11.34 3029.76 763.56
export MAKE_TRACKS = $(MUD_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(MUD_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(MUD_FLOW)/scan_replace.tcl
export MACRO_PLACE_HALO = 40 40
export MACRO_PLACEMENT_TCL = $(MUD_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(MUD_FLOW)/pins.tcl
export TAPCELL_TCL = $(MUD_FLOW)/rows.tcl
export PDN_TCL = $(MUD_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
# The placer weighs timing, because by wirelength alone it left estimator and link registers up to 1 mm from their
# logic, and those wires set the worst routed paths.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MUD_FLOW)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(MUD_FLOW)/place_repair.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Settings from the clock tree on live in their own file, so that changing them reruns only those stages.
include $(MUD_FLOW)/backend.mk

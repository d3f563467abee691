# ECO ROUNDS
# A round starts from a routed base database. The functional ECO copies the changed cones of the ECO's synthesized
# netlist into it, and the repair ECO only repairs timing on sign-off's parasitics. Both write a variant of their own.
BASE_VARIANT ?= base
ECO_VARIANT ?= eco
REPAIR_VARIANT ?= $(BASE_VARIANT)_repair
ECO_DESIGN ?= eco/design.json
ECO_NEIGHBOUR ?= u_control_status.run
ECO_NEW_FLOPS ?= u_control_status.damping*
# The rounds repair setup to 0.15 ns on sign-off's parasitics, which left 0.127 ns at sign-off at 144 MHz (r44).
ECO_SETUP_MARGIN ?= 0.15
# The metal-only round routes and extracts at most this many times while it repairs timing.
ECO_REPAIR_ROUNDS ?= 4
ECO_HOLD_MARGIN ?= 0.05
ECO_SLEW_MARGIN ?= 20
ECO_THREADS ?= 4
# A patch cell takes a spare of its type within this distance, in um, of the place that its connections ask for.
# Raised from 600 um when a patch that copied the whole CONTROL readback cone found no a21oi spare within 600 um of
# the estimate readback registers at the west end. The present patch also fits within 600 um (make eco-spare-check).
ECO_SPARE_REACH ?= 800
# A cone stops at a base net of the same function only if that net is driven within this distance, in um, of the
# register that the cone feeds; farther ones are copied from spares instead.
ECO_REUSE_REACH ?= 800

FLOW_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/mardan_mud
BASE_RESULTS := $(FLOW_RESULTS)/$(BASE_VARIANT)
ECO_RESULTS := $(FLOW_RESULTS)/$(ECO_VARIANT)
ECO_WORK := $(WORK_HOME)/eco
BASE_PARASITICS := $(ECO_WORK)/signoff_$(BASE_VARIANT)
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach name,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist, \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(name)_typ_1p20V_25C.lib)

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(ECO_THREADS)
ECO_OPENROAD = openroad -no_init -no_splash -threads $(ECO_THREADS) -exit

.PHONY: eco-synth eco-spare-synth spare-reserve eco-spare-check eco-patch eco eco-placement eco-repair eco-timing eco-scan-sim check-macros-frozen

# The ECO's RTL is synthesized by the flow's own synthesis into the variant eco_synth.
eco-synth:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth FLOW_VARIANT=eco_synth DESIGN_FILE=$(ECO_DESIGN)

# The ECO's RTL synthesized with its combinational cells restricted to the spare set (flow/spares.py), into the variant
# eco_spare_synth. Flops, latches, clock gates and tie cells stay free, so that registers map as in the base (design
# review, R23). The platform adds its own dont-use cells to the list from the environment.
SPARE_SYNTH_VARIANT ?= eco_spare_synth
SLOW_STDCELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

eco-spare-synth:
	DONT_USE_CELLS="$$(python3 flow/spares.py dont-use $(SLOW_STDCELL_LIB))" $(MAKE) --no-print-directory \
	    -f $(firstword $(MAKEFILE_LIST)) synth FLOW_VARIANT=$(SPARE_SYNTH_VARIANT) DESIGN_FILE=$(ECO_DESIGN)

# The spare reserve (flow/spare_reserve.tcl, committed) is derived from the cones of that synthesis against the base's,
# with the base's synthesized nets as the nets that a cone may reuse, since the routed base does not exist yet.
spare-reserve: $(STAMPS)/synth.$(synth_hash) eco-spare-synth
	mkdir -p $(ECO_WORK)/spare_reserve
	python3 flow/eco_cones.py $(BASE_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/$(SPARE_SYNTH_VARIANT)/1_2_yosys.v \
	    $(ECO_WORK)/spare_reserve/patch.tcl --neighbour $(ECO_NEIGHBOUR) --database-netlist $(BASE_RESULTS)/1_2_yosys.v \
	    --delta $(ECO_LIBERTY) > $(ECO_WORK)/spare_reserve/patch.log
	python3 flow/spares.py reserve $(ECO_WORK)/spare_reserve/patch.log $(ECO_WORK)/spare_reserve/patch.tcl \
	    flow/spare_reserve.tcl

# STAGE STAMPS
# Stamps follow the contents of the base's final files, the ECO's sources and the round's scripts. The base's files
# are hashed only when an ECO target is asked for, because they are large.
ECO_GOALS := eco-patch eco eco-repair eco-placement
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
eco_sources := $(shell python3 -c 'import json; print(*json.load(open("$(ECO_DESIGN)"))["files"])')
# The ECO's design file is left out, so that a change to its bench runs alone does not route the ECO again.
eco_synth_hash := $(call digest,$(eco_sources),$(eco_sources) flow/config.mk flow/synth.tcl flow/mardan_mud.sdc \
	flow/spares.py $(wildcard constraints/func/*.sdc))
base_hash := $(call digest,$(BASE_VARIANT),/dev/null $(wildcard $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.v \
	$(BASE_RESULTS)/1_2_yosys.v))
parasitics_hash := $(call digest,$(base_hash),signoff/mardan_mud.toml signoff/mardan_mud.limits.toml)
patch_hash := $(call digest,$(eco_synth_hash) $(base_hash) $(ECO_NEIGHBOUR) $(ECO_REUSE_REACH),flow/eco_cones.py)
round_files := flow/eco_round.tcl flow/config.mk flow/backend.mk flow/fastroute.tcl flow/mardan_mud.sdc \
	constraints/grade.tcl $(wildcard constraints/func/*.sdc)
metal_files := flow/eco_metal.tcl flow/eco_spares.tcl flow/eco_extract.tcl flow/config.mk flow/backend.mk \
	flow/fastroute.tcl flow/mardan_mud.sdc constraints/grade.tcl $(wildcard constraints/func/*.sdc)
eco_hash := $(call digest,$(patch_hash) $(parasitics_hash) $(MUD_GRADE) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) \
	$(ECO_SPARE_REACH) $(ECO_REPAIR_ROUNDS),$(metal_files))
placement_hash := $(call digest,$(patch_hash) $(parasitics_hash) $(MUD_GRADE) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) \
	$(ECO_SLEW_MARGIN),$(round_files) flow/eco_patch.tcl)
repair_hash := $(call digest,$(parasitics_hash) $(MUD_GRADE) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN),$(round_files))

# SIGN-OFF PARASITICS OF THE BASE
$(WORK_HOME)/stamps/$(BASE_VARIANT)/eco_parasitics.$(parasitics_hash):
	test -f $(BASE_RESULTS)/6_final.odb || { echo "no $(BASE_RESULTS)/6_final.odb: build the base first"; exit 1; }
	rm -f $(WORK_HOME)/stamps/$(BASE_VARIANT)/eco_parasitics.*
	signoff run signoff/mardan_mud.toml -D variant=$(BASE_VARIANT) --only parasitics --out $(BASE_PARASITICS)
	mkdir -p $(dir $@) && touch $@

# FUNCTIONAL PATCH
# Registers whose next state differs between the base's synthesized netlist and the ECO's, synthesized on the spare
# set, and their cones. The cones may reuse nets of the base's final database.
eco-patch: $(WORK_HOME)/stamps/$(ECO_VARIANT)/patch.$(patch_hash)

$(WORK_HOME)/stamps/$(ECO_VARIANT)/patch.$(patch_hash):
	test -f $(BASE_RESULTS)/6_final.v || { echo "no $(BASE_RESULTS)/6_final.v: build the base first"; exit 1; }
	rm -f $(WORK_HOME)/stamps/$(ECO_VARIANT)/patch.*
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-spare-synth
	mkdir -p $(ECO_WORK)/$(ECO_VARIANT)
	python3 flow/eco_cones.py $(BASE_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/$(SPARE_SYNTH_VARIANT)/1_2_yosys.v \
	    $(ECO_WORK)/$(ECO_VARIANT)/patch.tcl --neighbour $(ECO_NEIGHBOUR) \
	    --database-netlist $(BASE_RESULTS)/6_final.v --database-def $(BASE_RESULTS)/6_final.def \
	    --reuse-reach $(ECO_REUSE_REACH) --delta $(ECO_LIBERTY) | tee $(ECO_WORK)/$(ECO_VARIANT)/patch.log
	mkdir -p $(dir $@) && touch $@

# ROUNDS
# $(1) variant, $(2) round script, $(3) patch file or nothing, $(4) the variant's synthesized netlist, $(5) the slew
# and capacitance margin in percent, which only the placement patch needs. The round writes 6_1_fill.odb, and the
# flow's own steps report on it and stream it. The netlist is copied in, so that sign-off's equivalence check finds it
# beside the variant's database. The metal-only round writes its setup repair and the patch's slack as estimated and
# as routed to eco_setup.rpt in the variant's reports.
define eco_round
	test "$(1)" != "$(BASE_VARIANT)" || { echo "a round must not write over its base variant $(BASE_VARIANT)"; exit 1; }
	rm -f $(FLOW_RESULTS)/$(1)/6_* $(FLOW_RESULTS)/$(1)/5_1_grt.odb
	mkdir -p $(FLOW_RESULTS)/$(1) && cp $(4) $(FLOW_RESULTS)/$(1)/1_2_yosys.v
	ECO_START=$(BASE_RESULTS)/6_final.odb ECO_PATCH=$(3) ECO_PARASITICS=$(BASE_PARASITICS)/parasitics \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(5) \
	    ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) $(ECO_ORFS) FLOW_VARIANT=$(1) run \
	    RUN_SCRIPT=$(CURDIR)/flow/$(2) RUN_LOG_NAME_STEM=6_eco_round
	cp $(FLOW_RESULTS)/$(1)/6_1_fill.sdc $(FLOW_RESULTS)/$(1)/6_final.sdc
	$(ECO_ORFS) FLOW_VARIANT=$(1) do-6_report
	$(ECO_ORFS) FLOW_VARIANT=$(1) do-gds
endef

# The functional ECO, metal-only: the patch made of the base's spares by rewiring (flow/eco_metal.tcl).
eco: $(WORK_HOME)/stamps/$(ECO_VARIANT)/eco.$(eco_hash)

$(WORK_HOME)/stamps/$(ECO_VARIANT)/eco.$(eco_hash): $(WORK_HOME)/stamps/$(ECO_VARIANT)/patch.$(patch_hash) \
	    $(WORK_HOME)/stamps/$(BASE_VARIANT)/eco_parasitics.$(parasitics_hash)
	rm -f $(WORK_HOME)/stamps/$(ECO_VARIANT)/eco.*
	$(call eco_round,$(ECO_VARIANT),eco_metal.tcl,$(ECO_WORK)/$(ECO_VARIANT)/patch.tcl,$(FLOW_RESULTS)/$(SPARE_SYNTH_VARIANT)/1_2_yosys.v,0)
	mkdir -p $(dir $@) && touch $@

# The functional ECO as a placement change, as in release 1.2: the patch's cells added and legalised, then repaired
# (flow/eco_round.tcl with flow/eco_patch.tcl). Kept as the fallback that the specification names.
eco-placement: $(WORK_HOME)/stamps/$(ECO_VARIANT)/placement.$(placement_hash)

$(WORK_HOME)/stamps/$(ECO_VARIANT)/placement.$(placement_hash): $(WORK_HOME)/stamps/$(ECO_VARIANT)/patch.$(patch_hash) \
	    $(WORK_HOME)/stamps/$(BASE_VARIANT)/eco_parasitics.$(parasitics_hash)
	rm -f $(WORK_HOME)/stamps/$(ECO_VARIANT)/placement.*
	$(call eco_round,$(ECO_VARIANT),eco_round.tcl,$(ECO_WORK)/$(ECO_VARIANT)/patch.tcl,$(FLOW_RESULTS)/$(SPARE_SYNTH_VARIANT)/1_2_yosys.v,$(ECO_SLEW_MARGIN))
	mkdir -p $(dir $@) && touch $@

# The repair ECO: the placement round without a patch, for the base.
eco-repair: $(WORK_HOME)/stamps/$(REPAIR_VARIANT)/repair.$(repair_hash)

$(WORK_HOME)/stamps/$(REPAIR_VARIANT)/repair.$(repair_hash): \
	    $(WORK_HOME)/stamps/$(BASE_VARIANT)/eco_parasitics.$(parasitics_hash)
	rm -f $(WORK_HOME)/stamps/$(REPAIR_VARIANT)/repair.*
	$(call eco_round,$(REPAIR_VARIANT),eco_round.tcl,,$(BASE_RESULTS)/1_2_yosys.v,0)
	mkdir -p $(dir $@) && touch $@
endif

# CHECKS AND REPORTS
# Timing of a round's final database on the flow's extraction, at the slow and fast corners: the A1 to A1P stage, the
# worst paths through the cells that the round added and, after a metal-only round, the endpoints of its final table.
ROUND_VARIANT ?= $(ECO_VARIANT)

eco-timing:
	mkdir -p $(ECO_WORK)/$(ROUND_VARIANT)
	for corner in slow fast; do \
	    MUD_ROOT=$(CURDIR) MODE=func TREE=1 CORNER=$$corner PLACED=$(FLOW_RESULTS)/$(ROUND_VARIANT)/6_final.odb \
	    START=$(BASE_RESULTS)/6_final.odb SPEF=$(FLOW_RESULTS)/$(ROUND_VARIANT)/6_final.spef \
	    SETUP_REPORT=$(WORK_HOME)/reports/ihp-sg13g2/mardan_mud/$(ROUND_VARIANT)/eco_setup.rpt $(ECO_OPENROAD) \
	    -log $(ECO_WORK)/$(ROUND_VARIANT)/timing_$$corner.log flow/eco_timing.tcl || exit 1; \
	done

# Every chain shifts with the base's lengths: the DAMPING register is a spare that the base's chains already hold.
eco-scan-sim:
	mkdir -p $(ECO_WORK)/$(ECO_VARIANT)
	echo "read_db $(ECO_RESULTS)/6_final.odb; write_verilog $(ECO_WORK)/$(ECO_VARIANT)/6_final_scan.v" \
	    > $(ECO_WORK)/$(ECO_VARIANT)/scan_netlist.tcl
	$(ECO_OPENROAD) $(ECO_WORK)/$(ECO_VARIANT)/scan_netlist.tcl
	bash scripts/scan_shift_sim.sh $(ECO_WORK)/$(ECO_VARIANT)/6_final_scan.v \
	    $(WORK_HOME)/scan/$(ECO_VARIANT)

# The patch's assignment to the base's spares alone, without routing; ECO_SPARE_EXCLUDE="spare_damping_*" cuts the
# reserve short and must make it fail.
ECO_SPARE_EXCLUDE ?=
eco-spare-check:
	MUD_ROOT=$(CURDIR) START=$(BASE_RESULTS)/6_final.odb ECO_PATCH=$(ECO_WORK)/$(ECO_VARIANT)/patch.tcl \
	    ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_SPARE_EXCLUDE="$(ECO_SPARE_EXCLUDE)" $(ECO_OPENROAD) \
	    scripts/eco_spare_check.tcl

# Macro names, masters, places and orientations equal in both databases.
FROZEN_START ?= $(BASE_RESULTS)/6_final.odb
FROZEN_FINAL ?= $(ECO_RESULTS)/6_final.odb

check-macros-frozen:
	START=$(FROZEN_START) FINAL=$(FROZEN_FINAL) $(ECO_OPENROAD) scripts/check_macros_frozen.tcl

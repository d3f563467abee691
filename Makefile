FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_VARIANT ?= base
export MUD_GRADE ?= 144
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/mardan_mud/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/mardan_mud/$(FLOW_VARIANT)
STAMPS := $(WORK_HOME)/stamps/$(FLOW_VARIANT)
DESIGN_FILE ?= design.json
VERILOG_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_FILE)"))["files"])')

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) VERILOG_FILES="$(abspath $(VERILOG_FILES))"
OPENROAD = openroad -no_init -no_splash -threads 8 -exit

PHONY_CI = ci-model ci-four-state ci-four-state-eco ci-payload ci-macro-inputs ci-signoff-eco
.PHONY: all synth floorplan place cts check-clock-tree scan-sim grt check-congestion route final gds signoff signoff-eco $(PHONY_CI) ci ci-signoff ci-flow ci-checks ci-early check-floorplan timing early clean-flow \
	ci-signoff-144 ci-signoff-144-eco grade-designs ci-grade-designs long-paths check-macro-inputs
all: place

# STAGE STAMPS
# A stage reruns when the hash of its own inputs or of the stage before it changes. File dates are never read.
digest = $(firstword $(shell (echo $(1); cat $(2)) | sha256sum))

# A synthesis restricted to the spare set (make/eco.mk) gives its dont-use list in the environment.
synth_hash := $(call digest,$(DONT_USE_CELLS) $(MUD_GRADE),$(DESIGN_FILE) $(VERILOG_FILES) flow/config.mk flow/synth.tcl flow/mardan_mud.sdc \
	constraints/grade.tcl $(wildcard constraints/func/*.sdc))
floorplan_hash := $(call digest,$(synth_hash),flow/config.mk flow/tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl \
	flow/macros.tcl flow/pins.tcl flow/rows.tcl flow/pdn.tcl)
global_place_hash := $(call digest,$(floorplan_hash),flow/config.mk flow/backend.mk flow/macro_edge.tcl \
	flow/macro_edge_stage.tcl flow/global_place_post.tcl flow/spares.tcl flow/spare_reserve.tcl flow/scan_stitch.tcl)
place_hash := $(call digest,$(global_place_hash),flow/place_repair.tcl)
cts_hash := $(call digest,$(place_hash),flow/backend.mk flow/tree_prepare.tcl flow/clock.tcl flow/sram_leads.tcl)
grt_hash := $(call digest,$(cts_hash),flow/route_prepare.tcl)
route_hash := $(call digest,$(grt_hash),)
final_hash := $(call digest,$(route_hash),)

# SYNTHESIS
synth: $(STAMPS)/synth.$(synth_hash)

$(STAMPS)/synth.$(synth_hash):
	rm -f $(STAMPS)/synth.*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	awk '$$3 == "cells" && !total {total = $$1} $$3 ~ /^sg13g2_(buf|tie)/ {skip += $$1} \
	    END {printf "logic cells %d (cells %d, buffers and ties %d)\n", total - skip, total, skip}' \
	    $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_cells.txt
	mkdir -p $(STAMPS) && touch $@

# FLOORPLAN
# Scan flops, macro rows, pins, cut rows and the power grid, each saved as its own database.
floorplan: $(STAMPS)/floorplan.$(floorplan_hash)

$(STAMPS)/floorplan.$(floorplan_hash): $(STAMPS)/synth.$(synth_hash)
	rm -f $(STAMPS)/floorplan.*
	$(ORFS) do-floorplan
	touch $@

# PLACEMENT
place: $(STAMPS)/place.$(place_hash)

# The pins are placed with the floorplan, so the stock pin placement step is replaced by the SRAM edge cells: read
# registers at their DOUT pins and shared tie cells.
$(STAMPS)/global_place.$(global_place_hash): $(STAMPS)/floorplan.$(floorplan_hash)
	rm -f $(STAMPS)/global_place.*
	$(ORFS) do-3_1_place_gp_skip_io
	MUD_ROOT=$(CURDIR) RESULTS=$(RESULTS) $(OPENROAD) -log $(REPORTS)/macro_edge.log flow/macro_edge_stage.tcl
	$(ORFS) do-3_3_place_gp
	touch $@

$(STAMPS)/place.$(place_hash): $(STAMPS)/global_place.$(global_place_hash)
	rm -f $(STAMPS)/place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# CLOCK TREE
cts: $(STAMPS)/cts.$(cts_hash)

$(STAMPS)/cts.$(cts_hash): $(STAMPS)/place.$(place_hash)
	rm -f $(STAMPS)/cts.*
	$(ORFS) do-cts
	touch $@

# Clock fanout and slew at the slow corner, a free leaf for each DAMPING copy, and each SRAM read port clocked ahead of
# its read registers by its least lead.
CLOCKED ?= $(RESULTS)/4_cts.odb

check-clock-tree:
	MUD_ROOT=$(CURDIR) MODE=func PLACED=$(CLOCKED) LEAF_FLOP="$(LEAF_FLOP)" $(OPENROAD) -log $(REPORTS)/check_clock_tree.log \
	    scripts/check_clock_tree.tcl

# GLOBAL ROUTE
grt: $(STAMPS)/grt.$(grt_hash)

$(STAMPS)/grt.$(grt_hash): $(STAMPS)/cts.$(cts_hash)
	rm -f $(STAMPS)/grt.*
	$(ORFS) do-5_1_grt
	touch $@

# No gcell edge beside a macro over 90% used, and every SRAM signal pin reached. The heat map that holds the usage is
# filled only in a GUI session, which runs offscreen.
ROUTED ?= $(RESULTS)/5_1_grt.odb

check-congestion:
	QT_QPA_PLATFORM=offscreen MUD_ROOT=$(CURDIR) ROUTED=$(ROUTED) REPORTS=$(REPORTS) $(OPENROAD) \
	    -log $(REPORTS)/check_congestion.log scripts/check_congestion.tcl

# DETAILED ROUTE
# Antenna repair runs inside the router's step, and plain fill cells close the rows.
route: $(STAMPS)/route.$(route_hash)

$(STAMPS)/route.$(route_hash): $(STAMPS)/grt.$(grt_hash)
	rm -f $(STAMPS)/route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# FINAL DATABASE AND GDS
# The GDS is streamed from the final database, 6_final.odb, by way of its DEF.
final: $(STAMPS)/final.$(final_hash)
gds: final

$(STAMPS)/final.$(final_hash): $(STAMPS)/route.$(route_hash)
	rm -f $(STAMPS)/final.*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	touch $@

# SIGN-OFF
# Everything from synthesis to the GDS is rebuilt where its inputs changed, and a repair round on sign-off's own
# parasitics takes the last picoseconds (the flow's extraction reads up to 0.25 ns more setup slack than sign-off's on
# the longest lane paths). The repaired database is the base revision, judged in full by the command and by the
# project's own checks of the tree, the global route and the chains. Every part runs, and any failure fails the target.
# The one layout is judged at both speed grades, side by side, each run's output in build/signoff/NAME.log. The
# hand-off views of both revisions (make views) are written beside the ECO revision's sign-off, into build/views.log.
SIGNED_VARIANT = $(FLOW_VARIANT)_repair

# $(1) and $(2) the two configurations, $(3) their -D settings, $(4) the project's own checks that run meanwhile.
# SIGNOFF_OPTIONS=--record renews runs/signoff.csv after a change that moves the figures.
define signoff_grades
	mkdir -p build/signoff; \
	signoff run signoff/$(1).toml $(3) $(SIGNOFF_OPTIONS) > build/signoff/$(1).log 2>&1 & first=$$!; \
	signoff run signoff/$(2).toml $(3) $(SIGNOFF_OPTIONS) > build/signoff/$(2).log 2>&1 & second=$$!; \
	$(4) \
	wait $$first || status=1; wait $$second || status=1; \
	for name in $(1) $(2); do echo "=== signoff run signoff/$$name.toml"; grep -v '^        ' build/signoff/$$name.log; done;
endef

signoff: $(STAMPS)/final.$(final_hash)
	@status=0; \
	$(MAKE) --no-print-directory eco-repair BASE_VARIANT=$(FLOW_VARIANT) REPAIR_VARIANT=$(SIGNED_VARIANT) || exit 1; \
	$(call signoff_grades,mardan_mud_144,mardan_mud,-D variant=$(SIGNED_VARIANT), \
	$(MAKE) --no-print-directory check-clock-tree LEAF_FLOP="$(ECO_NEW_FLOPS)" \
	    CLOCKED=$(WORK_HOME)/results/ihp-sg13g2/mardan_mud/$(SIGNED_VARIANT)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-congestion || status=1; \
	$(MAKE) --no-print-directory scan-sim FLOW_VARIANT=$(SIGNED_VARIANT) || status=1; \
	$(MAKE) --no-print-directory check-macro-inputs FLOW_VARIANT=$(SIGNED_VARIANT) || status=1; \
	$(MAKE) --no-print-directory eco BASE_VARIANT=$(SIGNED_VARIANT) ECO_VARIANT=$(ECO_VARIANT) || status=1;) \
	$(MAKE) --no-print-directory views FLOW_VARIANT=$(SIGNED_VARIANT) ECO_VARIANT=$(ECO_VARIANT) > build/views.log 2>&1 & views=$$!; \
	$(MAKE) --no-print-directory signoff-eco FLOW_VARIANT=$(SIGNED_VARIANT) || status=1; \
	if wait $$views; then echo "=== views of $(SIGNED_VARIANT) and $(ECO_VARIANT): written"; \
	else echo "=== views of $(SIGNED_VARIANT) and $(ECO_VARIANT): FAILED (build/views.log)"; status=1; fi; \
	exit $$status

# The ECO revision is a metal-only round on this base's final database: the patch is made of the base's spares by
# rewiring, and nothing is placed again. It is judged by its own configuration, which proves the shared base layers,
# with the DAMPING spare's leaf, the chains, the frozen macros and the pin orders checked by the project's own
# scripts, and the congestion limit checked on the global route taken after the round's incremental route.
signoff-eco:
	@status=0; \
	$(MAKE) --no-print-directory eco BASE_VARIANT=$(FLOW_VARIANT) ECO_VARIANT=$(ECO_VARIANT) || exit 1; \
	$(call signoff_grades,mardan_mud_144_eco,mardan_mud_eco,-D variant=$(ECO_VARIANT) -D base=$(FLOW_VARIANT), \
	$(MAKE) --no-print-directory check-clock-tree FLOW_VARIANT=$(ECO_VARIANT) LEAF_FLOP="$(ECO_NEW_FLOPS)" \
	    CLOCKED=$(WORK_HOME)/results/ihp-sg13g2/mardan_mud/$(ECO_VARIANT)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory eco-scan-sim BASE_VARIANT=$(FLOW_VARIANT) ECO_VARIANT=$(ECO_VARIANT) || status=1; \
	$(MAKE) --no-print-directory check-macro-inputs FLOW_VARIANT=$(ECO_VARIANT) || status=1; \
	$(MAKE) --no-print-directory check-macros-frozen BASE_VARIANT=$(FLOW_VARIANT) ECO_VARIANT=$(ECO_VARIANT) || status=1; \
	$(MAKE) --no-print-directory check-pin-order ECO_VARIANT=$(ECO_VARIANT) || status=1; \
	$(MAKE) --no-print-directory check-congestion FLOW_VARIANT=$(ECO_VARIANT) \
	    ROUTED=$(WORK_HOME)/results/ihp-sg13g2/mardan_mud/$(ECO_VARIANT)/5_1_grt.odb || status=1;) \
	exit $$status

# Shift through all eight chains of a final netlist that the flow or a round has written.
scan-sim:
	test -f $(RESULTS)/6_final.odb || { echo "no $(RESULTS)/6_final.odb"; exit 1; }
	mkdir -p $(REPORTS)
	echo "read_db $(RESULTS)/6_final.odb; write_verilog $(RESULTS)/6_final_scan.v" > $(REPORTS)/scan_netlist.tcl
	$(OPENROAD) $(REPORTS)/scan_netlist.tcl
	bash scripts/scan_shift_sim.sh $(RESULTS)/6_final_scan.v $(WORK_HOME)/scan/$(FLOW_VARIANT)

# CI
# The model's tests, sign-off's checks of the sources, the four-state reset simulation, and the flow through
# global placement with its own checks and sign-off's early run on that database.
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_CHECKS_144 ?= lock,design,bench,mutants,coverage

# Four groups run side by side, each part of a group in turn. The flow's parts share one build and stay together.
CI_GROUP_flow = ci-payload ci-macro-inputs ci-early ci-lanes8-144
CI_GROUP_checks = ci-signoff ci-signoff-eco
CI_GROUP_grade = ci-signoff-144 ci-signoff-144-eco
CI_GROUP_benches = ci-model ci-grade-designs ci-four-state ci-four-state-eco ci-lanes8 ci-estimate-access ci-estimate-access-eco
CI_GROUPS = flow checks grade benches

# Every part runs even when an earlier one fails, so that one landing shows all of its faults.
ci:
	@rm -rf build/ci && mkdir -p build/ci; \
	for group in $(CI_GROUPS); do $(MAKE) --no-print-directory ci-group-$$group > build/ci/$$group.log 2>&1 & done; \
	wait; \
	for group in $(CI_GROUPS); do echo "=== CI GROUP $$group"; cat build/ci/$$group.log; done; \
	passed=$$(cat build/ci/*.log | grep -c '^CI PART .* passed$$'); failed=$$(cat build/ci/*.log | grep -c '^CI PART .* FAILED$$'); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(foreach group,$(CI_GROUPS),$(CI_GROUP_$(group))))

ci-group-%:
	@for part in $(CI_GROUP_$*); do \
	    if $(MAKE) --no-print-directory $$part; then echo "CI PART $$part passed"; else echo "CI PART $$part FAILED"; fi; \
	done

ci-model:
	python3 -m pytest -q tests/test_model.py tests/test_macro_inputs.py

ci-four-state:
	bash scripts/four_state_sim.sh

ci-four-state-eco:
	bash scripts/four_state_sim.sh eco/design.json

# The ECO's damping bit needs the request payload flop of bit 1 in the synthesized netlist.
ci-payload: $(STAMPS)/synth.$(synth_hash)
	python3 scripts/check_payload_flop.py $(RESULTS)/1_2_yosys.v

# Every SRAM input straight from a register or a tie, and no enable from a register output that rises in reset.
MACRO_NAMES = $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_FILE)"))["macros"])')
MACRO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach name,$(MACRO_NAMES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(name)_typ_1p20V_25C.lib)

ci-macro-inputs: $(STAMPS)/synth.$(synth_hash)
	python3 scripts/check_macro_inputs.py $(RESULTS)/1_2_yosys.v $(addprefix --liberty ,$(MACRO_LIBERTY))

# The same on a final database, through the hold and repair buffers in front of the pins.
check-macro-inputs:
	test -f $(RESULTS)/6_final.odb || { echo "no $(RESULTS)/6_final.odb"; exit 1; }
	mkdir -p $(REPORTS)
	echo "read_db $(RESULTS)/6_final.odb; write_verilog $(RESULTS)/6_final_macro_inputs.v" > $(REPORTS)/macro_inputs_netlist.tcl
	$(OPENROAD) $(REPORTS)/macro_inputs_netlist.tcl
	python3 scripts/check_macro_inputs.py $(RESULTS)/6_final_macro_inputs.v --through-buffers \
	    $(addprefix --liberty ,$(MACRO_LIBERTY))

ci-signoff:
	signoff run signoff/mardan_mud.toml --only $(CI_CHECKS)

ci-signoff-eco:
	signoff run signoff/mardan_mud_eco.toml --only $(CI_CHECKS) --out build/signoff/mardan_mud_eco_ci

ci-signoff-144:
	signoff run signoff/mardan_mud_144.toml --only $(CI_CHECKS_144) --out build/signoff/mardan_mud_144_ci

ci-signoff-144-eco:
	signoff run signoff/mardan_mud_144_eco.toml --only $(CI_CHECKS_144) --out build/signoff/mardan_mud_144_eco_ci

# The 144 MHz design files are written from the 120 MHz ones by scripts/grade_design.py (make grade-designs).
GRADE_DESIGNS = design.json:design_144.json eco/design.json:eco/design_144.json

grade-designs:
	for pair in $(GRADE_DESIGNS); do python3 scripts/grade_design.py $${pair%%:*} $${pair##*:} --grade 144 || exit 1; done

ci-grade-designs:
	for pair in $(GRADE_DESIGNS); do python3 scripts/grade_design.py $${pair%%:*} $${pair##*:} --grade 144 --check || exit 1; done

ci-flow: $(STAMPS)/global_place.$(global_place_hash)
	$(MAKE) --no-print-directory ci-checks PLACED=$(RESULTS)/3_3_place_gp.odb

ci-early: ci-flow
	signoff run signoff/mardan_mud.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/mardan_mud_early

PLACED ?= $(RESULTS)/3_place.odb

ci-checks:
	python3 scripts/sram_leads.py --check
	for mode in func shift; do \
	    MUD_ROOT=$(CURDIR) MODE=$$mode PLACED=$(PLACED) $(OPENROAD) -log $(REPORTS)/ci_checks_$$mode.log flow/ci_checks.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan PLACED=$(PLACED)

check-floorplan:
	MUD_ROOT=$(CURDIR) RESULTS=$(RESULTS) PLACED=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

# REPORTS
timing: $(STAMPS)/place.$(place_hash)
	MUD_ROOT=$(CURDIR) MODE=func PLACED=$(PLACED) $(OPENROAD) -log $(REPORTS)/place_timing.log flow/timing.tcl

# Setup paths with less than LONG_PATH_SHARE of the clk_core period to spare, by the registers at both ends.
LONG_PATH_SHARE ?= 0.05

long-paths: $(STAMPS)/place.$(place_hash)
	MUD_ROOT=$(CURDIR) MODE=func PLACED=$(PLACED) SHARE=$(LONG_PATH_SHARE) $(OPENROAD) -log $(REPORTS)/long_paths.log \
	    scripts/long_paths.tcl

early: $(STAMPS)/place.$(place_hash)
	signoff run signoff/mardan_mud.toml --early $(PLACED)

clean-flow:
	rm -rf $(WORK_HOME)/results/ihp-sg13g2/mardan_mud/$(FLOW_VARIANT) $(WORK_HOME)/logs/ihp-sg13g2/mardan_mud/$(FLOW_VARIANT) \
	    $(WORK_HOME)/reports/ihp-sg13g2/mardan_mud/$(FLOW_VARIANT) $(WORK_HOME)/objects/ihp-sg13g2/mardan_mud/$(FLOW_VARIANT) \
	    $(STAMPS)

# BENCH BUILDS, HAND-OFF AND ECO
include make/bench.mk make/views.mk make/handoff.mk
include make/eco.mk

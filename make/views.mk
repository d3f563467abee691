# HAND-OFF VIEWS
# GDS, abstract, Liberty, netlists, SPEF and port constraints of one routed variant, read from its final database.
VIEWS := build/views/$(FLOW_VARIANT)
VIEW_CONFIG ?= signoff/mardan_mud_common.toml
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift
# One layout serves both speed grades, so each mode's port constraints come at both. The Liberty views are timed
# with the faster grade's.
VIEW_GRADES = 144 120
VIEW_LIBERTY_GRADE = 144
VIEW_FILES = gds/mardan_mud.gds lef/mardan_mud.lef netlist/mardan_mud.v netlist/mardan_mud_power.v \
	$(foreach corner,$(VIEW_CORNERS),lib/mardan_mud_$(corner).lib spef/mardan_mud_$(corner).spef) \
	$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),sdc/mardan_mud_$(grade)_$(mode).sdc))
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

VIEW_ODB = $(RESULTS)/6_final.odb
VIEW_GDS = $(RESULTS)/6_final.gds
VIEW_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEW_CELL_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

# The SRAM views are the flow's own. Their fast corner is characterised at -55 C, the cells' at -40 C.
flow_setting = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f flow/config.mk \
	--eval 'show: ; @echo $$($(1))' show)
VIEW_SRAM_LIBS_slow_1p08V_125C = $(call flow_setting,ADDITIONAL_SLOW_LIBS)
VIEW_SRAM_LIBS_typ_1p20V_25C = $(call flow_setting,ADDITIONAL_TYP_LIBS)
VIEW_SRAM_LIBS_fast_1p32V_m40C = $(call flow_setting,ADDITIONAL_FAST_LIBS)

.PHONY: views variant-views
variant-views: $(VIEWS)/manifest.txt

# Both revisions: the base of FLOW_VARIANT and the ECO of ECO_VARIANT.
views:
	$(MAKE) --no-print-directory variant-views FLOW_VARIANT=$(FLOW_VARIANT)
	$(MAKE) --no-print-directory variant-views FLOW_VARIANT=$(ECO_VARIANT)

# Views are only read from a finished layout, never built here.
$(VIEW_ODB) $(VIEW_GDS):
	@echo "views: $@ is missing; variant $(FLOW_VARIANT) needs a finished layout" >&2
	@exit 1

$(VIEW_RCX_RULES):
	@echo "views: extraction rules $@ are missing" >&2
	@exit 1

# GDS
$(VIEWS)/gds/mardan_mud.gds: $(VIEW_GDS)
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
$(VIEWS)/lef/mardan_mud.lef $(VIEWS)/netlist/mardan_mud.v $(VIEWS)/netlist/mardan_mud_power.v &: \
	    $(VIEW_ODB) flow/views/abstract.tcl
	mkdir -p $(VIEWS)/lef $(VIEWS)/netlist $(VIEWS)/logs
	ODB=$(VIEW_ODB) LEF=$(VIEWS)/lef/mardan_mud.lef NETLIST=$(VIEWS)/netlist/mardan_mud.v \
	    POWER_NETLIST=$(VIEWS)/netlist/mardan_mud_power.v \
	    $(VIEWS_OPENROAD) -log $(VIEWS)/logs/abstract.log flow/views/abstract.tcl

# PORT CONSTRAINTS
$(VIEWS)/sdc/mardan_mud_%.sdc: flow/views/port_sdc.tcl $(VIEW_CONFIG) constraints/grade.tcl $(wildcard constraints/*/*.sdc)
	mkdir -p $(@D)
	MUD_GRADE=$(firstword $(subst _, ,$*)) tclsh flow/views/port_sdc.tcl $(VIEW_CONFIG) $(lastword $(subst _, ,$*)) $@

# PARASITICS
# The platform has one set of extraction rules. As at sign-off's corners, the slow view takes its capacitance times
# 1.12, the fast view times 0.88 and the typical view as extracted, so the three files differ as the corners do.
VIEW_CAP_SCALE_slow_1p08V_125C = 1.12
VIEW_CAP_SCALE_typ_1p20V_25C = 1.0
VIEW_CAP_SCALE_fast_1p32V_m40C = 0.88

$(VIEWS)/spef/mardan_mud_%.spef: $(VIEW_ODB) $(VIEW_RCX_RULES) flow/views/extract.tcl
	mkdir -p $(@D) $(VIEWS)/logs
	test -n "$(VIEW_CAP_SCALE_$*)" || { echo "views: no capacitance scale for corner $*" >&2; exit 1; }
	ODB=$(VIEW_ODB) RCX_RULES=$(VIEW_RCX_RULES) SPEF=$@ CAP_SCALE=$(VIEW_CAP_SCALE_$*) $(VIEWS_OPENROAD) \
	    -log $(VIEWS)/logs/extract_$*.log flow/views/extract.tcl

# LIBERTY
# Each corner is written in a session of its own, from the functional constraints, which set no driving cell.
$(VIEWS)/lib/mardan_mud_%.lib: $(VIEW_ODB) $(VIEWS)/sdc/mardan_mud_$(VIEW_LIBERTY_GRADE)_func.sdc $(VIEWS)/spef/mardan_mud_%.spef \
	    flow/views/liberty.tcl
	mkdir -p $(@D) $(VIEWS)/logs
	test -n "$(VIEW_SRAM_LIBS_$*)" || { echo "views: flow/config.mk gives no SRAM Liberty for $*" >&2; exit 1; }
	LIBERTY_FILES="$(VIEW_CELL_LIBS)/sg13g2_stdcell_$*.lib $(VIEW_SRAM_LIBS_$*)" ODB=$(VIEW_ODB) \
	    SDC=$(VIEWS)/sdc/mardan_mud_$(VIEW_LIBERTY_GRADE)_func.sdc SPEF=$(VIEWS)/spef/mardan_mud_$*.spef LIBRARY=mardan_mud_$* \
	    LIBERTY=$@ $(VIEWS_OPENROAD) -log $(VIEWS)/logs/liberty_$*.log flow/views/liberty.tcl

# MANIFEST
$(VIEWS)/manifest.txt: $(addprefix $(VIEWS)/,$(VIEW_FILES)) flow/views/manifest.py
	python3 flow/views/manifest.py $(VIEWS) $(FLOW_VARIANT) $(VIEW_ODB:$(CURDIR)/%=%) $(VIEW_FILES)

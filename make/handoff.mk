# HAND-OFF VIEWS
# Pin orders for the neighbours, the chip's feed points, hold cells by class, and pictures of the placement and the
# global route. They read databases that the flow has written and build nothing.
OPENROAD_VIEW = openroad -no_init -no_splash -threads 4 -exit
FINAL ?= $(RESULTS)/6_final.odb

.PHONY: pin-order check-pin-order feed-points count-hold-cells unit-picture congestion-picture clock-arrivals hold-gap \
	trunk-spacing spare-picture spare-power

# PIN ORDERS
PIN_DIR ?= pins

pin-order:
	FINAL=$(FINAL) PIN_DIR=$(PIN_DIR) VARIANT=$(FLOW_VARIANT) $(OPENROAD_VIEW) scripts/pin_order.tcl

# The ECO revision keeps every pin of the base revision, so its orders are written afresh and compared with pins/.
ECO_VARIANT ?= eco
ECO_FINAL ?= $(WORK_HOME)/results/ihp-sg13g2/mardan_mud/$(ECO_VARIANT)/6_final.odb
ECO_PIN_DIR ?= $(CURDIR)/build/pins/$(ECO_VARIANT)

check-pin-order:
	rm -rf $(ECO_PIN_DIR)
	FINAL=$(ECO_FINAL) PIN_DIR=$(ECO_PIN_DIR) VARIANT=$(ECO_VARIANT) $(OPENROAD_VIEW) scripts/pin_order.tcl
	python3 scripts/check_pin_order.py pins $(ECO_PIN_DIR)

# FEED POINTS
# The chip's TopMetal2 straps, as y offsets from the block's south edge. The east end's straps move with the core
# width and are not fed.
FEED_PITCH ?= 180
FEED_VDD_OFFSET ?= 90
FEED_VSS_OFFSET ?= 180
FEED_WEST_OF ?= 3000
POWER_FILE ?= signoff/mardan_mud_power.toml

feed-points:
	FINAL=$(FINAL) VARIANT=$(FLOW_VARIANT) POWER_FILE=$(POWER_FILE) FEED_PITCH=$(FEED_PITCH) \
	    FEED_VDD_OFFSET=$(FEED_VDD_OFFSET) FEED_VSS_OFFSET=$(FEED_VSS_OFFSET) FEED_WEST_OF=$(FEED_WEST_OF) \
	    $(OPENROAD_VIEW) scripts/feed_points.tcl
	signoff validate signoff/mardan_mud.toml

# HOLD CELLS
count-hold-cells:
	FINAL=$(FINAL) $(OPENROAD_VIEW) scripts/count_hold_cells.tcl

# PICTURES
PICTURE_WIDTH ?= 2000
PLACED_PICTURE ?= $(RESULTS)/3_place.odb
UNIT_PNG ?= $(REPORTS)/unit_picture.png
CONGESTION_PNG ?= $(REPORTS)/congestion_picture.png

unit-picture:
	mkdir -p $(dir $(UNIT_PNG))
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(PLACED_PICTURE) VARIANT=$(FLOW_VARIANT) WIDTH=$(PICTURE_WIDTH) PNG=$(UNIT_PNG) \
	    $(OPENROAD_VIEW) scripts/unit_picture.tcl

# Spare cells, free and used, with the base cells that a metal-only ECO left unused (UNUSED_LIST).
SPARE_PNG ?= $(REPORTS)/spare_picture.png
SPARE_DB ?= $(RESULTS)/6_final.odb
UNUSED_LIST ?=

spare-picture:
	mkdir -p $(dir $(SPARE_PNG))
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(SPARE_DB) VARIANT=$(FLOW_VARIANT) WIDTH=$(PICTURE_WIDTH) PNG=$(SPARE_PNG) \
	    UNUSED_LIST=$(UNUSED_LIST) $(OPENROAD_VIEW) scripts/spare_picture.tcl

# The spares' share of sign-off's workload power, from its per-instance power of a run (SIGNOFF_OUT). The spare
# flops' clock pins are charged at the grade of that run's configuration: 6.944 ns for a *_144* folder, else 8.333.
SIGNOFF_OUT ?= build/signoff/mardan_mud
SPARE_PERIOD ?= $(if $(findstring _144,$(notdir $(SIGNOFF_OUT))),6.944,8.333)
spare-power:
	python3 scripts/spare_power.py $(SIGNOFF_OUT)/power/instances.tsv \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --period $(SPARE_PERIOD)

congestion-picture:
	mkdir -p $(dir $(CONGESTION_PNG))
	QT_QPA_PLATFORM=offscreen ROUTED=$(ROUTED) VARIANT=$(FLOW_VARIANT) WIDTH=$(PICTURE_WIDTH) PNG=$(CONGESTION_PNG) \
	    $(OPENROAD_VIEW) scripts/congestion_picture.tcl

# CLOCK TREE AND HOLD FIGURES
# Clock arrival by gate group, of the SRAM clock pins and over all clk_core registers, at the slow corner: on the
# placement estimate, or on sign-off's parasitics when ARRIVAL_SPEF names its slow SPEF.
ARRIVAL_DB ?= $(FINAL)
ARRIVAL_SPEF ?=

clock-arrivals:
	MUD_ROOT=$(CURDIR) MODE=func TREE=1 PLACED=$(ARRIVAL_DB) $(if $(ARRIVAL_SPEF),SPEF=$(ARRIVAL_SPEF)) \
	    $(OPENROAD_VIEW) scripts/clock_arrivals.tcl

# The gap between the flow's hold estimate and sign-off's extraction on a routed database, at both corners, from
# the parasitics of a sign-off run (GAP_PARASITICS is its parasitics folder).
GAP_PARASITICS ?= build/signoff/mardan_mud/parasitics

hold-gap:
	for corner in slow fast; do \
	    spef=$$(ls $(GAP_PARASITICS)/$${corner}_*.spef) || exit 1; \
	    MUD_ROOT=$(CURDIR) MODE=func CORNER=$$corner TREE=1 PLACED=$(FINAL) SPEF=$$spef $(OPENROAD_VIEW) \
	        scripts/hold_gap.tcl || exit 1; \
	done

# The trunk's stage delay and slew against its spacing, from the slow-corner Liberty.
trunk-spacing:
	python3 scripts/trunk_spacing.py $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

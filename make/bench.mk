# OWN BENCH BUILDS
# Two checks need what the sign-off bench may not do: the design built with LANES 8, and checks bound into the
# estimate macros and the top. Both builds take the sign-off bench with the RTL of BENCH_DESIGN, so that the ECO
# revision runs with BENCH_DESIGN=eco/design.json, and both bind the pass schedule check
# (tb/mud_pass_schedule_check.sv), whose final line each run must print.
BENCH_DESIGN ?= design.json
BENCH_PERIOD = $(shell python3 -c 'import json, sys; print(*(clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk_core"))' $(BENCH_DESIGN))
BENCH_WORK := $(CURDIR)/build/bench
BENCH_FILES = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(BENCH_DESIGN))
BENCH_RUNS = $(shell python3 -c 'import json, sys; print(*(",".join(run.split()) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN))
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_BIND := bind RM_IHPSG13_1P_64x64_c2_bm_bist mud_estimate_access_check u_access_check (.clock (A_CLK), \
    .enable (A_MEN), .write_enable (A_WEN), .read_enable (A_REN), .address (A_ADDR)); \
    bind mardan_mud mud_pass_schedule_check u_pass_schedule_check (.clock (clk_core), .reset_n (rst_core_n), \
    .ap_valid ({ap1_valid, ap0_valid}), .ap_ready ({ap1_ready, ap0_ready}), .ex_valid ({ex1_valid, ex0_valid}), \
    .ex_ready ({ex1_ready, ex0_ready}), .ex_last ({ex1_last, ex0_last}), .ex_final ({ex1_final, ex0_final}));
BENCH_CHECKS := tb/mud_pass_schedule_check.sv

.PHONY: ci-lanes8 ci-estimate-access ci-estimate-access-eco

# Bench build in folder $(1) from bench file $(2), with the access and pass schedule checks bound. The model's C++
# is compiled without optimization, because compiling takes far longer than the runs.
define bench_build
	rm -rf $(1)
	mkdir -p $(1)
	echo '$(BENCH_BIND)' > $(1)/bind.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    --top-module mardan_mud_tb --Mdir $(1)/obj -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    $(BENCH_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	    $(BENCH_SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(BENCH_CELLS)/sg13g2_udp.v \
	    $(BENCH_CELLS)/sg13g2_stdcell.v $(BENCH_FILES) $(2) $(BENCH_CHECKS) $(1)/bind.sv > $(1)/build.log 2>&1 \
	    || { grep -A4 '%Error' $(1)/build.log; exit 1; }
endef

# LANES 8
# Four 512-symbol bursts of three passes, with every extrinsic LLR checked, the block time of each burst held to
# the schedule's window at two cycles a symbol, and the largest to the figure below for the bench's clk_core period.
# The channelizer paces the bursts on clk_fe, so the faster grade counts one cycle more.
LANES8_BURST_CYCLES_8.333 = 2826
LANES8_BURST_CYCLES_6.944 = 2827
LANES8_BURST_CYCLES ?= $(LANES8_BURST_CYCLES_$(BENCH_PERIOD))

.PHONY: ci-lanes8-144
ci-lanes8-144:
	$(MAKE) --no-print-directory ci-lanes8 BENCH_DESIGN=design_144.json

LANES8_WORK = $(BENCH_WORK)/lanes8_$(BENCH_PERIOD)

ci-lanes8:
	test -n "$(LANES8_BURST_CYCLES)" || { echo "no LANES 8 burst figure for a $(BENCH_PERIOD) ns clk_core"; exit 1; }
	$(call bench_build,$(LANES8_WORK),$(LANES8_WORK)_tb/mardan_mud_tb.sv)
	$(LANES8_WORK)/obj/bench +test=lanes8 +lanes=8 +burst_cycles=$(LANES8_BURST_CYCLES) +period_ns=$(BENCH_PERIOD) \
	    > $(LANES8_WORK)/lanes8.log 2>&1 || true
	grep -v '^- ' $(LANES8_WORK)/lanes8.log
	grep -qx 'BENCH PASS' $(LANES8_WORK)/lanes8.log
	grep -q '^PASS SCHEDULE judged [1-9]' $(LANES8_WORK)/lanes8.log

# The sign-off bench instantiates the design with its default LANES, so its copy here sets 8.
$(LANES8_WORK)_tb/mardan_mud_tb.sv: tb/mardan_mud_tb.sv
	mkdir -p $(@D)
	sed 's/^  mardan_mud dut (/  mardan_mud #(.LANES(8)) dut (/' $< > $@
	grep -q 'LANES(8)) dut' $@

ci-lanes8: $(LANES8_WORK)_tb/mardan_mud_tb.sv

# ESTIMATE BUFFER ACCESS AND PASS SCHEDULE
# Every run of BENCH_DESIGN's bench with the access check bound into both estimate macros and the pass schedule
# check into the top, and one more. Seed 108 of the random run asks for ESTIMATE in a cycle in which the estimator
# writes, which no sign-off run does, so that a readback granted beside a write shows as a read in a write cycle.
# The runs together must judge at least one pass.
ACCESS_RUNS = $(BENCH_RUNS) +test=random,+seed=108
ACCESS_WORK ?= $(BENCH_WORK)/access

ci-estimate-access-eco:
	$(MAKE) --no-print-directory ci-estimate-access BENCH_DESIGN=eco/design.json ACCESS_WORK=$(BENCH_WORK)/access_eco

ci-estimate-access:
	$(call bench_build,$(ACCESS_WORK),tb/mardan_mud_tb.sv)
	@status=0; judged=0; \
	for run in $(ACCESS_RUNS); do \
	    log=$(ACCESS_WORK)/$$(echo $$run | tr -d '+').log; \
	    $(ACCESS_WORK)/obj/bench $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    passes=$$(sed -n 's/^PASS SCHEDULE judged \([0-9]*\) .*/\1/p' $$log); \
	    if grep -qx 'BENCH PASS' $$log && test -n "$$passes"; then echo "$$run passed, $$(grep '^PASS SCHEDULE' $$log)"; \
	    else echo "$$run FAILED"; grep -m 3 'ERROR' $$log; grep '^PASS SCHEDULE' $$log || echo "no pass schedule line"; status=1; fi; \
	    judged=$$((judged + $${passes:-0})); \
	done; \
	echo "pass schedule: $$judged passes judged over the runs"; \
	test $$judged -gt 0 || status=1; \
	exit $$status

# the bench on the patched copy, built as sign-off builds it: from the project's root, with the sources,
# bench files, include folders and runs of the design file
ECO1_SIM_DIR := $(ECO1_BUILD)/sim
ECO1_DESIGN := designs/bombarral.json
eco1_design = $(shell python3 -c "import json; d = json.load(open('$(ECO1_DESIGN)')); print(' '.join($(1)))")
ECO1_CHIP_FILES = $(call eco1_design,d['files'])
ECO1_BENCH_FILES = $(call eco1_design,d['bench']['files'])
ECO1_BENCH_INC = $(call eco1_design,d['bench']['inc'])
ECO1_RUNS = $(call eco1_design,run.split('=')[1] for run in d['bench']['plusargs'])

# Verilator looks for every file, not only includes, in the include folders first, so a relative path such as
# rtl/port/rx_mac.sv would be taken from the copy. Every path is therefore given from the root.
define eco1_bench
	@mkdir -p $(1)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		--top-module bombarral_tb -Mdir $(1) $(addprefix -I$(ROOT)/,$(ECO1_BENCH_INC)) \
		$(addprefix -v ,$(KIT_MODELS)) $(2) $(addprefix $(ROOT)/,$(3) $(ECO1_BENCH_FILES)) >$(1)/verilator.log 2>&1 \
		|| { tail -n 30 $(1)/verilator.log; exit 1; }
endef

$(ECO1_SIM_DIR)/verilator/Vbombarral_tb: $(SRC)/patched $(ECO1_DESIGN)
	$(call eco1_bench,$(@D),,$(ECO1_CHIP_FILES))

.PHONY: eco1-sim eco1-xcheck

eco1-sim: $(ECO1_SIM_DIR)/verilator/Vbombarral_tb ## every run of the ECO's bench on the patched RTL; each must end in BENCH PASS
	@failed=0; for run in $(ECO1_RUNS); do \
		start=$$(date +%s.%N); \
		$(ECO1_SIM_DIR)/verilator/Vbombarral_tb +test=$$run +period_ns=$(CORE_PERIOD) >$(ECO1_SIM_DIR)/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(ECO1_SIM_DIR)/$$run.log | tail -n 1); \
		printf '%-12s %-40s %6.1f s\n' $$run "$$last" $$(echo "$$(date +%s.%N) - $$start" | bc); \
		[ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	grep -h '^FIGURE' $(ECO1_SIM_DIR)/workload.log; \
	echo "eco1-sim: $$(( $(words $(ECO1_RUNS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $(words $(ECO1_RUNS)) -gt 0 ]

# xcheck's bench ties test_mode and scan_en low and needs no change; it runs in the copy, so that its relative
# path to tb/xcheck_tb.sv finds the copy's
eco1-xcheck: $(SRC)/patched ## four-state run of the patched RTL from an unknown start: no control output unknown after reset
	cd $(SRC) && $(ROOT)/tools/xcheck.sh $(ECO1_SIM_DIR)/xcheck $(KIT_MODELS) -- $(addprefix $(ROOT)/,$(ECO1_CHIP_FILES))

# Sign-off measures line and branch coverage of this design and no toggles, so clock_gate's toggles are counted
# here. The bench is built again with toggle coverage in clock_gate alone, and every run writes its own counts.
ECO1_TOGGLE_DIR := $(ECO1_SIM_DIR)/toggles
ECO1_TOGGLE_OFF := libs.ref rtl/port/ rtl/chip/ rtl/swcore/ model/ tb/ bombarral_pkg.sv synchronizer.sv reset_mux.sv \
	reset_sync.sv clock_mux.sv

$(ECO1_TOGGLE_DIR)/gates_only.vlt: mk/eco1_sim.mk
	@mkdir -p $(@D)
	@printf '`verilator_config\n' >$@
	@for pattern in $(ECO1_TOGGLE_OFF); do printf 'coverage_off -file "*%s*"\n' $$pattern >>$@; done

$(ECO1_TOGGLE_DIR)/verilator/Vbombarral_tb: $(SRC)/patched $(ECO1_DESIGN) $(ECO1_TOGGLE_DIR)/gates_only.vlt
	$(call eco1_bench,$(@D),--coverage-toggle $(ECO1_TOGGLE_DIR)/gates_only.vlt,$(ECO1_CHIP_FILES))

$(ECO1_TOGGLE_DIR)/runs.done: $(ECO1_TOGGLE_DIR)/verilator/Vbombarral_tb
	@rm -f $(ECO1_TOGGLE_DIR)/*.dat $@
	@for run in $(ECO1_RUNS); do \
		$(<) +test=$$run +period_ns=$(CORE_PERIOD) +verilator+coverage+file+$(ECO1_TOGGLE_DIR)/$$run.dat \
			>$(ECO1_TOGGLE_DIR)/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(ECO1_TOGGLE_DIR)/$$run.log | tail -n 1); \
		[ "$$last" = "BENCH PASS" ] || { echo "$$run: $$last"; exit 1; }; \
	done
	@touch $@

# Each of the eight points (clk, enable, test_enable and gated_clk, rising and falling) must be hit. Verilator
# sums a module's instances into one count, as sign-off counts them as one, so test_enable's rises are the number
# of gates times the pulses of scan_en.
define eco1_gate_toggles
awk -F'\001' '/v_toggle\/clock_gate/ { \
		point = $$0; sub(/.*\001o\002/, "", point); sub(/[\001\047].*/, "", point); \
		count = $$0; sub(/.* /, "", count); \
		hits[point] += count } \
	END { \
		for (point in hits) { points++; printf "%-18s %d\n", point, hits[point]; if (hits[point] == 0) missed++ } \
		if (points != 8 || missed) { \
			printf "FAIL clock_gate toggles: %d of 8 points seen, %d of them never hit\n", points, missed; exit 1 } \
		print "PASS clock_gate toggles: all 8 points hit" }' $(1) </dev/null
endef

.PHONY: eco1-gate-toggles eco1-gate-toggles-fault

eco1-gate-toggles: $(ECO1_TOGGLE_DIR)/runs.done ## every port bit of clock_gate rises and falls over the ECO's bench runs
	@$(call eco1_gate_toggles,$(wildcard $(ECO1_TOGGLE_DIR)/*.dat))

# fault case: the counts of every run but workload, the one run that raises scan_en
eco1-gate-toggles-fault: $(ECO1_TOGGLE_DIR)/runs.done ## the toggle check must fail without the run that raises scan_en
	@if $(call eco1_gate_toggles,$(filter-out %/workload.dat,$(wildcard $(ECO1_TOGGLE_DIR)/*.dat))); then \
		echo "the toggle check passed without the run that raises scan_en"; exit 1; fi

# the 125 MHz grade's layouts and whole runs, and the folders of its own checks
G125_PARTITION_BUILD := $(BUILD)/swcore_125
G125_CHIP_BUILD := $(BUILD)/bombarral_125
G125_PARTITION_SIGNOFF := $(BUILD)/signoff/swcore_125
G125_CHIP_SIGNOFF := $(BUILD)/signoff/bombarral_125
G125_CHIP_CONFIG := signoff/bombarral_125.toml
G125_CHECKS := $(BUILD)/grade125/checks
G125_FLAT := $(BUILD)/flat_timing_125
G125_VIEW_MATCH := $(BUILD)/view_match_125
G125_FILL := $(BUILD)/fill_coupling_125
G125_DOC := $(BUILD)/doc_figures_125
G125_HANDOFF := $(BUILD)/handoff_125
G125_CHIP_SDC := constraints/bombarral_board.sdc $(foreach mode,func shift bist,constraints/grade125/bombarral_125_$(mode).sdc)
G125_PARTITION_SDC := constraints/swcore_common.sdc $(foreach mode,func shift bist,constraints/grade125/swcore_125_$(mode).sdc)

# the variables of the release's checks, pointed at the grade
G125_CHECK_ENV := CHECK_CHIP_DEF=$(G125_CHIP_BUILD)/final.def CHECK_PARTITION_DEF=$(G125_PARTITION_BUILD)/final.def \
	CHECK_PARTITION_LEF=$(G125_PARTITION_BUILD)/views/swcore.lef \
	ECO1_GATES_swcore=$(G125_PARTITION_BUILD)/final.def ECO1_GATES_bombarral=$(G125_CHIP_BUILD)/final.def \
	ECO1_GATES_PARTITION_LEF=$(G125_PARTITION_BUILD)/views/swcore.lef \
	FLAT_BUILD=$(G125_FLAT) FLAT_RUN=$(G125_FLAT)/run \
	FLAT_CHIP_NETLIST=$(G125_CHIP_BUILD)/final.v FLAT_PARTITION_NETLIST=$(G125_PARTITION_BUILD)/final.v \
	FLAT_CHIP_SPEF_DIR=$(G125_CHIP_SIGNOFF)/parasitics FLAT_PARTITION_SPEF_DIR=$(G125_PARTITION_SIGNOFF)/parasitics \
	FLAT_SIGNOFF_TIMING=$(G125_CHIP_SIGNOFF)/timing FLAT_PARTITION_SIGNOFF_TIMING=$(G125_PARTITION_SIGNOFF)/timing \
	FLAT_SIGNOFF_CONFIG=$(G125_CHIP_CONFIG) \
	$(foreach mode,func shift bist,FLAT_SDC_$(mode)=constraints/grade125/bombarral_125_$(mode).sdc) \
	VIEW_MATCH_BUILD=$(G125_VIEW_MATCH) VIEW_MATCH_RUN=$(G125_VIEW_MATCH)/run VIEW_MATCH_VIEWS=$(G125_PARTITION_BUILD)/views \
	VIEW_MATCH_UNLOADED=test_mode \
	FILL_BUILD=$(G125_FILL) FILL_INPUTS=$(G125_FILL)/inputs FILL_OUT=$(G125_FILL)/run \
	FILL_CHIP_SIGNOFF=$(G125_CHIP_SIGNOFF) FILL_PARTITION_SIGNOFF=$(G125_PARTITION_SIGNOFF) \
	FILL_CHIP_BUILD=$(G125_CHIP_BUILD) PATH_PICTURE_LEF=$(G125_PARTITION_BUILD)/views/swcore.lef \
	IR_PARTITION_DIR=$(G125_PARTITION_SIGNOFF) IR_CHIP_DIR=$(G125_CHIP_SIGNOFF) \
	DOC_BUILD=$(G125_DOC) DOC_CHIP_SIGNOFF=$(G125_CHIP_SIGNOFF) DOC_PARTITION_SIGNOFF=$(G125_PARTITION_SIGNOFF) \
	DOC_CHIP_ODB=$(G125_CHIP_BUILD)/final.odb DOC_PARTITION_ODB=$(G125_PARTITION_BUILD)/final.odb \
	DOC_CHIP_BUILD=$(G125_CHIP_BUILD) DOC_PARTITION_BUILD=$(G125_PARTITION_BUILD)

# The release's checks that take every input from a variable run as they are. Some write to a fixed folder
# (build/checks, build/power_checks, build/eco1/checks), which make's command line overrides with the grade's
G125_WRAPPED := flat-timing view-match fill-coupling check-utilization check-keepout check-ir-sum check-current-density \
	doc-figures
G125_FOLDERS = CHECKS_BUILD=$(G125_CHECKS) POWER_CHECKS_BUILD=$(G125_CHECKS) ECO1_CHECKS=$(G125_CHECKS)

.PHONY: $(addprefix grade125-,$(G125_WRAPPED)) grade125-check-gates
$(addprefix grade125-,$(G125_WRAPPED)): grade125-%:
	@$(MAKE) --no-print-directory $* $(G125_CHECK_ENV) $(G125_FOLDERS)

grade125-check-gates: ## every clock gate of the grade's final layouts takes its test enable from scan_en, through buffers alone
	@$(MAKE) --no-print-directory eco1-check-gates $(G125_CHECK_ENV) $(G125_FOLDERS)
grade125-flat-timing: ## flat timing of the grade's chip and partition in every mode and corner, with the grade's SDC
grade125-view-match: ## the grade's partition views against flat timing of both levels, pin by pin
grade125-fill-coupling: ## fill capacitance of the grade's nets, and flat timing with it
grade125-check-utilization: ## flat utilization of the grade's final layouts against the outline's target
grade125-check-keepout: ## no cell, wire or via of the grade's final chip in the keep-out
grade125-check-ir-sum: ## summed IR drop of the grade's partition and chip, from their whole runs
grade125-check-current-density: ## current density of the grade's supply grids, from their whole runs
grade125-doc-figures: ## the documents' figures on the grade's final layouts and whole runs

# eco1-check-gates-fault on the grade's partition
G125_LEFT_BEHIND := $(G125_CHECKS)/left_behind
.PHONY: grade125-check-gates-fault
grade125-check-gates-fault: TOOL_THREADS = 1
grade125-check-gates-fault: ## the gate check must fail on the grade's partition with one gate left on test_mode
	@rm -rf $(G125_LEFT_BEHIND) && mkdir -p $(G125_LEFT_BEHIND)
	@cd $(ROOT) && GATE_FAULT_LAYOUT=$(G125_PARTITION_BUILD)/final.def GATE_FAULT_COPY=$(G125_LEFT_BEHIND)/swcore.def \
	  $(PNR_RUN) -log $(G125_LEFT_BEHIND)/plant.log tests/cases/eco1_gate_left_behind.tcl > /dev/null 2>&1 \
	  || { tail -5 $(G125_LEFT_BEHIND)/plant.log; exit 1; }
	@grep -E '^(left behind|SCE moved)' $(G125_LEFT_BEHIND)/plant.log
	@cd $(ROOT); gate=$$(sed -n 's/^left behind: //p' $(G125_LEFT_BEHIND)/plant.log); \
	  if { $(call eco1_gates,swcore,$(G125_LEFT_BEHIND)/swcore.def,$(ECO1_GATES_LEF_swcore),$(G125_LEFT_BEHIND)/gates_swcore.log); } \
	    > $(G125_LEFT_BEHIND)/gates_swcore.out; then echo "the check passed a gate left on test_mode"; exit 1; fi; \
	  cat $(G125_LEFT_BEHIND)/gates_swcore.out; \
	  grep -qxF "FAIL  swcore gate $$gate: test enable from port test_mode" $(G125_LEFT_BEHIND)/gates_swcore.out \
	  && grep -qE '^FAIL  swcore: 1 of [0-9]+ clock gates' $(G125_LEFT_BEHIND)/gates_swcore.out \
	  || { echo "the check did not name the gate left behind"; exit 1; }

# eco1-scan-shift needs the release's copy of the sources and writes to build/eco1/checks, so the grade runs the
# same script with its own bench copy
G125_OPEN_GATES := $(G125_CHECKS)/scan_open_gates
.PHONY: grade125-scan-shift grade125-scan-shift-fault
grade125-scan-shift grade125-scan-shift-fault: ECO1_SCAN_BENCH = $(G125_SRC)/tb/scan_shift_tb.sv

grade125-scan-shift: $(G125_SRC)/patched ## both scan chains of the grade's final netlists, then a capture in which closed gates hold their registers
	@$(ECO1_SCAN_RUN) $(G125_CHECKS)/scan_shift $(G125_CHIP_BUILD)/final.v $(G125_PARTITION_BUILD)/final.v $(SCAN_MODELS)

# every gate of the grade's partition netlist back on test_mode: the partition's closed gate
# must fail the capture, and nothing else may
grade125-scan-shift-fault: $(G125_SRC)/patched ## the capture must fail on the partition alone when its gates take test_mode
	@rm -rf $(G125_OPEN_GATES) && mkdir -p $(G125_OPEN_GATES)
	@sed '/^ sg13g2_slgcp_1 /,/;$$/s/\.SCE([^)]*)/.SCE(test_mode)/' $(G125_PARTITION_BUILD)/final.v > $(G125_OPEN_GATES)/swcore.v
	@gates=$$(grep -c '^ sg13g2_slgcp_1 ' $(G125_OPEN_GATES)/swcore.v); moved=$$(grep -c '\.SCE(test_mode)' $(G125_OPEN_GATES)/swcore.v); \
	  echo "$$moved of $$gates partition gates moved to test_mode"; test $$gates -gt 0 && test $$moved -eq $$gates
	@$(ECO1_SCAN_RUN) $(G125_OPEN_GATES) $(G125_CHIP_BUILD)/final.v $(G125_OPEN_GATES)/swcore.v $(SCAN_MODELS) \
	  | tee $(G125_OPEN_GATES)/scan_shift.out; \
	  test $${PIPESTATUS[0]} -ne 0 \
	  && grep -q '^scan shift: chain 0 PASS' $(G125_OPEN_GATES)/scan_shift.out \
	  && grep -q '^scan shift: chain 1 PASS' $(G125_OPEN_GATES)/scan_shift.out \
	  && grep -q '^register [0-9]* kept swcore ' $(G125_OPEN_GATES)/capture.txt \
	  && test $$(grep -c '^scan shift: capture FAIL, register [0-9]* in swcore .* must be kept$$' $(G125_OPEN_GATES)/scan_shift.out) \
	    -eq $$(grep -c '^register [0-9]* kept swcore ' $(G125_OPEN_GATES)/capture.txt) \
	  && ! grep -q '^scan shift: capture FAIL, register [0-9]* in bombarral ' $(G125_OPEN_GATES)/scan_shift.out \
	  && ! grep -q '^scan shift: capture FAIL, register .* must be loaded$$' $(G125_OPEN_GATES)/scan_shift.out

# gate_latency.sh takes the bench and model from the folder it runs in; gate-latency-routed runs it from the root,
# on the locked bench at 8.51 ns, into build/scan_sim. The grade's run goes in the grade's copy at 8.0 ns
.PHONY: grade125-gate-latency-routed
grade125-gate-latency-routed: $(G125_SRC)/patched ## the bank-read latency run on the grade's final netlists at 8.0 ns, at most 6 cycles
	@cd $(G125_SRC) && GATE_SIM=$(GATE_SIM_RUN) GATE_SIM_THREADS=$(CHECK_THREADS) $(ROOT)/scripts/gate_latency.sh \
	  $(G125_CHECKS)/gate_latency_routed.txt $(G125_CHIP_BUILD)/final.v $(G125_PARTITION_BUILD)/final.v \
	  $(KIT_MODELS) $(ROOT)/tb/routed_cells.v +period_ns=$(G125_PERIOD)

# the grade's gate counts are the release's, since its RTL has the same clock gates
G125_ENABLE_RUNS = swcore_125:$(G125_PARTITION_SIGNOFF):345 bombarral_125:$(G125_CHIP_SIGNOFF):216
G125_ENABLE_FAULT := $(G125_CHECKS)/enable_fault

.PHONY: grade125-enable-timing grade125-enable-timing-fault
grade125-enable-timing: ## scan_en at the grade's gate test enables in shift, setup and hold at the slow and fast corners
	@mkdir -p $(G125_CHECKS)
	@python3 scripts/enable_timing.py $(G125_ENABLE_RUNS) | tee $(G125_CHECKS)/enable_timing.txt; test $${PIPESTATUS[0]} -eq 0

grade125-enable-timing-fault: ## the enable timing must fail when one of the grade's gate test enables is timed from test_mode
	@rm -rf $(G125_ENABLE_FAULT) && mkdir -p $(G125_ENABLE_FAULT)/timing/shift
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  mkdir -p $(G125_ENABLE_FAULT)/timing/shift/$$corner; \
	  sed '0,/^\(slack\tmin\thold\t[^\t]*\t[^\t]*\tu_register_gate\.u_cell\/SCE\t\)scan_en$$/s//\1test_mode/' \
	    $(G125_PARTITION_SIGNOFF)/timing/shift/$$corner/sta.tsv > $(G125_ENABLE_FAULT)/timing/shift/$$corner/sta.tsv; \
	done
	@python3 scripts/enable_timing.py swcore_125:$(G125_ENABLE_FAULT):345 > $(G125_ENABLE_FAULT).log; status=$$?; \
	  grep '^FAIL' $(G125_ENABLE_FAULT).log; \
	  test $$status -ne 0 && grep -q '^FAIL swcore_125 slow_1p08V_125C: u_register_gate.u_cell/SCE hold is timed from test_mode' \
	    $(G125_ENABLE_FAULT).log

# board_timing.py takes its modes and SDC files from --config, which board-timing leaves at signoff/bombarral.toml
G125_BOARD_TIMING := $(G125_CHECKS)/board_timing
.PHONY: grade125-board-timing
grade125-board-timing: BOARD_TIMING_SIGNOFF = $(G125_CHIP_SIGNOFF)
grade125-board-timing: ## RMII, SPI and scan pad timing of the grade's final chip against the board's limits, at each corner
	@mkdir -p $(G125_BOARD_TIMING)
	@cd $(ROOT) && $(BOARD_TIMING) --config $(G125_CHIP_CONFIG) --out $(G125_BOARD_TIMING) \
	  | tee $(G125_BOARD_TIMING)/board_timing.log; test $${PIPESTATUS[0]} -eq 0

# The grade's RTL differs from the release's in the time base step alone, which no clock gate reads, but its bench
# runs at 8.0 ns against its own model, so clock_gate's toggles are counted again on the grade's copy
G125_TOGGLES := $(G125_CHECKS)/toggles

$(G125_TOGGLES)/gates_only.vlt: mk/eco1_sim.mk
	@mkdir -p $(@D)
	@printf '`verilator_config\n' >$@
	@for pattern in $(ECO1_TOGGLE_OFF); do printf 'coverage_off -file "*%s*"\n' $$pattern >>$@; done

$(G125_TOGGLES)/verilator/Vbombarral_tb: $(G125_SRC)/patched designs/bombarral_125.json $(G125_TOGGLES)/gates_only.vlt
	@mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		--top-module bombarral_tb -Mdir $(@D) --coverage-toggle $(G125_TOGGLES)/gates_only.vlt \
		$(addprefix -I,$(call g125_paths,$(G125_BENCH_INC))) $(addprefix -v ,$(KIT_MODELS)) \
		$(call g125_paths,$(G125_CHIP_FILES) $(G125_BENCH_FILES)) >$(@D)/verilator.log 2>&1 \
		|| { tail -n 30 $(@D)/verilator.log; exit 1; }

$(G125_TOGGLES)/runs.done: $(G125_TOGGLES)/verilator/Vbombarral_tb
	@rm -f $(G125_TOGGLES)/*.dat $@
	@for run in $(G125_RUNS); do \
		$(<) +test=$$run +period_ns=$(G125_PERIOD) +verilator+coverage+file+$(G125_TOGGLES)/$$run.dat \
			>$(G125_TOGGLES)/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(G125_TOGGLES)/$$run.log | tail -n 1); \
		[ "$$last" = "BENCH PASS" ] || { echo "$$run: $$last"; exit 1; }; \
	done
	@touch $@

.PHONY: grade125-gate-toggles grade125-gate-toggles-fault
grade125-gate-toggles: $(G125_TOGGLES)/runs.done ## every port bit of clock_gate rises and falls over the grade's bench runs at 8.0 ns
	@$(call eco1_gate_toggles,$(wildcard $(G125_TOGGLES)/*.dat))

grade125-gate-toggles-fault: $(G125_TOGGLES)/runs.done ## the toggle check must fail without the grade's run that raises scan_en
	@if $(call eco1_gate_toggles,$(filter-out %/workload.dat,$(wildcard $(G125_TOGGLES)/*.dat))); then \
		echo "the toggle check passed without the run that raises scan_en"; exit 1; fi

# the same checks as the release's on the grade's layouts and both its whole runs
G125_SIGNOFF_SCRIPTS := grade125-check-gates grade125-check-gates-fault grade125-scan-shift grade125-scan-shift-fault \
	grade125-gate-latency-routed grade125-flat-timing grade125-view-match grade125-fill-coupling grade125-check-utilization \
	grade125-check-keepout grade125-check-ir-sum grade125-check-current-density grade125-xcheck grade125-board-timing \
	grade125-doc-figures grade125-enable-timing grade125-enable-timing-fault grade125-gate-toggles grade125-gate-toggles-fault

.PHONY: signoff-scripts-125
signoff-scripts-125: ## the project's own checks on the 125 MHz grade's layouts and their whole sign-off runs
	$(G125_CHECK_ENV) scripts/run_steps.sh $(G125_SIGNOFF_SCRIPTS)

# make handoff with the grade's builds, runs, constraints and read latency, into a folder of its own
.PHONY: handoff-125
handoff-125: ## the grade's GDS, netlists, SPEF, SDC, LEF and Liberty of both levels, the pad map and the routed read latency
	@$(MAKE) --no-print-directory handoff HANDOFF=$(G125_HANDOFF) HANDOFF_CHIP_BUILD=$(G125_CHIP_BUILD) \
	  HANDOFF_PARTITION_BUILD=$(G125_PARTITION_BUILD) HANDOFF_CHIP_SIGNOFF=$(G125_CHIP_SIGNOFF) \
	  HANDOFF_PARTITION_SIGNOFF=$(G125_PARTITION_SIGNOFF) HANDOFF_PARTITION_SDC='$(G125_PARTITION_SDC)' \
	  HANDOFF_CHIP_SDC='$(G125_CHIP_SDC)' HANDOFF_LATENCY=$(G125_CHECKS)/gate_latency_routed.txt

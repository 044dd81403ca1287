# ECO 1's own checks of its layouts and netlists
ECO1_CHECKS := $(BUILD)/eco1/checks

# clock gates' test enables, from the layouts' DEF
ECO1_GATES_LEVELS ?= swcore bombarral
ECO1_GATES_swcore ?= build/swcore_eco1/final.def
ECO1_GATES_bombarral ?= build/bombarral_eco1/final.def
ECO1_GATES_PARTITION_LEF ?= build/swcore_eco1/views/swcore.lef
ECO1_CHIP_LEF = $(BOMBARRAL_LEF) $(BOMBARRAL_PLATFORM)/lef/sg13g2_io.lef $(BOMBARRAL_PLATFORM)/lef/bondpad_70x70.lef
ECO1_GATES_LEF_swcore = $(SWCORE_LEF)
ECO1_GATES_LEF_bombarral = $(ECO1_CHIP_LEF) $(ECO1_GATES_PARTITION_LEF)
ECO1_LEFT_BEHIND := $(ECO1_CHECKS)/left_behind

# level, layout, LEF files, log: prints the counts by root and the verdicts, and fails unless the check passed
eco1_gates = GATES_LEVEL=$(1) GATES_CHECKED=$(2) GATES_LEF='$(3)' $(PNR_RUN) -log $(4) scripts/check_floorplan.tcl \
	  > /dev/null 2>&1; status=$$?; grep -E '^(FAIL|PASS|$(1): )' $(4); \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(4); then echo "FAIL  $(1): the check exited $$status, see $(4)"; fi; \
	  [ $$status -eq 0 ] && grep -q '^PASS' $(4)

.PHONY: eco1-check-gates eco1-check-gates-fault eco1-scan-shift eco1-scan-shift-fault
eco1-check-gates eco1-check-gates-fault: TOOL_THREADS = 1

eco1-check-gates: ## every clock gate of the ECO layouts takes its test enable from scan_en, through buffers alone
	@mkdir -p $(ECO1_CHECKS)
	@cd $(ROOT); failed=0; \
	$(foreach level,$(ECO1_GATES_LEVELS),{ $(call eco1_gates,$(level),$(ECO1_GATES_$(level)),$(ECO1_GATES_LEF_$(level)),$(ECO1_CHECKS)/gates_$(level).log); } || failed=1;) \
	exit $$failed

# The planted copy must fail on exactly the gate left behind. Release 1.1 must fail on every gate at both levels
eco1-check-gates-fault: ## the gate check must fail on a partition with one gate left on test_mode, and on release 1.1
	@rm -rf $(ECO1_LEFT_BEHIND)
	@mkdir -p $(ECO1_LEFT_BEHIND)
	@cd $(ROOT) && GATE_FAULT_LAYOUT=$(ECO1_GATES_swcore) GATE_FAULT_COPY=$(ECO1_LEFT_BEHIND)/swcore.def \
	  $(PNR_RUN) -log $(ECO1_LEFT_BEHIND)/plant.log tests/cases/eco1_gate_left_behind.tcl > /dev/null 2>&1 \
	  || { tail -5 $(ECO1_LEFT_BEHIND)/plant.log; exit 1; }
	@grep -E '^(left behind|SCE moved)' $(ECO1_LEFT_BEHIND)/plant.log
	@cd $(ROOT); gate=$$(sed -n 's/^left behind: //p' $(ECO1_LEFT_BEHIND)/plant.log); \
	  if { $(call eco1_gates,swcore,$(ECO1_LEFT_BEHIND)/swcore.def,$(ECO1_GATES_LEF_swcore),$(ECO1_LEFT_BEHIND)/gates_swcore.log); } \
	    > $(ECO1_LEFT_BEHIND)/gates_swcore.out; then echo "the check passed a gate left on test_mode"; exit 1; fi; \
	  cat $(ECO1_LEFT_BEHIND)/gates_swcore.out; \
	  grep -qxF "FAIL  swcore gate $$gate: test enable from port test_mode" $(ECO1_LEFT_BEHIND)/gates_swcore.out \
	  && grep -qE '^FAIL  swcore: 1 of [0-9]+ clock gates' $(ECO1_LEFT_BEHIND)/gates_swcore.out \
	  || { echo "the check did not name the gate left behind"; exit 1; }
	@cd $(ROOT); \
	  if { $(call eco1_gates,swcore,build/swcore/final.def,$(SWCORE_LEF),$(ECO1_CHECKS)/release_swcore.log); } \
	    > /dev/null; then echo "the check passed release 1.1's partition"; exit 1; fi; \
	  if { $(call eco1_gates,bombarral,build/bombarral/final.def,$(ECO1_CHIP_LEF) $(BOMBARRAL_PARTITION_LEF),$(ECO1_CHECKS)/release_bombarral.log); } \
	    > /dev/null; then echo "the check passed release 1.1's chip"; exit 1; fi; \
	  grep -hE '^(swcore|bombarral): |^FAIL  (swcore|bombarral):' $(ECO1_CHECKS)/release_swcore.log $(ECO1_CHECKS)/release_bombarral.log; \
	  grep -qE '^FAIL  swcore: ([0-9]+) of \1 clock gates' $(ECO1_CHECKS)/release_swcore.log \
	  && grep -qE '^FAIL  bombarral: ([0-9]+) of \1 clock gates' $(ECO1_CHECKS)/release_bombarral.log \
	  || { echo "release 1.1 has gates on scan_en"; exit 1; }

# the scan shift of the ECO netlists with the patched bench, which adds the capture cycle
ECO1_SCAN_CHIP_NETLIST ?= build/bombarral_eco1/final.v
ECO1_SCAN_PARTITION_NETLIST ?= build/swcore_eco1/final.v
ECO1_SCAN_BENCH ?= $(ECO1_SRC)/tb/scan_shift_tb.sv
ECO1_SCAN_RUN = cd $(ROOT) && GATE_SIM=$(GATE_SIM_RUN) GATE_SIM_THREADS=$(SCAN_THREADS) SCAN_BENCH=$(ECO1_SCAN_BENCH) \
	SCAN_CAPTURE=1 scripts/scan_shift.sh

eco1-scan-shift: $(ECO1_SRC)/patched ## both scan chains of the ECO netlists, then a capture in which closed gates hold their registers
	@$(ECO1_SCAN_RUN) $(ECO1_CHECKS)/scan_shift $(ECO1_SCAN_CHIP_NETLIST) $(ECO1_SCAN_PARTITION_NETLIST) $(SCAN_MODELS)

eco1-scan-shift-fault: $(ECO1_SRC)/patched ## the capture must fail on release 1.1, whose gates are all open with test_mode high
	@mkdir -p $(ECO1_CHECKS)/scan_release
	@$(ECO1_SCAN_RUN) $(ECO1_CHECKS)/scan_release $(SCAN_CHIP_NETLIST) $(SCAN_PARTITION_NETLIST) $(SCAN_MODELS) \
	  | tee $(ECO1_CHECKS)/scan_release/scan_shift.out; \
	  test $${PIPESTATUS[0]} -ne 0 \
	  && grep -q '^scan shift: chain 0 PASS' $(ECO1_CHECKS)/scan_release/scan_shift.out \
	  && grep -q '^scan shift: chain 1 PASS' $(ECO1_CHECKS)/scan_release/scan_shift.out \
	  && grep -q '^register [0-9]* kept ' $(ECO1_CHECKS)/scan_release/capture.txt \
	  && test $$(grep -c '^scan shift: capture FAIL, register .* must be kept$$' $(ECO1_CHECKS)/scan_release/scan_shift.out) \
	    -eq $$(grep -c '^register [0-9]* kept ' $(ECO1_CHECKS)/scan_release/capture.txt) \
	  && ! grep -q '^scan shift: capture FAIL, register .* must be loaded$$' $(ECO1_CHECKS)/scan_release/scan_shift.out

# sign-off's fault case: the gate left behind planted into the partition's ECO DEF of the copy's build
.PHONY: eco1-plant-gate-left-behind eco1-check-gates-placed-fault
eco1-plant-gate-left-behind: ## move one partition gate's test enable back to test_mode in build/swcore_eco1/final.def
	@mkdir -p build/eco1/checks
	$(PNR_RUN) -log build/eco1/checks/plant.log tests/cases/eco1_gate_left_behind.tcl > /dev/null 2>&1 \
	  || { tail -5 build/eco1/checks/plant.log; exit 1; }
	@grep -E '^(left behind|SCE moved)' build/eco1/checks/plant.log

# continuous integration has no ECO layout: the placed release partition, every gate on test_mode, is its bad input
eco1-check-gates-placed-fault: TOOL_THREADS = 1
eco1-check-gates-placed-fault: $(BUILD)/swcore/placed.def ## the gate check must fail on every gate of the placed release partition
	@mkdir -p $(ECO1_CHECKS)
	@cd $(ROOT); \
	  if { $(call eco1_gates,swcore,$(BUILD)/swcore/placed.def,$(SWCORE_LEF),$(ECO1_CHECKS)/placed_swcore.log); } \
	    > /dev/null; then echo "the check passed the placed release partition"; exit 1; fi; \
	  grep -E '^(swcore: |FAIL  swcore:)' $(ECO1_CHECKS)/placed_swcore.log; \
	  grep -qE '^FAIL  swcore: ([0-9]+) of \1 clock gates' $(ECO1_CHECKS)/placed_swcore.log

# the clock gates' test enables from scan_en, on the final layouts and netlists
ECO1_CHECKS := $(BUILD)/eco1/checks

# clock gates' test enables, from the layouts' DEF
ECO1_GATES_LEVELS ?= swcore bombarral
ECO1_GATES_swcore ?= build/swcore/final.def
ECO1_GATES_bombarral ?= build/bombarral/final.def
ECO1_GATES_PARTITION_LEF ?= build/swcore/views/swcore.lef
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

eco1-check-gates: ## every clock gate of the final layouts takes its test enable from scan_en, through buffers alone
	@mkdir -p $(ECO1_CHECKS)
	@cd $(ROOT); failed=0; \
	$(foreach level,$(ECO1_GATES_LEVELS),{ $(call eco1_gates,$(level),$(ECO1_GATES_$(level)),$(ECO1_GATES_LEF_$(level)),$(ECO1_CHECKS)/gates_$(level).log); } || failed=1;) \
	exit $$failed

# the planted copy must fail on exactly the gate left behind
eco1-check-gates-fault: ## the gate check must fail on a partition with one gate left on test_mode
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

# the scan shift of the final netlists with the patched bench, which adds the capture cycle
ECO1_SCAN_CHIP_NETLIST ?= build/bombarral/final.v
ECO1_SCAN_PARTITION_NETLIST ?= build/swcore/final.v
ECO1_SCAN_BENCH ?= $(SRC)/tb/scan_shift_tb.sv
ECO1_SCAN_RUN = cd $(ROOT) && GATE_SIM=$(GATE_SIM_RUN) GATE_SIM_THREADS=$(SCAN_THREADS) SCAN_BENCH=$(ECO1_SCAN_BENCH) \
	SCAN_CAPTURE=1 scripts/scan_shift.sh

eco1-scan-shift: $(SRC)/patched ## both scan chains of the final netlists, then a capture in which closed gates hold their registers
	@$(ECO1_SCAN_RUN) $(ECO1_CHECKS)/scan_shift $(ECO1_SCAN_CHIP_NETLIST) $(ECO1_SCAN_PARTITION_NETLIST) $(SCAN_MODELS)

# every gate of the partition netlist on test_mode, which is held high in shift: the partition's closed gate must
# fail the capture, and nothing else may
ECO1_OPEN_GATES := $(ECO1_CHECKS)/scan_open_gates
eco1-scan-shift-fault: $(SRC)/patched ## the capture must fail on the partition alone when its gates take test_mode
	@rm -rf $(ECO1_OPEN_GATES) && mkdir -p $(ECO1_OPEN_GATES)
	@sed '/^ sg13g2_slgcp_1 /,/;$$/s/\.SCE([^)]*)/.SCE(test_mode)/' $(ECO1_SCAN_PARTITION_NETLIST) > $(ECO1_OPEN_GATES)/swcore.v
	@gates=$$(grep -c '^ sg13g2_slgcp_1 ' $(ECO1_OPEN_GATES)/swcore.v); moved=$$(grep -c '\.SCE(test_mode)' $(ECO1_OPEN_GATES)/swcore.v); \
	  echo "$$moved of $$gates partition gates moved to test_mode"; test $$gates -gt 0 && test $$moved -eq $$gates
	@$(ECO1_SCAN_RUN) $(ECO1_OPEN_GATES) $(ECO1_SCAN_CHIP_NETLIST) $(ECO1_OPEN_GATES)/swcore.v $(SCAN_MODELS) \
	  | tee $(ECO1_OPEN_GATES)/scan_shift.out; \
	  test $${PIPESTATUS[0]} -ne 0 \
	  && grep -q '^scan shift: chain 0 PASS' $(ECO1_OPEN_GATES)/scan_shift.out \
	  && grep -q '^scan shift: chain 1 PASS' $(ECO1_OPEN_GATES)/scan_shift.out \
	  && grep -q '^register [0-9]* kept swcore ' $(ECO1_OPEN_GATES)/capture.txt \
	  && test $$(grep -c '^scan shift: capture FAIL, register [0-9]* in swcore .* must be kept$$' $(ECO1_OPEN_GATES)/scan_shift.out) \
	    -eq $$(grep -c '^register [0-9]* kept swcore ' $(ECO1_OPEN_GATES)/capture.txt) \
	  && ! grep -q '^scan shift: capture FAIL, register [0-9]* in bombarral ' $(ECO1_OPEN_GATES)/scan_shift.out \
	  && ! grep -q '^scan shift: capture FAIL, register .* must be loaded$$' $(ECO1_OPEN_GATES)/scan_shift.out

# continuous integration has no final layout: one gate of the placed partition planted back on test_mode is its
# bad input, and the check must name exactly that gate
ECO1_PLACED_FAULT := $(ECO1_CHECKS)/placed_left_behind
.PHONY: eco1-check-gates-placed-fault
eco1-check-gates-placed-fault: TOOL_THREADS = 1
eco1-check-gates-placed-fault: $(BUILD)/swcore/placed.def ## the gate check must fail on the placed partition with one gate left on test_mode
	@rm -rf $(ECO1_PLACED_FAULT) && mkdir -p $(ECO1_PLACED_FAULT)
	@cd $(ROOT) && GATE_FAULT_LAYOUT=$(BUILD)/swcore/placed.def GATE_FAULT_COPY=$(ECO1_PLACED_FAULT)/swcore.def \
	  $(PNR_RUN) -log $(ECO1_PLACED_FAULT)/plant.log tests/cases/eco1_gate_left_behind.tcl > /dev/null 2>&1 \
	  || { tail -5 $(ECO1_PLACED_FAULT)/plant.log; exit 1; }
	@cd $(ROOT); gate=$$(sed -n 's/^left behind: //p' $(ECO1_PLACED_FAULT)/plant.log); \
	  if { $(call eco1_gates,swcore,$(ECO1_PLACED_FAULT)/swcore.def,$(SWCORE_LEF),$(ECO1_PLACED_FAULT)/gates_swcore.log); } \
	    > $(ECO1_PLACED_FAULT)/gates_swcore.out; then echo "the check passed a gate left on test_mode"; exit 1; fi; \
	  cat $(ECO1_PLACED_FAULT)/gates_swcore.out; \
	  grep -qxF "FAIL  swcore gate $$gate: test enable from port test_mode" $(ECO1_PLACED_FAULT)/gates_swcore.out \
	  && grep -qE '^FAIL  swcore: 1 of [0-9]+ clock gates' $(ECO1_PLACED_FAULT)/gates_swcore.out \
	  || { echo "the check did not name the gate left behind"; exit 1; }

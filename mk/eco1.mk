# Checks of the clock gates' test enables from scan_en, which ECO 1 brought in
ECO1_BUILD := $(BUILD)/eco1

.PHONY: eco1-lint eco1-lint-fault

# An instance pin left open reads 0 in the equivalence check and X in simulation, so every pin of the
# project's own modules must be connected. The kit's pads take their supplies from the ring by abutment
ECO1_LINT_KIT = $(addprefix -v ,$(KIT_MODELS))
ECO1_LINT_ALLOWED := rtl/chip/pad_[a-z]+\.sv:[0-9]+:[0-9]+: Instance has missing pin: '(vdd|vss|iovdd|iovss)'
ECO1_LINT_FILES = $(patsubst $(SRC:$(ROOT)/%=%)/%,%,$(CHIP_FILES))
eco1_lint = mkdir -p $(dir $(2)) && cd $(1) && verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING \
	  -Wwarn-PINNOCONNECT -Wwarn-PINCONNECTEMPTY --top-module bombarral $(ECO1_LINT_KIT) $(ECO1_LINT_FILES) > $(2) 2>&1; \
	  status=$$?; grep -E '^%(Error|Warning-PIN)' $(2) | grep -vE "$(ECO1_LINT_ALLOWED)" | sed 's/^/FAIL /'; \
	  test $$status -eq 0 && test -s $(2) && ! grep -E '^%(Error|Warning-PIN)' $(2) | grep -qvE "$(ECO1_LINT_ALLOWED)"

eco1-lint: $(SRC)/patched ## the patched RTL leaves no instance pin unconnected
	@$(call eco1_lint,$(SRC),$(ECO1_BUILD)/lint.log)
	@echo "PASS every instance pin of the patched RTL is connected"

# fault case: gray_fifo's new scan_en input left open in rx_fifo
eco1-lint-fault: $(SRC)/patched ## the lint must fail when a FIFO leaves its scan_en input open
	@rm -rf $(ECO1_BUILD)/lint_fault && mkdir -p $(ECO1_BUILD)
	@cp -r $(SRC) $(ECO1_BUILD)/lint_fault
	@patch -p1 -s -d $(ECO1_BUILD)/lint_fault < tests/cases/eco1_open_scan_en.patch
	@if $(call eco1_lint,$(ECO1_BUILD)/lint_fault,$(ECO1_BUILD)/lint_fault.log); then \
	  echo "lint passed an open scan_en"; exit 1; fi
	@grep -q "^%Warning-PIN.*rx_fifo.sv.*scan_en" $(ECO1_BUILD)/lint_fault.log \
	  || { echo "the lint failed, but not on the open scan_en"; exit 1; }

# shift-mode setup and hold of scan_en at every clock gate's test enable, from both levels' whole runs
ECO1_ENABLE_RUNS := swcore:build/signoff/swcore:345 bombarral:build/signoff/bombarral:216

.PHONY: eco1-enable-timing eco1-enable-timing-fault
eco1-enable-timing: ## scan_en at the gates' test enables in shift, setup and hold at the slow and fast corners, from sign-off's tables
	@mkdir -p $(ECO1_BUILD)
	@python3 scripts/enable_timing.py $(ECO1_ENABLE_RUNS) | tee $(ECO1_BUILD)/enable_timing.txt; test $${PIPESTATUS[0]} -eq 0

# fault case: one gate's test enable timed from test_mode, as if the ECO had left it behind
eco1-enable-timing-fault: ## the enable timing must fail when a gate's test enable is timed from test_mode
	@rm -rf $(ECO1_BUILD)/enable_fault && mkdir -p $(ECO1_BUILD)/enable_fault/timing/shift
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  mkdir -p $(ECO1_BUILD)/enable_fault/timing/shift/$$corner; \
	  sed '0,/^\(slack\tmin\thold\t[^\t]*\t[^\t]*\tu_register_gate\.u_cell\/SCE\t\)scan_en$$/s//\1test_mode/' \
	    build/signoff/swcore/timing/shift/$$corner/sta.tsv > $(ECO1_BUILD)/enable_fault/timing/shift/$$corner/sta.tsv; \
	done
	@python3 scripts/enable_timing.py swcore:$(ECO1_BUILD)/enable_fault:345 > $(ECO1_BUILD)/enable_fault.log; status=$$?; \
	  grep '^FAIL' $(ECO1_BUILD)/enable_fault.log; \
	  test $$status -ne 0 && grep -q '^FAIL swcore slow_1p08V_125C: u_register_gate.u_cell/SCE hold is timed from test_mode' \
	    $(ECO1_BUILD)/enable_fault.log

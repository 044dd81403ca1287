# ECO 1: every clock gate's test enable from scan_en, made in metal on release 1.1's routed databases.
# The frozen RTL and bench stay as they are; the patches in eco/ are applied to a copy under build/eco1/src
ECO1_BUILD := $(BUILD)/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard $(ROOT)/eco/eco1_*.patch))
ECO1_ORIGINALS := $(wildcard rtl/*.f rtl/*/*.sv tb/*.sv tb/*.svh tb/*.v model/*.sv)

$(ECO1_SRC)/patched: $(ECO1_PATCHES) $(ECO1_ORIGINALS)
	@echo "eco1: patched copy of the RTL and bench"
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s -d $(ECO1_SRC) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

.PHONY: eco1-src eco1-lint eco1-lint-fault
eco1-src: $(ECO1_SRC)/patched ## copy of the RTL and bench with the ECO's patches applied

# An instance pin left open reads 0 in the equivalence check and X in simulation, so every pin of the
# project's own modules must be connected. The kit's pads take their supplies from the ring by abutment
ECO1_LINT_KIT = $(addprefix -v ,$(KIT_MODELS))
ECO1_LINT_ALLOWED := rtl/chip/pad_[a-z]+\.sv:[0-9]+:[0-9]+: Instance has missing pin: '(vdd|vss|iovdd|iovss)'
eco1_lint = cd $(1) && verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING -Wwarn-PINNOCONNECT \
	  -Wwarn-PINCONNECTEMPTY --top-module bombarral $(ECO1_LINT_KIT) $(CHIP_FILES) > $(2) 2>&1; \
	  grep -E '^%(Error|Warning-PIN)' $(2) | grep -vE "$(ECO1_LINT_ALLOWED)" | sed 's/^/FAIL /'; \
	  ! grep -E '^%(Error|Warning-PIN)' $(2) | grep -qvE "$(ECO1_LINT_ALLOWED)"

eco1-lint: $(ECO1_SRC)/patched ## the patched RTL leaves no instance pin unconnected
	@$(call eco1_lint,$(ECO1_SRC),$(ECO1_BUILD)/lint.log)
	@echo "PASS every instance pin of the patched RTL is connected"

# fault case: gray_fifo's new scan_en input left open in rx_fifo
eco1-lint-fault: $(ECO1_SRC)/patched ## the lint must fail when a FIFO leaves its scan_en input open
	@rm -rf $(ECO1_BUILD)/lint_fault
	@cp -r $(ECO1_SRC) $(ECO1_BUILD)/lint_fault
	@patch -p1 -s -d $(ECO1_BUILD)/lint_fault < tests/cases/eco1_open_scan_en.patch
	@if $(call eco1_lint,$(ECO1_BUILD)/lint_fault,$(ECO1_BUILD)/lint_fault.log); then \
	  echo "lint passed an open scan_en"; exit 1; fi

# shift-mode setup and hold of scan_en at every clock gate's test enable, from both levels' whole runs
ECO1_ENABLE_RUNS := swcore_eco1:build/signoff/swcore_eco1:345 bombarral_eco1:build/signoff/bombarral_eco1:216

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
	    build/signoff/swcore_eco1/timing/shift/$$corner/sta.tsv > $(ECO1_BUILD)/enable_fault/timing/shift/$$corner/sta.tsv; \
	done
	@python3 scripts/enable_timing.py swcore_eco1:$(ECO1_BUILD)/enable_fault:345 > $(ECO1_BUILD)/enable_fault.log; status=$$?; \
	  grep '^FAIL' $(ECO1_BUILD)/enable_fault.log; \
	  test $$status -ne 0 && grep -q '^FAIL swcore_eco1 slow_1p08V_125C: u_register_gate.u_cell/SCE hold is timed from test_mode' \
	    $(ECO1_BUILD)/enable_fault.log

# the chip's nets that the ECO routed again, for the run record
.PHONY: eco1-picture
eco1-picture: ## picture of the chip nets that ECO 1 routed again
	@mkdir -p $(ECO1_BUILD)
	cd $(ROOT)/scripts && $(or $(PYTHON_EXE),python3) eco_picture.py $(BUILD)/bombarral_eco1/final.def \
	  $(BUILD)/bombarral_eco1/eco1_nets.rpt $(ECO1_BUILD)/chip_nets.png

# fanout, load and slew of the nets that each level's ECO touched, on its whole run's netlist and slow extraction
ECO1_NET_LIMIT ?= 1.0
ECO1_KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
ECO1_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
eco1_net_report = ECO_NETS_TOP=$(1) ECO_NETS_LIST=$(BUILD)/$(2)/eco1_nets.rpt ECO_NETS_OUT=$(ECO1_BUILD)/nets_$(2).tsv \
	ECO_NETS_LIBERTY='$(3)' ECO_NETS_NETLIST=build/signoff/$(2)/layout/final.v ECO_NETS_SDC=$(4) \
	ECO_NETS_SPEF=build/signoff/$(2)/parasitics/slow_1p08V_125C.spef ECO_NETS_MAX_SLEW=$(ECO1_NET_LIMIT) \
	timeout 900 sta -no_init -no_splash -exit scripts/eco_net_report.tcl 2>&1 | grep -v '^Warning'

.PHONY: eco1-net-report eco1-net-report-fault
eco1-net-report: ## fanout at most 8 and slew within ECO1_NET_LIMIT ns on every net that ECO 1 touched, both levels
	@mkdir -p $(ECO1_BUILD)
	@cd $(ROOT) && { $(call eco1_net_report,swcore,swcore_eco1,$(ECO1_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(foreach m,$(SWCORE_MACROS),$(ECO1_SRAM_LIB)/$(m)_slow_1p08V_125C.lib),constraints/swcore_eco1_shift.sdc); \
	  test $${PIPESTATUS[0]} -eq 0; } && \
	  { $(call eco1_net_report,bombarral,bombarral_eco1,$(ECO1_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	    $(BUILD)/swcore_eco1/views/swcore_slow.lib,constraints/bombarral_shift.sdc); test $${PIPESTATUS[0]} -eq 0; }
	@for level in swcore_eco1 bombarral_eco1; do \
	  sort -t$$'\t' -k4,4g $(ECO1_BUILD)/nets_$$level.tsv | tail -1 | sed "s/^/$$level worst slew: /"; done

eco1-net-report-fault: ## the net report must fail when the slew limit is set under the worst touched net's slew
	@$(MAKE) --no-print-directory eco1-net-report ECO1_NET_LIMIT=0.5 > $(ECO1_BUILD)/net_report_fault.log 2>&1; \
	  status=$$?; grep '^FAIL' $(ECO1_BUILD)/net_report_fault.log; \
	  test $$status -ne 0 && grep -q '^FAIL ECO net report: .*over 8 loads or 0.5 ns' $(ECO1_BUILD)/net_report_fault.log

# flat timing of the chip with the partition's netlist and parasitics in place of its timing views
FLAT_BUILD ?= $(BUILD)/flat_timing
FLAT_RUN ?= $(FLAT_BUILD)/run
FLAT_CHIP_NETLIST ?= build/bombarral/final.v
FLAT_PARTITION_NETLIST ?= build/swcore/final.v
FLAT_CHIP_SPEF_DIR ?= build/signoff/bombarral/parasitics
FLAT_PARTITION_SPEF_DIR ?= build/signoff/swcore/parasitics
FLAT_SIGNOFF_TIMING ?= build/signoff/bombarral/timing
FLAT_PARTITION_SIGNOFF_TIMING ?= build/signoff/swcore/timing
FLAT_SIGNOFF_CONFIG ?= signoff/bombarral.toml
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
FLAT_SDC_func ?= constraints/bombarral_func.sdc
FLAT_SDC_shift ?= constraints/bombarral_shift.sdc
FLAT_SDC_bist ?= constraints/bombarral_bist.sdc
FLAT_JOBS ?= 4
FLAT_THREADS ?= 1
FLAT_TIMEOUT ?= 1800

# one session a mode and corner: $1 mode, $2 corner, $3 SDC
flat_session = mkdir -p $(FLAT_RUN)/$$1/$$2 \
	&& FLAT_MODE=$$1 FLAT_CORNER=$$2 FLAT_SDC=$$3 FLAT_INPUTS=$(FLAT_RUN)/inputs FLAT_REPORTS=$(FLAT_RUN)/$$1/$$2 \
	FLAT_SIGNOFF_CONFIG=$(FLAT_SIGNOFF_CONFIG) timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads $(FLAT_THREADS) \
	-exit scripts/flat_timing.tcl > $(FLAT_RUN)/$$1/$$2.log 2>&1; tail -1 $(FLAT_RUN)/$$1/$$2.log

.PHONY: flat-timing flat-timing-fault

flat-timing: ## setup, hold, recovery and removal of chip and partition flat, each mode at each corner, no negative slack or unannotated net
	@cd $(ROOT) && test -n "$(FLAT_RUN)" && rm -rf $(FLAT_RUN) && mkdir -p $(FLAT_RUN) && start=$$(date +%s) \
	  && tclsh scripts/flat_timing_inputs.tcl $(FLAT_RUN)/inputs $(FLAT_CHIP_NETLIST) $(FLAT_PARTITION_NETLIST) \
	     $(FLAT_CHIP_SPEF_DIR) $(FLAT_PARTITION_SPEF_DIR) $(FLAT_CORNERS) \
	  && { printf '%s %s %s\n' $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode) $(corner) $(or $(FLAT_SDC_$(mode)),no-sdc-for-$(mode)))) \
	       | xargs -P $(FLAT_JOBS) -L 1 $(SHELL) -c '$(flat_session)' session; \
	     tclsh scripts/flat_timing_summary.tcl $(FLAT_RUN) "$(FLAT_MODES)" "$(FLAT_CORNERS)" \
	       $(FLAT_SIGNOFF_TIMING) $(FLAT_PARTITION_SIGNOFF_TIMING); status=$$?; \
	     echo "flat timing took $$(( $$(date +%s) - start )) s, $(FLAT_JOBS) sessions of $(FLAT_THREADS) thread at a time"; \
	     exit $$status; }

flat-timing-fault: ## flat timing must fail in func mode at the slow corner with the core clock 2 ns short
	@mkdir -p $(FLAT_BUILD)
	@$(MAKE) --no-print-directory -C $(ROOT) flat-timing FLAT_RUN=$(FLAT_BUILD)/fast_core FLAT_MODES=func \
	  FLAT_CORNERS=slow_1p08V_125C FLAT_SDC_func=tests/cases/flat_timing_fast_core.sdc > $(FLAT_BUILD)/fast_core.log 2>&1; \
	  status=$$?; grep '^FAIL' $(FLAT_BUILD)/fast_core.log; \
	  test $$status -ne 0 && awk '$$1 == "FAIL" && $$2 == "func" && $$4 == "setup:" && $$5 < -1.5 { found = 1 } END { exit !found }' \
	  $(FLAT_BUILD)/fast_core.log

# the metal fill's capacitance on the wires of both levels, and flat timing with and without it
FILL_BUILD := $(BUILD)/fill_coupling
FILL_INPUTS ?= $(FILL_BUILD)/inputs
FILL_GDS ?= $(FILL_INPUTS)/bombarral/final.gds
FILL_CHIP_DEF ?= $(FILL_INPUTS)/bombarral/final.def
FILL_PARTITION_DEF ?= $(FILL_INPUTS)/swcore/final.def
FILL_CHIP_NETLIST ?= $(FILL_INPUTS)/bombarral/final.v
FILL_PARTITION_NETLIST ?= $(FILL_INPUTS)/swcore/final.v
FILL_CHIP_SPEF_DIR ?= $(FILL_INPUTS)/bombarral/parasitics
FILL_PARTITION_SPEF_DIR ?= $(FILL_INPUTS)/swcore/parasitics
FILL_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
FILL_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
FILL_OUT ?= $(FILL_BUILD)/run
FILL_MODES ?= func shift
FILL_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
FILL_JOBS ?= 4
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)

# one flat timing session: $1 run, $2 mode, $3 corner, $4 SDC
fill_session = mkdir -p $$1/$$2/$$3 && FLAT_MODE=$$2 FLAT_CORNER=$$3 FLAT_SDC=$$4 FLAT_INPUTS=$$1/inputs \
	FLAT_REPORTS=$$1/$$2/$$3 FLAT_SIGNOFF_CONFIG=$(FLAT_SIGNOFF_CONFIG) timeout $(FLAT_TIMEOUT) \
	sta -no_init -no_splash -threads 1 -exit scripts/fill_coupling_timing.tcl > $$1/$$2/$$3.log 2>&1; tail -1 $$1/$$2/$$3.log

# the sign-off layouts, netlists and SPEF files that belong together, copied once so that a rebuild cannot mix them
$(FILL_BUILD)/inputs/copied:
	@mkdir -p $(FILL_BUILD)/inputs/bombarral/parasitics $(FILL_BUILD)/inputs/swcore/parasitics
	for level in bombarral swcore; do cp -p $(BUILD)/signoff/$$level/layout/final.def $(FILL_BUILD)/inputs/$$level/ \
	  && cp -p $(BUILD)/signoff/$$level/parasitics/*.spef $(FILL_BUILD)/inputs/$$level/parasitics/ || exit 1; done
	cp -p $(BUILD)/bombarral/final.gds $(BUILD)/bombarral/final.v $(FILL_BUILD)/inputs/bombarral/
	cp -p $(BUILD)/signoff/swcore/layout/final.v $(FILL_BUILD)/inputs/swcore/
	@touch $@

.PHONY: fill-coupling fill-coupling-fault

fill-coupling: $(if $(filter $(FILL_BUILD)/inputs,$(FILL_INPUTS)),$(FILL_BUILD)/inputs/copied) ## fill capacitance of every net of both levels, patched SPEF, flat timing with and without it
	@cd $(ROOT) && mkdir -p $(FILL_OUT) && start=$$(date +%s) \
	  && $(FILL_PYTHON) scripts/fill_coupling.py measure --gds $(FILL_GDS) --chip-def $(FILL_CHIP_DEF) \
	     --partition-def $(FILL_PARTITION_DEF) --lef $(FILL_LEF) --rules $(FILL_RULES) \
	     --chip-spef-dir $(FILL_CHIP_SPEF_DIR) --partition-spef-dir $(FILL_PARTITION_SPEF_DIR) \
	     --corners $(FILL_CORNERS) --out $(FILL_OUT) --workers $(FILL_JOBS) > $(FILL_OUT)/measure.log 2>&1 \
	     || { tail -5 $(FILL_OUT)/measure.log; exit 1; }; \
	  echo "fill coupling: measured in $$(( $$(date +%s) - start )) s"; \
	  for run in without with; do \
	    spef=$$([ $$run = with ] && echo $(FILL_OUT)/spef/bombarral $(FILL_OUT)/spef/swcore || echo $(FILL_CHIP_SPEF_DIR) $(FILL_PARTITION_SPEF_DIR)); \
	    rm -rf $(FILL_OUT)/$$run && tclsh scripts/flat_timing_inputs.tcl $(FILL_OUT)/$$run/inputs $(FILL_CHIP_NETLIST) \
	      $(FILL_PARTITION_NETLIST) $$spef $(FILL_CORNERS) > $(FILL_OUT)/$$run.inputs.log || { cat $(FILL_OUT)/$$run.inputs.log; exit 1; }; \
	  done; \
	  printf '%s %s %s %s\n' $(foreach run,without with,$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),$(FILL_OUT)/$(run) $(mode) $(corner) $(FLAT_SDC_$(mode))))) \
	    | xargs -P $(FILL_JOBS) -L 1 $(SHELL) -c '$(fill_session)' session; \
	  $(FILL_PYTHON) scripts/fill_coupling.py compare --base $(FILL_OUT)/without --filled $(FILL_OUT)/with \
	    --modes $(FILL_MODES) --corners $(FILL_CORNERS) --report $(FILL_OUT)/timing.rpt; status=$$?; \
	  echo "fill coupling took $$(( $$(date +%s) - start )) s"; exit $$status

# The planted chip DEF has a wire point whose coordinate holds a letter O for a zero
fill-coupling-fault: ## the fill coupling script must stop on a DEF net that it cannot parse
	@mkdir -p $(FILL_BUILD)
	@cd $(ROOT) && $(FILL_PYTHON) scripts/fill_coupling.py measure --gds $(FILL_GDS) \
	  --chip-def tests/cases/fill_coupling_unparsed.def --partition-def $(FILL_PARTITION_DEF) --lef $(FILL_LEF) \
	  --rules $(FILL_RULES) --chip-spef-dir $(FILL_CHIP_SPEF_DIR) --partition-spef-dir $(FILL_PARTITION_SPEF_DIR) \
	  --corners $(FILL_CORNERS) --out $(FILL_BUILD)/fault --workers 1 > $(FILL_BUILD)/fault.log 2>&1; \
	  status=$$?; cat $(FILL_BUILD)/fault.log; test $$status -ne 0 && grep -q 'unparsed net _00002_' $(FILL_BUILD)/fault.log

# the metal fill's capacitance on the wires of both levels, and flat timing with it against timing without it
FILL_BUILD ?= $(BUILD)/fill_coupling
FILL_CHIP_SIGNOFF ?= $(BUILD)/signoff/bombarral
FILL_PARTITION_SIGNOFF ?= $(BUILD)/signoff/swcore
FILL_CHIP_BUILD ?= $(BUILD)/bombarral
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
FILL_MODES ?= func shift bist
FILL_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
FILL_JOBS ?= 8
FILL_TILE ?= 100
FILL_TIMEOUT ?= 3600
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)
FILL_COPIED := $(if $(filter $(FILL_BUILD)/inputs,$(FILL_INPUTS)),$(FILL_BUILD)/inputs/copied)

# The fault case takes the fill on the nets of the worst setup path a hundred times over, and the check must then
# fail there below -1 ns. The worst path of the final layout is a short one inside port 1, whose fill ten times
# over cost only 0.36 ns and left it passing; a hundred times over costs it 2.95 ns
FILL_FAULT_MODE ?= func
FILL_FAULT_CORNER ?= slow_1p08V_125C
FILL_FAULT_SCALE ?= 100
FILL_FAULT_SLACK ?= -1.0

# one flat timing session: $1 run, $2 mode, $3 corner, $4 SDC
fill_session = mkdir -p $$1/$$2/$$3 && FLAT_MODE=$$2 FLAT_CORNER=$$3 FLAT_SDC=$$4 FLAT_INPUTS=$$1/inputs \
	FLAT_REPORTS=$$1/$$2/$$3 FLAT_SIGNOFF_CONFIG=$(FLAT_SIGNOFF_CONFIG) timeout $(FLAT_TIMEOUT) \
	sta -no_init -no_splash -threads 1 -exit scripts/fill_coupling_timing.tcl > $$1/$$2/$$3.log 2>&1; tail -1 $$1/$$2/$$3.log

# timer inputs of a run: $1 folder, $2 chip SPEF folder, $3 partition SPEF folder, $4 corners
fill_inputs = rm -rf $(1) && tclsh scripts/flat_timing_inputs.tcl $(1)/inputs $(FILL_CHIP_NETLIST) $(FILL_PARTITION_NETLIST) \
	$(2) $(3) $(4) > $(1).inputs.log 2>&1 || { cat $(1).inputs.log; exit 1; }

# patched SPEF of both levels: $1 folder, $2 corners, $3 options
fill_patch = $(FILL_PYTHON) scripts/fill_coupling.py patch --nets $(FILL_OUT)/nets.tsv --chip-spef-dir $(FILL_CHIP_SPEF_DIR) \
	--partition-spef-dir $(FILL_PARTITION_SPEF_DIR) --corners $(2) --out $(1) --workers $(FILL_JOBS) $(3) > $(1).log 2>&1 \
	|| { cat $(1).log; exit 1; }

# the sign-off layouts, netlists and SPEF files that belong together, copied once so that a rebuild cannot mix them
$(FILL_BUILD)/inputs/copied:
	@rm -rf $(FILL_BUILD)/inputs && mkdir -p $(FILL_BUILD)/inputs/bombarral/parasitics $(FILL_BUILD)/inputs/swcore/parasitics
	for level in bombarral:$(FILL_CHIP_SIGNOFF) swcore:$(FILL_PARTITION_SIGNOFF); do \
	  cp -p $${level#*:}/layout/final.def $(FILL_BUILD)/inputs/$${level%%:*}/ \
	  && cp -p $${level#*:}/parasitics/*.spef $(FILL_BUILD)/inputs/$${level%%:*}/parasitics/ || exit 1; done
	cp -p $(FILL_CHIP_BUILD)/final.gds $(FILL_CHIP_BUILD)/final.v $(FILL_BUILD)/inputs/bombarral/
	cp -p $(FILL_PARTITION_SIGNOFF)/layout/final.v $(FILL_BUILD)/inputs/swcore/
	@touch $@

$(FILL_OUT)/nets.tsv: $(FILL_COPIED)
	@mkdir -p $(FILL_OUT) && cd $(ROOT) && timeout $(FILL_TIMEOUT) $(FILL_PYTHON) scripts/fill_coupling.py measure \
	  --gds $(FILL_GDS) --chip-def $(FILL_CHIP_DEF) --partition-def $(FILL_PARTITION_DEF) --lef $(FILL_LEF) --rules $(FILL_RULES) \
	  --tile $(FILL_TILE) --out $(FILL_OUT) --workers $(FILL_JOBS) > $(FILL_OUT)/measure.log 2>&1 \
	  || { tail -5 $(FILL_OUT)/measure.log; echo "FAIL fill coupling: the measurement stopped, see $(FILL_OUT)/measure.log"; exit 1; }

.PHONY: fill-coupling fill-coupling-fault fill-coupling-check-fault

# A sign-off run measures the layout that it has just made, so the copy and the measurement are always renewed
fill-coupling: ## fill capacitance of every net of both levels, and no negative slack in flat timing with it in any mode at any corner
	@cd $(ROOT) && start=$$(date +%s) && rm -f $(FILL_COPIED) $(FILL_OUT)/nets.tsv \
	  && { $(MAKE) --no-print-directory $(FILL_OUT)/nets.tsv || { echo "FAIL fill coupling: no inputs or no measurement"; exit 1; }; } \
	  && measured=$$(date +%s) \
	  && echo "fill coupling: measured in $$(( measured - start )) s" \
	  && rm -rf $(FILL_OUT)/spef $(FILL_OUT)/with $(FILL_OUT)/without \
	  && { { $(call fill_patch,$(FILL_OUT)/spef,$(FILL_CORNERS)) && $(call fill_inputs,$(FILL_OUT)/with,$(FILL_OUT)/spef/bombarral \
	         $(FILL_OUT)/spef/swcore,$(FILL_CORNERS)); } & with=$$!; \
	       { $(call fill_inputs,$(FILL_OUT)/without,$(FILL_CHIP_SPEF_DIR),$(FILL_PARTITION_SPEF_DIR),$(FILL_CORNERS)); } & without=$$!; \
	       wait $$with; with_status=$$?; wait $$without; test $$with_status -eq 0 -a $$? -eq 0; } \
	  || { echo "FAIL fill coupling: no patched SPEF or timer inputs"; exit 1; }; \
	  echo "fill coupling: SPEF and timer inputs in $$(( $$(date +%s) - measured )) s"; \
	  printf '%s %s %s %s\n' $(foreach corner,$(FILL_CORNERS),$(foreach mode,$(FILL_MODES),$(foreach run,with without,$(FILL_OUT)/$(run) \
	    $(mode) $(corner) $(or $(FLAT_SDC_$(mode)),no-sdc-for-$(mode))))) \
	    | xargs -P $(FILL_JOBS) -L 1 $(SHELL) -c '$(fill_session)' session; \
	  $(FILL_PYTHON) scripts/fill_coupling.py compare --base $(FILL_OUT)/without --filled $(FILL_OUT)/with \
	    --modes $(FILL_MODES) --corners $(FILL_CORNERS) --report $(FILL_OUT)/timing.rpt; status=$$?; \
	  echo "fill coupling took $$(( $$(date +%s) - start )) s on $(FILL_JOBS) workers"; exit $$status

# The planted chip DEF has a wire point whose coordinate holds a letter O for a zero
fill-coupling-fault: ## the fill coupling script must stop on a DEF net that it cannot parse
	@mkdir -p $(FILL_BUILD)
	@cd $(ROOT) && $(FILL_PYTHON) scripts/fill_coupling.py measure --gds $(FILL_GDS) \
	  --chip-def tests/cases/fill_coupling_unparsed.def --partition-def $(FILL_PARTITION_DEF) --lef $(FILL_LEF) \
	  --rules $(FILL_RULES) --out $(FILL_BUILD)/fault --workers 1 > $(FILL_BUILD)/fault.log 2>&1; \
	  status=$$?; cat $(FILL_BUILD)/fault.log; test $$status -ne 0 && grep -q 'unparsed net _00002_' $(FILL_BUILD)/fault.log

# The fault case reuses the last measurement, or makes one
fill-coupling-check-fault: $(FILL_OUT)/nets.tsv ## the check must fail at func slow setup with the fill on the worst setup path a hundred times over
	@cd $(ROOT) && run=$(FILL_BUILD)/check_fault && rm -rf $$run && mkdir -p $$run \
	  && $(call fill_inputs,$$run/without,$(FILL_CHIP_SPEF_DIR),$(FILL_PARTITION_SPEF_DIR),$(FILL_FAULT_CORNER)) \
	  && $(SHELL) -c '$(fill_session)' session $$run/without $(FILL_FAULT_MODE) $(FILL_FAULT_CORNER) $(FLAT_SDC_$(FILL_FAULT_MODE)) \
	  && $(call fill_patch,$$run/spef,$(FILL_FAULT_CORNER),--scale-nets $$run/without/$(FILL_FAULT_MODE)/$(FILL_FAULT_CORNER)/worst_setup_nets.txt \
	     --scale $(FILL_FAULT_SCALE)) && cat $$run/spef/patch.rpt \
	  && $(call fill_inputs,$$run/with,$$run/spef/bombarral $$run/spef/swcore,$(FILL_FAULT_CORNER)) \
	  && $(SHELL) -c '$(fill_session)' session $$run/with $(FILL_FAULT_MODE) $(FILL_FAULT_CORNER) $(FLAT_SDC_$(FILL_FAULT_MODE)) \
	  && { $(FILL_PYTHON) scripts/fill_coupling.py compare --base $$run/without --filled $$run/with --modes $(FILL_FAULT_MODE) \
	       --corners $(FILL_FAULT_CORNER) --report $$run/timing.rpt > $$run/check.log 2>&1; status=$$?; grep '^FAIL' $$run/check.log; \
	       test $$status -ne 0 && awk '$$1 == "FAIL" && $$2 == "$(FILL_FAULT_MODE)" && $$3 == "$(FILL_FAULT_CORNER)" && $$4 == "setup:" \
	         && $$5 < $(FILL_FAULT_SLACK) { found = 1 } END { exit !found }' $$run/check.log; }

# the worst setup path with the fill, on the chip and close to its longest wire, for the run record
PATH_PICTURE_MODE ?= func
PATH_PICTURE_CORNER ?= slow_1p08V_125C
PATH_PICTURE_OUT ?= $(FILL_BUILD)/picture
PATH_PICTURE_LEF ?= $(BUILD)/swcore/views/swcore.lef

.PHONY: path-picture
path-picture: ## picture of the worst setup path in flat timing with the fill, and of the fill beside its longest wire
	@mkdir -p $(PATH_PICTURE_OUT)
	@cd $(ROOT) && reports=$(FILL_OUT)/with/$(PATH_PICTURE_MODE)/$(PATH_PICTURE_CORNER) \
	  && endpoint=$$(awk -F'\t' '$$1 == "setup"' $$reports/endpoints.tsv | sort -t$$'\t' -k2,2g | head -1 | cut -f3) \
	  && test -n "$$endpoint" && echo "worst setup endpoint with the fill: $$endpoint" \
	  && PATH_PICTURE_LEF=$(PATH_PICTURE_LEF) PATH_PICTURE_DEF=$(FILL_CHIP_DEF) PATH_PICTURE_REPORT=$$reports/setup.rpt \
	     PATH_PICTURE_ENDPOINT="$${endpoint%/*}" PATH_PICTURE_CELLS=$(PATH_PICTURE_OUT)/cells.tsv \
	     openroad -exit -no_splash -threads 2 scripts/path_picture.tcl > $(PATH_PICTURE_OUT)/cells.log 2>&1 \
	     || { grep -i error $(PATH_PICTURE_OUT)/cells.log; exit 1; }
	@cd $(ROOT) && $(FILL_PYTHON) scripts/path_picture.py $(PATH_PICTURE_OUT)/cells.tsv $(FILL_CHIP_DEF) $(PATH_PICTURE_OUT)/path.png \
	  --gds $(FILL_GDS) --zoom longest --zoom-out $(PATH_PICTURE_OUT)/zoom.png

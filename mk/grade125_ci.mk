# equivalence of the grade's placed partition with the grade's RTL, as swcore-place-equivalence does the release's.
# This file is read before swcore_125.mk, so prerequisites spell their paths from $(BUILD)
.PHONY: swcore-125-equivalence
swcore-125-equivalence: $(BUILD)/swcore_125/placed.def ## prove the grade's placed partition netlist equal to the grade's RTL
	cd $(ROOT) && EQ_RTL='$(SWCORE_125_RTL)' EQ_LIBERTY='$(SWCORE_LIBERTY)' EQ_THREADS=$(TOOL_THREADS) EQ_WALL_S=1200 \
	  EQ_CLOCKS=clk_core EQ_CONSTANTS='scan_en=0' EQ_REMOVE='scan_out' \
	  $(EQUIV_RUN) swcore $(SWCORE_125_BUILD)/placed.v $(SWCORE_125_BUILD)/stages $$(realpath $(SWCORE_125_BUILD))/equivalence

# The release's turned bank, planted in a copy of the grade's placed partition. The grade's floorplan check reads
# the copy as its place.odb in a folder of its own, and must fail, with the bank's orientation among its misses
SWCORE_125_TURNED = $(SWCORE_125_BUILD)/turned_bank
.PHONY: swcore-125-check-floorplan-fault
swcore-125-check-floorplan-fault: $(BUILD)/swcore_125/placed.def ## the grade's floorplan check must fail on a turned bank
	@rm -rf $(SWCORE_125_TURNED) && mkdir -p $(SWCORE_125_TURNED)
	@ln -s ../place.odb $(SWCORE_125_TURNED)/place.odb && ln -s ../placed.def $(SWCORE_125_TURNED)/placed.def
	@$(call swcore_125_run,tests/cases/swcore_turned_bank.tcl,$(SWCORE_125_TURNED)/plant.log,SWCORE_BUILD=$(SWCORE_125_TURNED)) \
	  || { tail -5 $(SWCORE_125_TURNED)/plant.log; exit 1; }
	@rm $(SWCORE_125_TURNED)/place.odb && mv $(SWCORE_125_TURNED)/turned_bank.odb $(SWCORE_125_TURNED)/place.odb
	@if $(MAKE) --no-print-directory -o $(SWCORE_125_TURNED)/placed.def swcore-125-check-floorplan \
	  SWCORE_125_BUILD=$(SWCORE_125_TURNED) > $(SWCORE_125_TURNED)/check.out 2>&1; then \
	  cat $(SWCORE_125_TURNED)/check.out; echo "the grade's floorplan check passed a turned bank"; exit 1; fi
	@grep -E '^FAIL' $(SWCORE_125_TURNED)/check_floorplan.log \
	  || { cat $(SWCORE_125_TURNED)/check.out; echo "the grade's floorplan check failed with no FAIL line in its log"; exit 1; }
	@grep -qE '^FAIL  bank 1 is [A-Z0-9]+ \(R90\)$$' $(SWCORE_125_TURNED)/check_floorplan.log \
	  || { echo "the grade's floorplan check failed, but not on the turned bank"; exit 1; }

.PHONY: signoff-early-swcore-125 swcore-125-views-placed signoff-early-chip-125
signoff-early-swcore-125: $(BUILD)/swcore_125/placed.def ## constraints and taps of the grade's placed partition
	$(SIGNOFF) run signoff/swcore_125.toml --early build/swcore_125/placed.def --out build/signoff/swcore_125.early

# signoff/bombarral_125.toml reads the partition's views from build/swcore_125/views alone, so a build without the
# partition's final layout copies the trial views there, as the release's CI writes its placed partition's views in
# place of the final ones. A build with the final layout's views (views.key) keeps them
swcore-125-views-placed: $(BUILD)/swcore_125/trial/views/swcore_slow.lib ## the trial views of the grade's placed partition in build/swcore_125/views, in a build without the final ones
	@test ! -e $(SWCORE_125_BUILD)/views.key \
	  || { echo "$(SWCORE_125_VIEWS) holds the final layout's views; the trial views go only to a build without them"; exit 1; }
	@rm -rf $(SWCORE_125_VIEWS) && cp -r $(SWCORE_125_TRIAL)/views $(SWCORE_125_VIEWS)
	@echo "trial views of the placed partition in $(SWCORE_125_VIEWS)"

# The chip's placement that the early run reads: in a build with the partition's final views (make signoff, after
# signoff-grade125) the one that the grade's layout made against them; in a build without them, one against the
# trial views, which this target copies in first
signoff-early-chip-125: ## constraints and taps of the grade's placed chip, against the partition's final views where the build has them, else its trial views
	@if test -e $(SWCORE_125_BUILD)/views.key; then \
	  echo "the grade's chip placed against the final partition views in $(SWCORE_125_VIEWS)"; \
	  $(MAKE) --no-print-directory bombarral-125-place; \
	else \
	  $(MAKE) --no-print-directory swcore-125-views-placed \
	    && $(MAKE) --no-print-directory bombarral-125-place BOMBARRAL_125_VIEWS_FROM=placed; \
	fi
	$(SIGNOFF) run signoff/bombarral_125.toml --early build/bombarral_125/placed.def --out build/signoff/bombarral_125.early

# the partition's timing views against flat timing of both levels, pin by pin
VIEW_MATCH_BUILD ?= $(BUILD)/view_match
VIEW_MATCH_RUN ?= $(VIEW_MATCH_BUILD)/run
VIEW_MATCH_VIEWS ?= build/swcore/views
VIEW_MATCH_MODES ?= func shift bist
VIEW_MATCH_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
VIEW_MATCH_JOBS ?= 6
# the lumped pin loads of a view move the clock pin's arrival by about 9 ps at the slow corner, and the
# data pins' delays alike, where flat timing sees the partition's wires distributed
VIEW_MATCH_TOLERANCE ?= 0.02
# partition inputs without load inside, which neither level can time
VIEW_MATCH_UNLOADED ?=
view_match_view = $(VIEW_MATCH_VIEWS)/swcore_$(firstword $(subst _, ,$(1))).lib

# one session: $1 level, $2 mode, $3 corner, $4 SDC, $5 partition view
view_match_session = mkdir -p $(VIEW_MATCH_RUN)/$$2/$$3 && BOUNDARY_LEVEL=$$1 BOUNDARY_MODE=$$2 BOUNDARY_CORNER=$$3 \
	BOUNDARY_SDC=$$4 BOUNDARY_VIEW=$$5 BOUNDARY_UNLOADED="$(VIEW_MATCH_UNLOADED)" BOUNDARY_INPUTS=$(VIEW_MATCH_RUN)/inputs BOUNDARY_OUT=$(VIEW_MATCH_RUN)/$$2/$$3/$$1.tsv \
	BOUNDARY_SIGNOFF_CONFIG=$(FLAT_SIGNOFF_CONFIG) timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads 1 \
	-exit scripts/boundary_slack.tcl > $(VIEW_MATCH_RUN)/$$2/$$3/$$1.log 2>&1; tail -1 $(VIEW_MATCH_RUN)/$$2/$$3/$$1.log

.PHONY: view-match view-match-fault

view-match: ## setup and hold slack at every partition pin by its views and flat, views at most VIEW_MATCH_TOLERANCE ns more optimistic
	@cd $(ROOT) && test -n "$(VIEW_MATCH_RUN)" && rm -rf $(VIEW_MATCH_RUN) && mkdir -p $(VIEW_MATCH_RUN) && start=$$(date +%s) \
	  && tclsh scripts/flat_timing_inputs.tcl $(VIEW_MATCH_RUN)/inputs $(FLAT_CHIP_NETLIST) $(FLAT_PARTITION_NETLIST) \
	     $(FLAT_CHIP_SPEF_DIR) $(FLAT_PARTITION_SPEF_DIR) $(VIEW_MATCH_CORNERS) > $(VIEW_MATCH_RUN)/inputs.log \
	  && { printf '%s %s %s %s %s\n' $(foreach mode,$(VIEW_MATCH_MODES),$(foreach corner,$(VIEW_MATCH_CORNERS),$(foreach level,flat views,\
	       $(level) $(mode) $(corner) $(or $(FLAT_SDC_$(mode)),no-sdc-for-$(mode)) $(call view_match_view,$(corner))))) \
	       | xargs -P $(VIEW_MATCH_JOBS) -L 1 $(SHELL) -c '$(view_match_session)' session; \
	     python3 scripts/view_match.py $(VIEW_MATCH_RUN) $(VIEW_MATCH_TOLERANCE) \
	       $(foreach mode,$(VIEW_MATCH_MODES),$(foreach corner,$(VIEW_MATCH_CORNERS),$(mode):$(corner))) \
	       | tee $(VIEW_MATCH_RUN)/view_match.txt; status=$${PIPESTATUS[0]}; \
	     echo "view match took $$(( $$(date +%s) - start )) s"; exit $$status; }

# the slow views read at the fast corner, as if the fast view had been written with the slow corner loaded
view-match-fault: ## the view match must fail at the fast corner when the fast view holds the slow corner's delays
	@mkdir -p $(VIEW_MATCH_BUILD)/slow_for_fast
	@ln -sfn $(abspath $(VIEW_MATCH_VIEWS))/swcore_slow.lib $(VIEW_MATCH_BUILD)/slow_for_fast/swcore_fast.lib
	@$(MAKE) --no-print-directory -C $(ROOT) view-match VIEW_MATCH_RUN=$(VIEW_MATCH_BUILD)/fault VIEW_MATCH_MODES=func \
	  VIEW_MATCH_CORNERS=fast_1p32V_m40C VIEW_MATCH_VIEWS=$(VIEW_MATCH_BUILD)/slow_for_fast > $(VIEW_MATCH_BUILD)/fault.log 2>&1; \
	  status=$$?; grep '^FAIL' $(VIEW_MATCH_BUILD)/fault.log | head -5; \
	  test $$status -ne 0 && grep -q '^FAIL func fast_1p32V_m40C .* hold: .* optimistic' $(VIEW_MATCH_BUILD)/fault.log

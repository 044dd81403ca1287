# Release 2.0, the 125 MHz grade of the partition: the release's RTL with the grade's patches, taken through
# the release's stage scripts as they are, each run by flow/grade125/run.tcl with flow/swcore_125/settings.tcl
# held in place of the release's period and SRAM clock lead. Every output goes under build/swcore_125
SWCORE_125_BUILD := $(BUILD)/swcore_125
SWCORE_125_RTL = $(addprefix $(G125_SRC)/,$(SWCORE_RTL))
SWCORE_125_SDC := $(ROOT)/constraints/swcore_common.sdc $(ROOT)/constraints/grade125/swcore_125_func.sdc \
	$(ROOT)/constraints/grade125/swcore_125_shift.sdc $(ROOT)/constraints/grade125/swcore_125_bist.sdc
# the release's stages read its mode constraints in the constraints check and its views' constraints; with the
# grade's map they take the grade's period
SWCORE_125_RELEASE_SDC := $(SWCORE_SDC) $(ROOT)/constraints/swcore_views.sdc
SWCORE_125_GRADE_FLOW := $(ROOT)/flow/grade125/run.tcl $(ROOT)/flow/grade125/map.tcl $(ROOT)/flow/swcore_125/settings.tcl
SWCORE_125_FLOW = $(SWCORE_FLOW) $(SWCORE_125_GRADE_FLOW) $(ROOT)/flow/swcore/setup.tcl $(SWCORE_125_SDC) \
	$(SWCORE_125_RELEASE_SDC) $(ROOT)/tools/tools.mk
# swcore_125_run SCRIPT,LOG[,MORE ENVIRONMENT]
swcore_125_run = cd $(ROOT) && SWCORE_BUILD=$(SWCORE_125_BUILD) SWCORE_THREADS=$(TOOL_THREADS) $(3) \
	GRADE_SETTINGS=flow/swcore_125/settings.tcl GRADE_SCRIPT=$(1) $(PNR_RUN) -log $(2) flow/grade125/run.tcl > /dev/null 2>&1

$(SWCORE_125_BUILD)/synth.key: $(G125_SRC)/patched FORCE
	$(call swcore_stamp,$(SWCORE_125_RTL) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(SWCORE_125_SDC),$(SWCORE_LIBERTY) $(SWCORE_LEF) $(SWCORE_DONT_USE))

$(SWCORE_125_BUILD)/synth.v: $(SWCORE_125_BUILD)/synth.key
	@echo "swcore_125: synthesis at 8.0 ns"
	@rm -rf $(SWCORE_125_BUILD)/stages
	cd $(ROOT) && SYNTH_TOP=swcore SYNTH_RTL='$(SWCORE_125_RTL)' SYNTH_SDC=constraints/grade125/swcore_125_func.sdc \
	  SYNTH_OUT=$(SWCORE_125_BUILD) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_LIBERTY='$(SWCORE_LIBERTY)' \
	  SYNTH_LEF='$(SWCORE_LEF)' SYNTH_DONT_USE='$(SWCORE_DONT_USE)' \
	  $(SYNTH_RUN) > $(SWCORE_125_BUILD)/synth.log 2>&1 || { tail -30 $(SWCORE_125_BUILD)/synth.log; exit 1; }
	@cat $(SWCORE_125_BUILD)/cell_count.rpt

$(SWCORE_125_BUILD)/floorplan.key: $(SWCORE_125_BUILD)/synth.v FORCE
	$(call swcore_stamp,$(SWCORE_125_BUILD)/synth.v $(SWCORE_125_FLOW) $(ROOT)/flow/swcore/floorplan.tcl \
	  $(ROOT)/flow/swcore/pins.tcl $(ROOT)/flow/swcore/pdn.tcl,$(SWCORE_MACROS))

$(SWCORE_125_BUILD)/floorplan.odb: $(SWCORE_125_BUILD)/floorplan.key
	@echo "swcore_125: floorplan, scan flops and power grid"
	$(call swcore_125_run,flow/swcore/floorplan.tcl,$(SWCORE_125_BUILD)/floorplan.log) \
	  || { tail -20 $(SWCORE_125_BUILD)/floorplan.log; rm -f $@; exit 1; }

$(SWCORE_125_BUILD)/place.key: $(SWCORE_125_BUILD)/floorplan.odb FORCE
	$(call swcore_stamp,$(SWCORE_125_BUILD)/floorplan.odb $(SWCORE_125_FLOW) $(ROOT)/flow/swcore/place.tcl \
	  $(ROOT)/flow/swcore/constraints.tcl,)

$(SWCORE_125_BUILD)/placed.def: $(SWCORE_125_BUILD)/place.key
	@echo "swcore_125: timing-driven placement and scan chains"
	@rm -f $@
	$(call swcore_125_run,flow/swcore/place.tcl,$(SWCORE_125_BUILD)/place.log) \
	  || { tail -20 $(SWCORE_125_BUILD)/place.log; rm -f $@; exit 1; }
	@for mode in func shift bist; do \
	  $(call swcore_125_run,flow/swcore/constraints.tcl,$(SWCORE_125_BUILD)/constraints_$$mode.log,SWCORE_MODE=$$mode) \
	    || { echo "swcore_125: constraints of mode $$mode"; tail -20 $(SWCORE_125_BUILD)/constraints_$$mode.log; rm -f $@; exit 1; }; \
	done
	@head -2 $(SWCORE_125_BUILD)/place_timing.rpt

.PHONY: swcore-125-synth swcore-125-floorplan swcore-125-place swcore-125-check-floorplan
swcore-125-synth: $(SWCORE_125_BUILD)/synth.v ## synthesize the 125 MHz grade's partition at 8.0 ns
swcore-125-floorplan: $(SWCORE_125_BUILD)/floorplan.odb ## floorplan, scan flops and power grid of the grade's partition
swcore-125-place: $(SWCORE_125_BUILD)/placed.def swcore-125-check-floorplan ## place the grade's partition and check it against its floorplan

swcore-125-check-floorplan: $(SWCORE_125_BUILD)/placed.def ## hold the grade's placed partition to its floorplan and scan targets
	@$(call swcore_125_run,scripts/check_floorplan.tcl,$(SWCORE_125_BUILD)/check_floorplan.log,SWCORE_CHECKED=$(SWCORE_125_BUILD)/place.odb) \
	  || { grep -E '^(FAIL|ERROR|Error)' $(SWCORE_125_BUILD)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(SWCORE_125_BUILD)/check_floorplan.log | tail -1
	@$(call swcore_125_run,scripts/check_floorplan.tcl,$(SWCORE_125_BUILD)/check_gates.log,GATES_CHECKED=$(SWCORE_125_BUILD)/place.odb GATES_LEVEL=swcore) \
	  || { grep -E '^FAIL' $(SWCORE_125_BUILD)/check_gates.log; exit 1; }
	@grep -E '^PASS' $(SWCORE_125_BUILD)/check_gates.log

$(SWCORE_125_BUILD)/cts.key: $(SWCORE_125_BUILD)/placed.def FORCE
	$(call swcore_stamp,$(SWCORE_125_BUILD)/place.odb $(SWCORE_125_FLOW) $(ROOT)/flow/swcore/clock.tcl $(ROOT)/scripts/clock_report.tcl,)

$(SWCORE_125_BUILD)/cts.odb: $(SWCORE_125_BUILD)/cts.key
	@echo "swcore_125: clock tree with the SRAM clock lead of the grade, timing repair at the slow and fast corners"
	$(call swcore_125_run,flow/swcore/clock.tcl,$(SWCORE_125_BUILD)/cts.log) || { tail -20 $(SWCORE_125_BUILD)/cts.log; rm -f $@; exit 1; }
	$(call swcore_125_run,scripts/clock_report.tcl,$(SWCORE_125_BUILD)/clock.log,SWCORE_CLOCKED=$@ SWCORE_CLOCK_REPORT=$(SWCORE_125_BUILD)/clock.rpt) \
	  || { grep -E '^(FAIL|Error)' $(SWCORE_125_BUILD)/clock.log; rm -f $@; exit 1; }
	@head -5 $(SWCORE_125_BUILD)/clock.rpt
	@head -2 $(SWCORE_125_BUILD)/cts_timing.rpt

$(SWCORE_125_BUILD)/route.key: $(SWCORE_125_BUILD)/cts.odb FORCE
	$(call swcore_stamp,$(SWCORE_125_BUILD)/cts.odb $(SWCORE_125_FLOW) $(ROOT)/flow/swcore/route.tcl,)

$(SWCORE_125_BUILD)/route.odb: $(SWCORE_125_BUILD)/route.key
	@echo "swcore_125: global route"
	$(call swcore_125_run,flow/swcore/route.tcl,$(SWCORE_125_BUILD)/route.log) || { tail -20 $(SWCORE_125_BUILD)/route.log; rm -f $@; exit 1; }
	@grep -E '^Total' $(SWCORE_125_BUILD)/route_overflow.rpt
	@head -4 $(SWCORE_125_BUILD)/route_timing.rpt

$(SWCORE_125_BUILD)/detail.key: $(SWCORE_125_BUILD)/route.odb FORCE
	$(call swcore_stamp,$(SWCORE_125_BUILD)/route.odb $(SWCORE_125_FLOW) $(ROOT)/flow/swcore/detail.tcl,)

$(SWCORE_125_BUILD)/detail.odb: $(SWCORE_125_BUILD)/detail.key
	@echo "swcore_125: detailed route, antennas and fill"
	$(call swcore_125_run,flow/swcore/detail.tcl,$(SWCORE_125_BUILD)/detail.log) || { tail -20 $(SWCORE_125_BUILD)/detail.log; rm -f $@; exit 1; }
	@echo "router markers: $$(grep -c '^violation type' $(SWCORE_125_BUILD)/detail_drc.rpt)"
	@head -2 $(SWCORE_125_BUILD)/detail_timing.rpt

$(SWCORE_125_BUILD)/eco.key: $(SWCORE_125_BUILD)/detail.odb FORCE
	$(call swcore_stamp,$(SWCORE_125_BUILD)/detail.odb $(SWCORE_125_FLOW) $(ROOT)/flow/swcore/eco.tcl,)

$(SWCORE_125_BUILD)/eco.def: $(SWCORE_125_BUILD)/eco.key
	@echo "swcore_125: timing ECO on the routed design"
	$(call swcore_125_run,flow/swcore/eco.tcl,$(SWCORE_125_BUILD)/eco.log) || { tail -20 $(SWCORE_125_BUILD)/eco.log; rm -f $@; exit 1; }
	@echo "router markers: $$(grep -c '^violation type' $(SWCORE_125_BUILD)/eco_markers.rpt)"
	@head -4 $(SWCORE_125_BUILD)/eco_timing.rpt

# sign-off's extraction and timing of the routed layout, for the last ECO; the slack check may fail here
SWCORE_125_SIGNOFF_ROUTED := $(SWCORE_125_BUILD)/routed_signoff
$(SWCORE_125_SIGNOFF_ROUTED)/report.json: $(SWCORE_125_BUILD)/eco.def $(ROOT)/signoff/swcore_125.toml $(ROOT)/signoff/swcore_125.limits.toml \
	$(SWCORE_125_SDC)
	@echo "swcore_125: sign-off's parasitics and timing of the routed layout, which the last ECO repairs on; a slack miss here is not the verdict"
	cd $(ROOT) && $(SIGNOFF) run signoff/swcore_125.toml -D layout=eco --only parasitics,slack -j $(THREADS) \
	  --out $(SWCORE_125_SIGNOFF_ROUTED) > $(SWCORE_125_BUILD)/routed_signoff.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR)' $(SWCORE_125_BUILD)/routed_signoff.log | sed 's/^/  before the last ECO: /'
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  test -s $(SWCORE_125_SIGNOFF_ROUTED)/parasitics/$$corner.spef \
	    || { echo "no sign-off parasitics at $$corner in $(SWCORE_125_SIGNOFF_ROUTED)"; rm -f $@; exit 1; }; \
	done
	@grep -q '^PASS  parasitics' $(SWCORE_125_BUILD)/routed_signoff.log || { rm -f $@; exit 1; }

$(SWCORE_125_BUILD)/signoff_eco.key: FORCE
	$(call swcore_stamp,$(SWCORE_125_FLOW) $(ROOT)/flow/swcore/signoff_eco.tcl $(ROOT)/flow/swcore_125/setup_eco.tcl,)

# the release's last ECO on sign-off's parasitics, kept as signoff_eco.odb, then the grade's setup round on the same
# parasitics writes the final database, DEF and netlist
$(SWCORE_125_BUILD)/final.odb: $(SWCORE_125_SIGNOFF_ROUTED)/report.json $(SWCORE_125_BUILD)/signoff_eco.key
	@echo "swcore_125: ECO on sign-off's parasitics, final database, DEF and netlist"
	$(call swcore_125_run,flow/swcore/signoff_eco.tcl,$(SWCORE_125_BUILD)/signoff_eco.log,SWCORE_SIGNOFF_PARASITICS=$(SWCORE_125_SIGNOFF_ROUTED)/parasitics) \
	  || { tail -20 $(SWCORE_125_BUILD)/signoff_eco.log; rm -f $@; exit 1; }
	@grep -E "^routed layout on sign-off" $(SWCORE_125_BUILD)/signoff_eco.log
	@mv $(SWCORE_125_BUILD)/final.odb $(SWCORE_125_BUILD)/signoff_eco.odb
	@rm -f $(SWCORE_125_BUILD)/final.def $(SWCORE_125_BUILD)/final.v $(SWCORE_125_BUILD)/final_power.v
	$(call swcore_125_run,flow/swcore_125/setup_eco.tcl,$(SWCORE_125_BUILD)/setup_eco.log,SWCORE_SIGNOFF_PARASITICS=$(SWCORE_125_SIGNOFF_ROUTED)/parasitics) \
	  || { tail -20 $(SWCORE_125_BUILD)/setup_eco.log; rm -f $@; exit 1; }
	@grep -E "^grade's setup round" $(SWCORE_125_BUILD)/setup_eco.log
	@echo "router markers: $$(grep -c '^violation type' $(SWCORE_125_BUILD)/final_drc.rpt)"
	@head -4 $(SWCORE_125_BUILD)/final_timing.rpt

$(SWCORE_125_BUILD)/final.def $(SWCORE_125_BUILD)/final.v: $(SWCORE_125_BUILD)/final.odb

$(SWCORE_125_BUILD)/final.gds: $(SWCORE_125_BUILD)/final.odb $(ROOT)/tools/stream_gds.py
	@echo "swcore_125: GDS with the kit's cell and SRAM layouts"
	cd $(ROOT) && $(SWCORE_PYTHON) tools/stream_gds.py $(SWCORE_PLATFORM)/sg13g2.lyt $(SWCORE_PLATFORM)/sg13g2.map swcore \
	  $(SWCORE_125_BUILD)/final.def $(@:.gds=.new.gds) --lef $(SWCORE_GDS_LEF) --gds $(SWCORE_GDS_CELLS) \
	  --allow-empty '$(SWCORE_GDS_EMPTY)' > $(SWCORE_125_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(SWCORE_125_BUILD)/gds.log; rm -f $(@:.gds=.new.gds); exit 1; }
	@mv $(@:.gds=.new.gds) $@
	@tail -1 $(SWCORE_125_BUILD)/gds.log

# sign-off's extraction of the final layout at every corner, which the views are written with
SWCORE_125_SIGNOFF_FINAL := $(SWCORE_125_BUILD)/final_signoff
$(SWCORE_125_SIGNOFF_FINAL)/report.json: $(SWCORE_125_BUILD)/final.odb $(ROOT)/signoff/swcore_125.toml \
	$(ROOT)/signoff/swcore_125.limits.toml
	@echo "swcore_125: sign-off's parasitics of the final layout"
	cd $(ROOT) && $(SIGNOFF) run signoff/swcore_125.toml --only parasitics -j $(THREADS) --out $(SWCORE_125_SIGNOFF_FINAL) \
	  > $(SWCORE_125_BUILD)/final_signoff.log 2>&1; grep -E '^(PASS|FAIL|ERROR)' $(SWCORE_125_BUILD)/final_signoff.log
	@grep -q '^PASS  parasitics' $(SWCORE_125_BUILD)/final_signoff.log || { rm -f $@; exit 1; }
	@for corner in $(SWCORE_SIGNOFF_CORNERS); do \
	  test -s $(SWCORE_125_SIGNOFF_FINAL)/parasitics/$$corner.spef \
	    || { echo "no sign-off parasitics at $$corner in $(SWCORE_125_SIGNOFF_FINAL)"; rm -f $@; exit 1; }; \
	done

# one corner a session, since a view written with several corners loaded takes the slow clock-to-output
SWCORE_125_VIEWS := $(SWCORE_125_BUILD)/views
$(SWCORE_125_BUILD)/views.key: $(SWCORE_125_BUILD)/final.odb $(SWCORE_125_SIGNOFF_FINAL)/report.json FORCE
	$(call swcore_stamp,$(SWCORE_125_BUILD)/final.odb $(SWCORE_125_FLOW) $(ROOT)/flow/swcore/views.tcl \
	  $(ROOT)/scripts/view_bounded_inputs.py $(foreach corner,$(SWCORE_SIGNOFF_CORNERS),$(SWCORE_125_SIGNOFF_FINAL)/parasitics/$(corner).spef),$(SWCORE_CORNERS))

$(SWCORE_125_VIEWS)/swcore_slow.lib: $(SWCORE_125_BUILD)/views.key
	@echo "swcore_125: abstract and timing views"
	@mkdir -p $(SWCORE_125_VIEWS)
	@for corner in $(SWCORE_CORNERS); do \
	  $(call swcore_125_run,flow/swcore/views.tcl,$(SWCORE_125_VIEWS)/views_$$corner.log,SWCORE_CORNER=$$corner SWCORE_VIEWS_FROM=final \
	    SWCORE_VIEWS_PARASITICS=$(SWCORE_125_SIGNOFF_FINAL)/parasitics) \
	    || { echo "swcore_125: views of the $$corner corner"; tail -20 $(SWCORE_125_VIEWS)/views_$$corner.log; rm -f $@; exit 1; }; \
	  name=$$(case $$corner in typical) echo typ;; *) echo $$corner;; esac); \
	  python3 scripts/view_bounded_inputs.py $(SWCORE_125_VIEWS)/swcore_$${name}_model.lib $(SWCORE_125_VIEWS)/swcore_$${name}_bounded.tsv \
	    $(SWCORE_125_VIEWS)/swcore_$$name.lib > $(SWCORE_125_VIEWS)/bounded_$$name.log || { cat $(SWCORE_125_VIEWS)/bounded_$$name.log; rm -f $@; exit 1; }; \
	done
	@ls $(SWCORE_125_VIEWS)/swcore.lef $(SWCORE_125_VIEWS)/swcore_typ.lib $(SWCORE_125_VIEWS)/swcore_fast.lib > /dev/null

# The trial's chip placement reads views of the placed partition with ideal clocks, written as continuous
# integration writes the release's, in a folder of their own beside a link to the placed database
SWCORE_125_TRIAL := $(SWCORE_125_BUILD)/trial
$(SWCORE_125_TRIAL)/views/swcore_slow.lib: $(SWCORE_125_BUILD)/placed.def
	@echo "swcore_125: views of the placed partition for the trial"
	@mkdir -p $(SWCORE_125_TRIAL)/views && ln -sfn ../place.odb $(SWCORE_125_TRIAL)/place.odb
	@for corner in $(SWCORE_CORNERS); do \
	  $(call swcore_125_run,flow/swcore/views.tcl,$(SWCORE_125_TRIAL)/views/views_$$corner.log,SWCORE_BUILD=$(SWCORE_125_TRIAL) SWCORE_CORNER=$$corner SWCORE_VIEWS_FROM=placed) \
	    || { echo "swcore_125: trial views of the $$corner corner"; tail -20 $(SWCORE_125_TRIAL)/views/views_$$corner.log; rm -f $@; exit 1; }; \
	  name=$$(case $$corner in typical) echo typ;; *) echo $$corner;; esac); \
	  python3 scripts/view_bounded_inputs.py $(SWCORE_125_TRIAL)/views/swcore_$${name}_model.lib $(SWCORE_125_TRIAL)/views/swcore_$${name}_bounded.tsv \
	    $(SWCORE_125_TRIAL)/views/swcore_$$name.lib > $(SWCORE_125_TRIAL)/views/bounded_$$name.log || { cat $(SWCORE_125_TRIAL)/views/bounded_$$name.log; rm -f $@; exit 1; }; \
	done

.PHONY: swcore-125-cts swcore-125-route swcore-125-detail swcore-125-routed swcore-125-eco swcore-125-gds swcore-125-views
swcore-125-cts: $(SWCORE_125_BUILD)/cts.odb ## clock tree of the grade's partition with its SRAM clock lead, and timing repair
swcore-125-route: $(SWCORE_125_BUILD)/route.odb ## global route of the grade's partition, with overflow and timing
swcore-125-detail: $(SWCORE_125_BUILD)/detail.odb ## detailed route of the grade's partition
swcore-125-routed: $(SWCORE_125_BUILD)/eco.def ## timing ECO of the grade's routed partition on the flow's extraction
swcore-125-eco: $(SWCORE_125_BUILD)/final.odb ## ECO of the grade's routed partition on sign-off's parasitics, final database
swcore-125-gds: $(SWCORE_125_BUILD)/final.gds ## final GDS of the grade's partition
swcore-125-views: $(SWCORE_125_VIEWS)/swcore_slow.lib ## abstract LEF and Liberty views of the grade's final partition, one corner a session

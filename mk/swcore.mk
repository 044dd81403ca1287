include $(ROOT)/tools/tools.mk

SWCORE_FILELIST ?= rtl/swcore.f
SWCORE_BUILD := $(BUILD)/swcore
SWCORE_RTL = $(shell grep -vE '^[[:space:]]*($$|#|//|[-+])' $(SWCORE_FILELIST) 2>/dev/null)

SWCORE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SWCORE_SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SWCORE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
swcore_view = $(firstword $(wildcard $(SWCORE_PLATFORM)/$(2)/$(1)$(3) $(SWCORE_SRAM_KIT)/$(2)/$(1)$(3)))
# Liberty from the kit first: the platform's 512x64 view has a unit slip in its A_DOUT capacitance limit
swcore_liberty = $(firstword $(wildcard $(SWCORE_SRAM_KIT)/lib/$(1)$(2) $(SWCORE_PLATFORM)/lib/$(1)$(2)))
SWCORE_LIBERTY := $(SWCORE_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(SWCORE_MACROS),$(call swcore_liberty,$(m),_slow_1p08V_125C.lib))
SWCORE_LEF := $(SWCORE_PLATFORM)/lef/sg13g2_tech.lef $(SWCORE_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach m,$(SWCORE_MACROS),$(call swcore_view,$(m),lef,.lef))
SWCORE_DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
	sg13g2_dfrbp_2 sg13g2_sdf*

SWCORE_FLOW := $(wildcard $(ROOT)/flow/common/*.tcl)
SWCORE_SDC := $(ROOT)/constraints/swcore_common.sdc $(ROOT)/constraints/swcore_func.sdc \
	$(ROOT)/constraints/swcore_shift.sdc $(ROOT)/constraints/swcore_bist.sdc

# content stamp: the file changes only when the listed files or words change
define swcore_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(SWCORE_BUILD)/synth.key: FORCE
	$(call swcore_stamp,$(SWCORE_FILELIST) $(SWCORE_RTL) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(SWCORE_SDC),$(SWCORE_LIBERTY) $(SWCORE_LEF) $(SWCORE_DONT_USE))

$(SWCORE_BUILD)/synth.v: $(SWCORE_BUILD)/synth.key
	@echo "swcore: synthesis"
	@rm -rf $(SWCORE_BUILD)/stages
	cd $(ROOT) && SYNTH_TOP=swcore SYNTH_RTL='$(SWCORE_RTL)' SYNTH_SDC=constraints/swcore_func.sdc \
	  SYNTH_OUT=$(SWCORE_BUILD) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_LIBERTY='$(SWCORE_LIBERTY)' \
	  SYNTH_LEF='$(SWCORE_LEF)' SYNTH_DONT_USE='$(SWCORE_DONT_USE)' \
	  $(SYNTH_RUN) > $(SWCORE_BUILD)/synth.log 2>&1 || { tail -30 $(SWCORE_BUILD)/synth.log; exit 1; }
	@cat $(SWCORE_BUILD)/cell_count.rpt

.PHONY: swcore-synth
swcore-synth: $(SWCORE_BUILD)/synth.v ## synthesize the switch core partition

SWCORE_PNR_ENV = cd $(ROOT) && SWCORE_BUILD=$(SWCORE_BUILD) SWCORE_THREADS=$(TOOL_THREADS)
SWCORE_FLOORPLAN_INPUTS = $(SWCORE_BUILD)/synth.v $(SWCORE_FLOW) $(ROOT)/flow/swcore/setup.tcl \
	$(ROOT)/flow/swcore/floorplan.tcl $(wildcard $(ROOT)/flow/swcore/pins.tcl) $(ROOT)/flow/swcore/pdn.tcl $(SWCORE_SDC)
SWCORE_PLACE_INPUTS = $(SWCORE_BUILD)/floorplan.odb $(SWCORE_FLOW) $(ROOT)/flow/swcore/setup.tcl \
	$(ROOT)/flow/swcore/place.tcl $(ROOT)/flow/swcore/constraints.tcl $(SWCORE_SDC)

$(SWCORE_BUILD)/floorplan.key: $(SWCORE_BUILD)/synth.v FORCE
	$(call swcore_stamp,$(SWCORE_FLOORPLAN_INPUTS) $(ROOT)/tools/tools.mk,$(SWCORE_MACROS))

$(SWCORE_BUILD)/floorplan.odb: $(SWCORE_BUILD)/floorplan.key
	@echo "swcore: floorplan, scan flops and power grid"
	$(SWCORE_PNR_ENV) $(PNR_RUN) -log $(SWCORE_BUILD)/floorplan.log flow/swcore/floorplan.tcl > /dev/null 2>&1 \
	  || { tail -20 $(SWCORE_BUILD)/floorplan.log; rm -f $@; exit 1; }

$(SWCORE_BUILD)/place.key: $(SWCORE_BUILD)/floorplan.odb FORCE
	$(call swcore_stamp,$(SWCORE_PLACE_INPUTS) $(ROOT)/tools/tools.mk,)

$(SWCORE_BUILD)/placed.def: $(SWCORE_BUILD)/place.key
	@echo "swcore: timing-driven placement and scan chains"
	@rm -f $@
	$(SWCORE_PNR_ENV) $(PNR_RUN) -log $(SWCORE_BUILD)/place.log flow/swcore/place.tcl > /dev/null 2>&1 \
	  || { tail -20 $(SWCORE_BUILD)/place.log; rm -f $@; exit 1; }
	@for mode in func shift bist; do \
	  $(SWCORE_PNR_ENV) SWCORE_MODE=$$mode $(PNR_RUN) -log $(SWCORE_BUILD)/constraints_$$mode.log flow/swcore/constraints.tcl \
	    > /dev/null 2>&1 || { echo "swcore: constraints of mode $$mode"; tail -20 $(SWCORE_BUILD)/constraints_$$mode.log; rm -f $@; exit 1; }; \
	done
	@head -2 $(SWCORE_BUILD)/place_timing.rpt

.PHONY: swcore-floorplan swcore-place swcore-check-floorplan swcore-check-floorplan-fault
swcore-floorplan: $(SWCORE_BUILD)/floorplan.odb ## floorplan, scan flops and power grid of the switch core

swcore-place: $(SWCORE_BUILD)/placed.def swcore-check-floorplan ## place the switch core and check it against its floorplan

swcore-check-floorplan: $(SWCORE_BUILD)/placed.def ## hold the placed switch core to its floorplan and scan targets
	$(SWCORE_PNR_ENV) SWCORE_CHECKED=$(SWCORE_BUILD)/place.odb $(PNR_RUN) -log $(SWCORE_BUILD)/check_floorplan.log \
	  scripts/check_floorplan.tcl > /dev/null 2>&1 || { grep -E '^(FAIL|ERROR|Error)' $(SWCORE_BUILD)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(SWCORE_BUILD)/check_floorplan.log | tail -1
	@$(SWCORE_PNR_ENV) GATES_CHECKED=$(SWCORE_BUILD)/place.odb GATES_LEVEL=swcore $(PNR_RUN) -log $(SWCORE_BUILD)/check_gates.log \
	  scripts/check_floorplan.tcl > /dev/null 2>&1 || { grep -E '^FAIL' $(SWCORE_BUILD)/check_gates.log; exit 1; }
	@grep -E '^PASS' $(SWCORE_BUILD)/check_gates.log

swcore-check-floorplan-fault: $(SWCORE_BUILD)/placed.def ## the floorplan check must fail on a turned bank
	$(SWCORE_PNR_ENV) $(PNR_RUN) -log $(SWCORE_BUILD)/fault.log tests/cases/swcore_turned_bank.tcl > /dev/null 2>&1
	$(SWCORE_PNR_ENV) SWCORE_CHECKED=$(SWCORE_BUILD)/turned_bank.odb $(PNR_RUN) -log $(SWCORE_BUILD)/check_fault.log \
	  scripts/check_floorplan.tcl > /dev/null 2>&1; test $$? -ne 0
	@grep -E '^FAIL' $(SWCORE_BUILD)/check_fault.log
SWCORE_VIEWS := $(SWCORE_BUILD)/views
SWCORE_CORNERS := slow typical fast

# One corner a session, since a model written with several corners loaded takes the slow clock-to-output.
# The views come from the final layout, with its tree and sign-off's extraction; continuous integration, which
# places the chip without routing the partition, takes them from the placed partition with ideal clocks
SWCORE_VIEWS_FROM ?= final
SWCORE_VIEWS_SOURCE := $(SWCORE_BUILD)/$(if $(filter placed,$(SWCORE_VIEWS_FROM)),place,final).odb

# sign-off's extraction of the final layout at every corner, which the final views are written with
SWCORE_SIGNOFF_FINAL := $(SWCORE_BUILD)/final_signoff
SWCORE_SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
$(SWCORE_SIGNOFF_FINAL)/report.json: $(SWCORE_BUILD)/final.odb $(ROOT)/signoff/swcore.toml $(ROOT)/signoff/swcore.limits.toml
	@echo "swcore: sign-off's parasitics of the final layout"
	cd $(ROOT) && $(SIGNOFF) run signoff/swcore.toml --only parasitics -j $(THREADS) --out $(SWCORE_SIGNOFF_FINAL) \
	  > $(SWCORE_BUILD)/final_signoff.log 2>&1; grep -E '^(PASS|FAIL|ERROR)' $(SWCORE_BUILD)/final_signoff.log
	@grep -q '^PASS  parasitics' $(SWCORE_BUILD)/final_signoff.log || { rm -f $@; exit 1; }
	@for corner in $(SWCORE_SIGNOFF_CORNERS); do \
	  test -s $(SWCORE_SIGNOFF_FINAL)/parasitics/$$corner.spef \
	    || { echo "no sign-off parasitics at $$corner in $(SWCORE_SIGNOFF_FINAL)"; rm -f $@; exit 1; }; \
	done

SWCORE_VIEWS_PARASITICS := $(if $(filter placed,$(SWCORE_VIEWS_FROM)),,$(SWCORE_SIGNOFF_FINAL)/report.json)
$(SWCORE_BUILD)/views.key: $(SWCORE_BUILD)/$(if $(filter placed,$(SWCORE_VIEWS_FROM)),placed.def,final.odb) $(SWCORE_VIEWS_PARASITICS) FORCE
	$(call swcore_stamp,$(SWCORE_VIEWS_SOURCE) $(ROOT)/flow/swcore/views.tcl $(ROOT)/scripts/view_bounded_inputs.py \
	  $(ROOT)/constraints/swcore_views.sdc $(SWCORE_SDC) \
	  $(if $(SWCORE_VIEWS_PARASITICS),$(foreach corner,$(SWCORE_SIGNOFF_CORNERS),$(SWCORE_SIGNOFF_FINAL)/parasitics/$(corner).spef)),$(SWCORE_CORNERS) $(SWCORE_VIEWS_FROM))

$(SWCORE_VIEWS)/swcore_slow.lib: $(SWCORE_BUILD)/views.key
	@echo "swcore: abstract and timing views"
	@mkdir -p $(SWCORE_VIEWS)
	@for corner in $(SWCORE_CORNERS); do \
	  $(SWCORE_PNR_ENV) SWCORE_CORNER=$$corner SWCORE_VIEWS_FROM=$(SWCORE_VIEWS_FROM) SWCORE_VIEWS_PARASITICS=$(SWCORE_SIGNOFF_FINAL)/parasitics \
	    $(PNR_RUN) -log $(SWCORE_VIEWS)/views_$$corner.log flow/swcore/views.tcl \
	    > /dev/null 2>&1 || { echo "swcore: views of the $$corner corner"; tail -20 $(SWCORE_VIEWS)/views_$$corner.log; rm -f $@; exit 1; }; \
	  name=$$(case $$corner in typical) echo typ;; *) echo $$corner;; esac); \
	  python3 scripts/view_bounded_inputs.py $(SWCORE_VIEWS)/swcore_$${name}_model.lib $(SWCORE_VIEWS)/swcore_$${name}_bounded.tsv \
	    $(SWCORE_VIEWS)/swcore_$$name.lib > $(SWCORE_VIEWS)/bounded_$$name.log || { cat $(SWCORE_VIEWS)/bounded_$$name.log; rm -f $@; exit 1; }; \
	done
	@ls $(SWCORE_VIEWS)/swcore.lef $(SWCORE_VIEWS)/swcore_typ.lib $(SWCORE_VIEWS)/swcore_fast.lib > /dev/null

.PHONY: swcore-views swcore-picture
swcore-views: $(SWCORE_VIEWS)/swcore_slow.lib ## abstract LEF and slow, typical and fast Liberty of the final switch core (SWCORE_VIEWS_FROM=placed: of the placed one)
	@grep -h '^views of' $(SWCORE_VIEWS)/views_*.log

$(SWCORE_BUILD)/placed.png: $(SWCORE_BUILD)/placed.def $(ROOT)/flow/swcore/picture.tcl
	$(SWCORE_PNR_ENV) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(TOOL_THREADS) -log $(SWCORE_BUILD)/picture.log \
	  flow/swcore/picture.tcl > /dev/null 2>&1 || { tail -20 $(SWCORE_BUILD)/picture.log; exit 1; }
	@test -s $@

swcore-picture: $(SWCORE_BUILD)/placed.png ## picture of the placed switch core

SWCORE_CTS_INPUTS = $(SWCORE_BUILD)/place.odb $(SWCORE_FLOW) $(ROOT)/flow/swcore/setup.tcl $(ROOT)/flow/swcore/clock.tcl \
	$(ROOT)/scripts/clock_report.tcl $(SWCORE_SDC) $(ROOT)/tools/tools.mk
SWCORE_ROUTE_INPUTS = $(SWCORE_BUILD)/cts.odb $(SWCORE_FLOW) $(ROOT)/flow/swcore/setup.tcl $(ROOT)/flow/swcore/route.tcl \
	$(SWCORE_SDC) $(ROOT)/tools/tools.mk
SWCORE_CLOCK_REPORT = $(SWCORE_PNR_ENV) $(3) SWCORE_CLOCKED=$(2) SWCORE_CLOCK_REPORT=$(SWCORE_BUILD)/$(1).rpt $(PNR_RUN) \
	-log $(SWCORE_BUILD)/$(1).log scripts/clock_report.tcl > /dev/null 2>&1

$(SWCORE_BUILD)/cts.key: $(SWCORE_BUILD)/placed.def FORCE
	$(call swcore_stamp,$(SWCORE_CTS_INPUTS),)

$(SWCORE_BUILD)/cts.odb: $(SWCORE_BUILD)/cts.key
	@echo "swcore: clock tree, timing repair at the slow and fast corners"
	$(SWCORE_PNR_ENV) $(PNR_RUN) -log $(SWCORE_BUILD)/cts.log flow/swcore/clock.tcl > /dev/null 2>&1 \
	  || { tail -20 $(SWCORE_BUILD)/cts.log; rm -f $@; exit 1; }
	$(call SWCORE_CLOCK_REPORT,clock,$@) || { grep -E '^(FAIL|Error)' $(SWCORE_BUILD)/clock.log; rm -f $@; exit 1; }
	@head -5 $(SWCORE_BUILD)/clock.rpt
	@head -2 $(SWCORE_BUILD)/cts_timing.rpt

$(SWCORE_BUILD)/route.key: $(SWCORE_BUILD)/cts.odb FORCE
	$(call swcore_stamp,$(SWCORE_ROUTE_INPUTS),)

$(SWCORE_BUILD)/route.odb: $(SWCORE_BUILD)/route.key
	@echo "swcore: global route"
	$(SWCORE_PNR_ENV) $(PNR_RUN) -log $(SWCORE_BUILD)/route.log flow/swcore/route.tcl > /dev/null 2>&1 \
	  || { tail -20 $(SWCORE_BUILD)/route.log; rm -f $@; exit 1; }
	@grep -E '^Total' $(SWCORE_BUILD)/route_overflow.rpt
	@head -4 $(SWCORE_BUILD)/route_timing.rpt

.PHONY: swcore-cts swcore-route swcore-clock-report-fault
swcore-cts: $(SWCORE_BUILD)/cts.odb ## clock tree of the switch core, with the SRAM clock pins ahead of the registers, and timing repair

swcore-route: $(SWCORE_BUILD)/route.odb ## global route of the switch core, with overflow and timing on its parasitics

swcore-clock-report-fault: $(SWCORE_BUILD)/cts.odb ## the clock report must fail on the placed design and on an offset that the tree does not give
	$(call SWCORE_CLOCK_REPORT,clock_fault,$(SWCORE_BUILD)/place.odb); test $$? -ne 0
	@grep -E '^FAIL' $(SWCORE_BUILD)/clock_fault.log | head -3
	$(call SWCORE_CLOCK_REPORT,clock_offset_fault,$<,SWCORE_SRAM_OFFSET='0.7 0.8'); test $$? -ne 0
	@grep -E '^FAIL' $(SWCORE_BUILD)/clock_offset_fault.log

include $(ROOT)/tools/equivalence.mk

SWCORE_DETAIL_INPUTS = $(SWCORE_BUILD)/route.odb $(SWCORE_FLOW) $(ROOT)/flow/swcore/setup.tcl $(ROOT)/flow/swcore/detail.tcl \
	$(SWCORE_SDC) $(ROOT)/tools/tools.mk
SWCORE_ECO_INPUTS = $(SWCORE_BUILD)/detail.odb $(SWCORE_FLOW) $(ROOT)/flow/swcore/setup.tcl $(ROOT)/flow/swcore/eco.tcl \
	$(SWCORE_SDC) $(ROOT)/tools/tools.mk

$(SWCORE_BUILD)/detail.key: $(SWCORE_BUILD)/route.odb FORCE
	$(call swcore_stamp,$(SWCORE_DETAIL_INPUTS),)

$(SWCORE_BUILD)/detail.odb: $(SWCORE_BUILD)/detail.key
	@echo "swcore: detailed route, antennas and fill"
	$(SWCORE_PNR_ENV) $(PNR_RUN) -log $(SWCORE_BUILD)/detail.log flow/swcore/detail.tcl > /dev/null 2>&1 \
	  || { tail -20 $(SWCORE_BUILD)/detail.log; rm -f $@; exit 1; }
	@echo "router markers: $$(grep -c '^violation type' $(SWCORE_BUILD)/detail_drc.rpt)"
	@head -2 $(SWCORE_BUILD)/detail_timing.rpt

$(SWCORE_BUILD)/eco.key: $(SWCORE_BUILD)/detail.odb FORCE
	$(call swcore_stamp,$(SWCORE_ECO_INPUTS),)

# the routed database, DEF and netlist come from the ECO stage, which keeps the routed design when timing is met
$(SWCORE_BUILD)/eco.def: $(SWCORE_BUILD)/eco.key
	@echo "swcore: timing ECO on the routed design"
	$(SWCORE_PNR_ENV) $(PNR_RUN) -log $(SWCORE_BUILD)/eco.log flow/swcore/eco.tcl > /dev/null 2>&1 \
	  || { tail -20 $(SWCORE_BUILD)/eco.log; rm -f $@; exit 1; }
	@echo "router markers: $$(grep -c '^violation type' $(SWCORE_BUILD)/eco_markers.rpt)"
	@head -4 $(SWCORE_BUILD)/eco_timing.rpt

# Sign-off's extraction and timing of the routed layout, for the last ECO. The slack check may fail here; the
# parasitics must pass and be there
SWCORE_SIGNOFF_ROUTED := $(SWCORE_BUILD)/routed_signoff
$(SWCORE_SIGNOFF_ROUTED)/report.json: $(SWCORE_BUILD)/eco.def $(ROOT)/signoff/swcore.toml $(ROOT)/signoff/swcore.limits.toml $(SWCORE_SDC)
	@echo "swcore: sign-off's parasitics and timing of the routed layout, which the last ECO repairs on; a slack miss here is not the verdict"
	cd $(ROOT) && $(SIGNOFF) run signoff/swcore.toml -D layout=eco --only parasitics,slack -j $(THREADS) \
	  --out $(SWCORE_SIGNOFF_ROUTED) > $(SWCORE_BUILD)/routed_signoff.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR)' $(SWCORE_BUILD)/routed_signoff.log | sed 's/^/  before the last ECO: /'
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  test -s $(SWCORE_SIGNOFF_ROUTED)/parasitics/$$corner.spef \
	    || { echo "no sign-off parasitics at $$corner in $(SWCORE_SIGNOFF_ROUTED)"; rm -f $@; exit 1; }; \
	done
	@grep -q '^PASS  parasitics' $(SWCORE_BUILD)/routed_signoff.log || { rm -f $@; exit 1; }

# the final database, DEF and netlist come from the ECO on sign-off's parasitics
SWCORE_SIGNOFF_ECO_INPUTS = $(SWCORE_FLOW) $(ROOT)/flow/swcore/setup.tcl $(ROOT)/flow/swcore/signoff_eco.tcl \
	$(SWCORE_SDC) $(ROOT)/tools/tools.mk
$(SWCORE_BUILD)/signoff_eco.key: FORCE
	$(call swcore_stamp,$(SWCORE_SIGNOFF_ECO_INPUTS),)

$(SWCORE_BUILD)/final.odb: $(SWCORE_SIGNOFF_ROUTED)/report.json $(SWCORE_BUILD)/signoff_eco.key
	@echo "swcore: ECO on sign-off's parasitics, final database, DEF and netlist"
	$(SWCORE_PNR_ENV) SWCORE_SIGNOFF_PARASITICS=$(SWCORE_SIGNOFF_ROUTED)/parasitics $(PNR_RUN) -log $(SWCORE_BUILD)/signoff_eco.log \
	  flow/swcore/signoff_eco.tcl > /dev/null 2>&1 || { tail -20 $(SWCORE_BUILD)/signoff_eco.log; rm -f $@; exit 1; }
	@grep -E "^routed layout on sign-off" $(SWCORE_BUILD)/signoff_eco.log
	@echo "router markers: $$(grep -c '^violation type' $(SWCORE_BUILD)/final_drc.rpt)"
	@head -4 $(SWCORE_BUILD)/final_timing.rpt

SWCORE_PYTHON ?= $(or $(PYTHON_EXE),python3)
SWCORE_GDS_LEF = $(SWCORE_PLATFORM)/lef/sg13g2_tech.lef $(SWCORE_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach m,$(SWCORE_MACROS),$(call swcore_view,$(m),lef,.lef))
SWCORE_GDS_CELLS = $(SWCORE_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(SWCORE_MACROS),$(call swcore_view,$(m),gds,.gds))
# the SRAMs' bit cell arrays hold these empty cells in the kit's own layouts
SWCORE_GDS_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(SWCORE_BUILD)/final.gds: $(SWCORE_BUILD)/final.odb $(ROOT)/tools/stream_gds.py
	@echo "swcore: GDS with the kit's cell and SRAM layouts"
	cd $(ROOT) && $(SWCORE_PYTHON) tools/stream_gds.py $(SWCORE_PLATFORM)/sg13g2.lyt $(SWCORE_PLATFORM)/sg13g2.map swcore \
	  $(SWCORE_BUILD)/final.def $(@:.gds=.new.gds) --lef $(SWCORE_GDS_LEF) --gds $(SWCORE_GDS_CELLS) --allow-empty '$(SWCORE_GDS_EMPTY)' \
	  > $(SWCORE_BUILD)/gds.log 2>&1 || { tail -20 $(SWCORE_BUILD)/gds.log; rm -f $(@:.gds=.new.gds); exit 1; }
	@mv $(@:.gds=.new.gds) $@
	@tail -1 $(SWCORE_BUILD)/gds.log

.PHONY: swcore-detail swcore-routed swcore-eco swcore-gds
swcore-detail: $(SWCORE_BUILD)/detail.odb ## detailed route of the switch core, after a global route without overflow and with timing nearly met

swcore-routed: $(SWCORE_BUILD)/eco.def ## timing ECO of the routed switch core on the flow's extraction

swcore-eco: $(SWCORE_BUILD)/final.odb ## ECO of the routed switch core on sign-off's parasitics, and its final database, DEF and netlist

swcore-gds: $(SWCORE_BUILD)/final.gds ## final GDS of the switch core with the kit's cell and SRAM layouts

# Release 1.2's ECO on release 1.1's layouts. It runs at commit 2994534, where this file was mk/swcore_eco1.mk
# the partition's ECO 1, on the routed database that release 1.1's flow rebuilds
SWCORE_ECO1_BUILD := $(BUILD)/swcore_eco1
SWCORE_ECO1_START := $(SWCORE_BUILD)/final.odb
SWCORE_ECO1_SDC := $(ROOT)/constraints/swcore_common.sdc $(ROOT)/constraints/swcore_eco1_func.sdc \
	$(ROOT)/constraints/swcore_eco1_shift.sdc $(ROOT)/constraints/swcore_eco1_bist.sdc
SWCORE_ECO1_ENV = cd $(ROOT) && SWCORE_BUILD=$(SWCORE_ECO1_BUILD) SWCORE_THREADS=$(TOOL_THREADS)
SWCORE_ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(SWCORE_RTL))

# the patched RTL synthesized as release 1.1 was, for the equivalence check of the ECO layout
$(SWCORE_ECO1_BUILD)/synth.key: $(ECO1_SRC)/patched FORCE
	$(call swcore_stamp,$(SWCORE_ECO1_RTL) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(SWCORE_ECO1_SDC),$(SWCORE_LIBERTY) $(SWCORE_LEF) $(SWCORE_DONT_USE))

$(SWCORE_ECO1_BUILD)/synth.v: $(SWCORE_ECO1_BUILD)/synth.key
	@echo "swcore_eco1: synthesis of the patched RTL"
	@rm -rf $(SWCORE_ECO1_BUILD)/stages
	cd $(ROOT) && SYNTH_TOP=swcore SYNTH_RTL='$(SWCORE_ECO1_RTL)' SYNTH_SDC=constraints/swcore_eco1_func.sdc \
	  SYNTH_OUT=$(SWCORE_ECO1_BUILD) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_LIBERTY='$(SWCORE_LIBERTY)' \
	  SYNTH_LEF='$(SWCORE_LEF)' SYNTH_DONT_USE='$(SWCORE_DONT_USE)' \
	  $(SYNTH_RUN) > $(SWCORE_ECO1_BUILD)/synth.log 2>&1 || { tail -30 $(SWCORE_ECO1_BUILD)/synth.log; exit 1; }
	@tail -1 $(SWCORE_ECO1_BUILD)/cell_count.rpt

$(SWCORE_ECO1_BUILD)/eco1.key: $(SWCORE_ECO1_START) FORCE
	$(call swcore_stamp,$(SWCORE_ECO1_START) $(SWCORE_FLOW) $(ROOT)/flow/swcore/setup.tcl $(ROOT)/flow/swcore/eco1.tcl \
	  $(ROOT)/flow/eco/reconnect.tcl $(SWCORE_ECO1_SDC) $(ROOT)/tools/tools.mk,)

$(SWCORE_ECO1_BUILD)/final.odb: $(SWCORE_ECO1_BUILD)/eco1.key
	@echo "swcore_eco1: clock gates' test enables to scan_en, touched nets routed again"
	$(SWCORE_ECO1_ENV) SWCORE_ECO1_START=$(SWCORE_ECO1_START) $(PNR_RUN) -log $(SWCORE_ECO1_BUILD)/eco1.log \
	  flow/swcore/eco1.tcl > /dev/null 2>&1 || { tail -20 $(SWCORE_ECO1_BUILD)/eco1.log; rm -f $@; exit 1; }
	@grep -E '^\[INFO ECO-000[12]\]' $(SWCORE_ECO1_BUILD)/eco1.log
	@echo "router markers: $$(grep -c '^violation type' $(SWCORE_ECO1_BUILD)/final_drc.rpt)"

$(SWCORE_ECO1_BUILD)/final.def $(SWCORE_ECO1_BUILD)/final.v: $(SWCORE_ECO1_BUILD)/final.odb

$(SWCORE_ECO1_BUILD)/final.gds: $(SWCORE_ECO1_BUILD)/final.odb $(ROOT)/tools/stream_gds.py
	@echo "swcore_eco1: GDS with the kit's cell and SRAM layouts"
	cd $(ROOT) && $(SWCORE_PYTHON) tools/stream_gds.py $(SWCORE_PLATFORM)/sg13g2.lyt $(SWCORE_PLATFORM)/sg13g2.map swcore \
	  $(SWCORE_ECO1_BUILD)/final.def $(@:.gds=.new.gds) --lef $(SWCORE_GDS_LEF) --gds $(SWCORE_GDS_CELLS) \
	  --allow-empty '$(SWCORE_GDS_EMPTY)' > $(SWCORE_ECO1_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(SWCORE_ECO1_BUILD)/gds.log; rm -f $(@:.gds=.new.gds); exit 1; }
	@mv $(@:.gds=.new.gds) $@
	@tail -1 $(SWCORE_ECO1_BUILD)/gds.log

# sign-off's extraction of the ECO layout, which its views are written with
SWCORE_ECO1_SIGNOFF_FINAL := $(SWCORE_ECO1_BUILD)/final_signoff
$(SWCORE_ECO1_SIGNOFF_FINAL)/report.json: $(SWCORE_ECO1_BUILD)/final.odb $(ROOT)/signoff/swcore_eco1.toml \
	$(ROOT)/signoff/swcore.limits.toml $(ROOT)/designs/swcore_eco1.json $(ECO1_SRC)/patched
	@echo "swcore_eco1: sign-off's parasitics of the ECO layout"
	cd $(ROOT) && $(SIGNOFF) run signoff/swcore_eco1.toml --only parasitics -j $(THREADS) --out $(SWCORE_ECO1_SIGNOFF_FINAL) \
	  > $(SWCORE_ECO1_BUILD)/final_signoff.log 2>&1; grep -E '^(PASS|FAIL|ERROR)' $(SWCORE_ECO1_BUILD)/final_signoff.log
	@grep -q '^PASS  parasitics' $(SWCORE_ECO1_BUILD)/final_signoff.log || { rm -f $@; exit 1; }
	@for corner in $(SWCORE_SIGNOFF_CORNERS); do \
	  test -s $(SWCORE_ECO1_SIGNOFF_FINAL)/parasitics/$$corner.spef \
	    || { echo "no sign-off parasitics at $$corner in $(SWCORE_ECO1_SIGNOFF_FINAL)"; rm -f $@; exit 1; }; \
	done

# one corner a session, as for release 1.1
SWCORE_ECO1_VIEWS := $(SWCORE_ECO1_BUILD)/views
$(SWCORE_ECO1_BUILD)/views.key: $(SWCORE_ECO1_BUILD)/final.odb $(SWCORE_ECO1_SIGNOFF_FINAL)/report.json FORCE
	$(call swcore_stamp,$(SWCORE_ECO1_BUILD)/final.odb $(ROOT)/flow/swcore/views.tcl $(ROOT)/scripts/view_bounded_inputs.py \
	  $(ROOT)/constraints/swcore_views.sdc $(ROOT)/constraints/swcore_common.sdc \
	  $(foreach corner,$(SWCORE_SIGNOFF_CORNERS),$(SWCORE_ECO1_SIGNOFF_FINAL)/parasitics/$(corner).spef),$(SWCORE_CORNERS))

$(SWCORE_ECO1_VIEWS)/swcore_slow.lib: $(SWCORE_ECO1_BUILD)/views.key
	@echo "swcore_eco1: abstract and timing views"
	@mkdir -p $(SWCORE_ECO1_VIEWS)
	@for corner in $(SWCORE_CORNERS); do \
	  $(SWCORE_ECO1_ENV) SWCORE_CORNER=$$corner SWCORE_VIEWS_FROM=final SWCORE_VIEWS_PARASITICS=$(SWCORE_ECO1_SIGNOFF_FINAL)/parasitics \
	    $(PNR_RUN) -log $(SWCORE_ECO1_VIEWS)/views_$$corner.log flow/swcore/views.tcl \
	    > /dev/null 2>&1 || { echo "swcore_eco1: views of the $$corner corner"; tail -20 $(SWCORE_ECO1_VIEWS)/views_$$corner.log; rm -f $@; exit 1; }; \
	  name=$$(case $$corner in typical) echo typ;; *) echo $$corner;; esac); \
	  python3 scripts/view_bounded_inputs.py $(SWCORE_ECO1_VIEWS)/swcore_$${name}_model.lib $(SWCORE_ECO1_VIEWS)/swcore_$${name}_bounded.tsv \
	    $(SWCORE_ECO1_VIEWS)/swcore_$$name.lib > $(SWCORE_ECO1_VIEWS)/bounded_$$name.log \
	    || { cat $(SWCORE_ECO1_VIEWS)/bounded_$$name.log; rm -f $@; exit 1; }; \
	done
	@ls $(SWCORE_ECO1_VIEWS)/swcore.lef $(SWCORE_ECO1_VIEWS)/swcore_typ.lib $(SWCORE_ECO1_VIEWS)/swcore_fast.lib > /dev/null

.PHONY: swcore-eco1 swcore-eco1-gds swcore-eco1-views swcore-eco1-synth
swcore-eco1-synth: $(SWCORE_ECO1_BUILD)/synth.v ## synthesis of the patched partition RTL, the ECO's equivalence reference

swcore-eco1: $(SWCORE_ECO1_BUILD)/final.odb ## ECO 1 on the released routed partition: gates' test enables from scan_en

swcore-eco1-gds: $(SWCORE_ECO1_BUILD)/final.gds ## GDS of the partition after ECO 1

swcore-eco1-views: $(SWCORE_ECO1_VIEWS)/swcore_slow.lib ## abstract and timing views of the partition after ECO 1
	@grep -h '^views of' $(SWCORE_ECO1_VIEWS)/views_*.log

.PHONY: swcore-eco1-all
swcore-eco1-all: swcore-eco1-gds swcore-eco1-synth swcore-eco1-views ## the partition's ECO layout, GDS, views and equivalence reference

# the ECO stage alone, on the released database already built, in paths relative to the checkout: for the fault
# cases of sign-off, which plant a changed ECO script in a copy of the project and its build
.PHONY: swcore-eco1-stage
swcore-eco1-stage: ## the partition's ECO stage again on the built release database, with nothing before it remade
	SWCORE_BUILD=build/swcore_eco1 SWCORE_THREADS=$(TOOL_THREADS) SWCORE_ECO1_START=build/swcore/final.odb \
	  $(PNR_RUN) -log build/swcore_eco1/eco1.log flow/swcore/eco1.tcl > /dev/null 2>&1 \
	  || { tail -20 build/swcore_eco1/eco1.log; exit 1; }
	@grep -E '^\[INFO ECO-000[12]\]' build/swcore_eco1/eco1.log

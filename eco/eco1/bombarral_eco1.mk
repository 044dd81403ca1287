# Release 1.2's ECO on release 1.1's layouts. It runs at commit 2994534, where this file was mk/bombarral_eco1.mk
# the chip's ECO 1, on the routed database that release 1.1's flow rebuilds, with the partition's ECO views
BOMBARRAL_ECO1_BUILD := $(BUILD)/bombarral_eco1
BOMBARRAL_ECO1_START := $(BOMBARRAL_BUILD)/final.odb
BOMBARRAL_ECO1_PARTITION_VIEWS := $(BUILD)/swcore_eco1/views
BOMBARRAL_ECO1_PARTITION_LEF := $(BOMBARRAL_ECO1_PARTITION_VIEWS)/swcore.lef
BOMBARRAL_ECO1_PARTITION_LIB := $(BOMBARRAL_ECO1_PARTITION_VIEWS)/swcore_slow.lib
BOMBARRAL_ECO1_PARTITION_GDS := $(BUILD)/swcore_eco1/final.gds
BOMBARRAL_ECO1_ENV = BOMBARRAL_BUILD=$(BOMBARRAL_ECO1_BUILD) BOMBARRAL_PARTITION_LEF=$(BOMBARRAL_ECO1_PARTITION_LEF) \
	BOMBARRAL_PARTITION_LIB=$(BOMBARRAL_ECO1_PARTITION_LIB)
BOMBARRAL_ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(BOMBARRAL_RTL))

# the patched RTL synthesized as release 1.1 was, with the partition's ECO view, for the equivalence check
$(BOMBARRAL_ECO1_BUILD)/synth.key: $(BUILD)/eco1/src/patched $(BOMBARRAL_ECO1_PARTITION_LIB) FORCE
	$(call bombarral_stamp,$(BOMBARRAL_ECO1_RTL) $(ROOT)/tools/synth.tcl $(BOMBARRAL_SDC) $(BOMBARRAL_ECO1_PARTITION_LIB),$(BOMBARRAL_LIBERTY) $(BOMBARRAL_LEF) $(BOMBARRAL_DONT_USE))

$(BOMBARRAL_ECO1_BUILD)/synth.v: $(BOMBARRAL_ECO1_BUILD)/synth.key
	@echo "bombarral_eco1: synthesis of the patched RTL"
	@rm -rf $(BOMBARRAL_ECO1_BUILD)/stages
	cd $(ROOT) && SYNTH_TOP=bombarral SYNTH_RTL='$(BOMBARRAL_ECO1_RTL)' SYNTH_SDC=constraints/bombarral_func.sdc \
	  SYNTH_OUT=$(BOMBARRAL_ECO1_BUILD) SYNTH_THREADS=$(TOOL_THREADS) \
	  SYNTH_LIBERTY='$(BOMBARRAL_LIBERTY) $(BOMBARRAL_ECO1_PARTITION_LIB)' \
	  SYNTH_LEF='$(BOMBARRAL_LEF)' SYNTH_DONT_USE='$(BOMBARRAL_DONT_USE)' \
	  $(SYNTH_RUN) > $(BOMBARRAL_ECO1_BUILD)/synth.log 2>&1 || { tail -30 $(BOMBARRAL_ECO1_BUILD)/synth.log; exit 1; }
	@tail -1 $(BOMBARRAL_ECO1_BUILD)/cell_count.rpt

$(BOMBARRAL_ECO1_BUILD)/eco1.key: $(BOMBARRAL_ECO1_START) $(BOMBARRAL_ECO1_PARTITION_LIB) FORCE
	$(call bombarral_stamp,$(BOMBARRAL_ECO1_START) $(BOMBARRAL_ECO1_PARTITION_LEF) $(BOMBARRAL_ECO1_PARTITION_LIB) \
	  $(BOMBARRAL_ECO1_PARTITION_VIEWS)/swcore_fast.lib $(BOMBARRAL_SDC) $(BOMBARRAL_COMMON_FLOW) $(ROOT)/flow/eco/reconnect.tcl \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl eco1.tcl),)

$(BOMBARRAL_ECO1_BUILD)/final.odb: $(BOMBARRAL_ECO1_BUILD)/eco1.key
	@echo "bombarral_eco1: clock gates' test enables to scan_en, touched nets routed again"
	cd $(ROOT) && $(BOMBARRAL_ECO1_ENV) BOMBARRAL_ECO1_START=$(BOMBARRAL_ECO1_START) $(PNR_RUN) flow/bombarral/eco1.tcl \
	  > $(BOMBARRAL_ECO1_BUILD)/eco1.log 2>&1 || { tail -30 $(BOMBARRAL_ECO1_BUILD)/eco1.log; rm -f $@; exit 1; }
	@grep -E '^\[INFO ECO-000[23]\]' $(BOMBARRAL_ECO1_BUILD)/eco1.log
	@echo "router markers: $$(grep -c '^violation type' $(BOMBARRAL_ECO1_BUILD)/final_drc.rpt)"

$(BOMBARRAL_ECO1_BUILD)/final.def $(BOMBARRAL_ECO1_BUILD)/final.v: $(BOMBARRAL_ECO1_BUILD)/final.odb

# GDS as for release 1.1: kit layouts and the partition's ECO GDS, seal ring, then metal, Activ and GatPoly fill
# made again on the rerouted layout
BOMBARRAL_ECO1_GDS_LEF = $(BOMBARRAL_LEF) $(BOMBARRAL_PLATFORM)/lef/sg13g2_io.lef $(BOMBARRAL_PLATFORM)/lef/bondpad_70x70.lef \
	$(BOMBARRAL_ECO1_PARTITION_LEF)

$(BOMBARRAL_ECO1_BUILD)/merged.gds: $(BOMBARRAL_ECO1_BUILD)/final.odb $(BOMBARRAL_ECO1_PARTITION_GDS) $(ROOT)/flow/bombarral/gds.py
	@echo "bombarral_eco1: GDS with the kit's cell and pad layouts and the partition"
	cd $(ROOT) && $(BOMBARRAL_PYTHON) flow/bombarral/gds.py $(BOMBARRAL_PLATFORM)/sg13g2.lyt $(BOMBARRAL_PLATFORM)/sg13g2.map bombarral \
	  $(BOMBARRAL_ECO1_BUILD)/final.def $(@:.gds=.new.gds) --lef $(BOMBARRAL_ECO1_GDS_LEF) --gds $(BOMBARRAL_GDS_CELLS) \
	  --partition $(BOMBARRAL_ECO1_PARTITION_GDS) --allow-empty '$(BOMBARRAL_GDS_EMPTY)' \
	  > $(BOMBARRAL_ECO1_BUILD)/gds.log 2>&1 || { tail -20 $(BOMBARRAL_ECO1_BUILD)/gds.log; rm -f $(@:.gds=.new.gds); exit 1; }
	@mv $(@:.gds=.new.gds) $@
	@tail -1 $(BOMBARRAL_ECO1_BUILD)/gds.log

$(BOMBARRAL_ECO1_BUILD)/sealed.gds: $(BOMBARRAL_ECO1_BUILD)/merged.gds
	@echo "bombarral_eco1: seal ring"
	@rm -f $@
	read -r width height < <(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit }' $(BOMBARRAL_ECO1_BUILD)/final.def) && \
	$(BOMBARRAL_KLAYOUT) -r $(BOMBARRAL_KLAYOUT_SCRIPTS)/sealring.py -rd input=$< -rd output=$@ \
	  -rd width=$$width -rd height=$$height > $(BOMBARRAL_ECO1_BUILD)/sealring.log 2>&1 \
	  || { tail -20 $(BOMBARRAL_ECO1_BUILD)/sealring.log; exit 1; }
	@test -s $@

$(BOMBARRAL_ECO1_BUILD)/metal_fill.gds: $(BOMBARRAL_ECO1_BUILD)/sealed.gds
	@echo "bombarral_eco1: metal fill"
	@rm -f $@
	$(BOMBARRAL_KLAYOUT) -r $(BOMBARRAL_KLAYOUT_SCRIPTS)/filler.py -rd output_file=$(@:.gds=.new.gds) -rd no_activ $< \
	  > $(BOMBARRAL_ECO1_BUILD)/metal_fill.log 2>&1 || { tail -20 $(BOMBARRAL_ECO1_BUILD)/metal_fill.log; exit 1; }
	@mv $(@:.gds=.new.gds) $@

$(BOMBARRAL_ECO1_BUILD)/final.gds: $(BOMBARRAL_ECO1_BUILD)/metal_fill.gds $(ROOT)/flow/bombarral/fill.py
	@echo "bombarral_eco1: Activ, GatPoly and core metal fill"
	@rm -f $@
	cd $(ROOT) && $(BOMBARRAL_PYTHON) flow/bombarral/fill.py $< $(@:.gds=.new.gds) --def $(BOMBARRAL_ECO1_BUILD)/final.def \
	  --report $(BOMBARRAL_ECO1_BUILD)/fill.rpt --no-metal-fill-cells '$(BOMBARRAL_NO_METAL_FILL)' --workers 2 \
	  > $(BOMBARRAL_ECO1_BUILD)/fill.log 2>&1 || { tail -20 $(BOMBARRAL_ECO1_BUILD)/fill.log; rm -f $(@:.gds=.new.gds); exit 1; }
	@mv $(@:.gds=.new.gds) $@
	@head -10 $(BOMBARRAL_ECO1_BUILD)/fill.rpt

.PHONY: bombarral-eco1 bombarral-eco1-gds bombarral-eco1-synth
bombarral-eco1-synth: $(BOMBARRAL_ECO1_BUILD)/synth.v ## synthesis of the patched chip RTL, the ECO's equivalence reference

bombarral-eco1: $(BOMBARRAL_ECO1_BUILD)/final.odb ## ECO 1 on the released routed chip: gates' test enables from scan_en

bombarral-eco1-gds: $(BOMBARRAL_ECO1_BUILD)/final.gds ## GDS of the chip after ECO 1, with its fill made again

.PHONY: bombarral-eco1-all
bombarral-eco1-all: bombarral-eco1-gds bombarral-eco1-synth ## the chip's ECO layout, GDS and equivalence reference

# the ECO stage alone, on the released database already built, in paths relative to the checkout, for sign-off's
# fault cases
.PHONY: bombarral-eco1-stage
bombarral-eco1-stage: ## the chip's ECO stage again on the built release database, with nothing before it remade
	BOMBARRAL_BUILD=build/bombarral_eco1 BOMBARRAL_PARTITION_LEF=build/swcore_eco1/views/swcore.lef \
	  BOMBARRAL_PARTITION_LIB=build/swcore_eco1/views/swcore_slow.lib BOMBARRAL_ECO1_START=build/bombarral/final.odb \
	  $(PNR_RUN) flow/bombarral/eco1.tcl > build/bombarral_eco1/eco1.log 2>&1 || { tail -20 build/bombarral_eco1/eco1.log; exit 1; }
	@grep -E '^\[INFO ECO-000[23]\]' build/bombarral_eco1/eco1.log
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

# Release 2.0, the 125 MHz grade of the chip: the release's RTL with the grade's patch, on the grade's partition
# views, taken through the release's stage scripts as they are, each run by flow/grade125/run.tcl with
# flow/bombarral_125/settings.tcl, which holds the grade's constraints in place of the release's. The die, pad map,
# keep-out and supply pads are the release's. Every output goes under build/bombarral_125
BOMBARRAL_125_BUILD := $(BUILD)/bombarral_125
BOMBARRAL_125_RTL = $(addprefix $(G125_SRC)/,$(BOMBARRAL_RTL))

# the trial places the chip against views of the placed partition; the layout takes those of its final layout
BOMBARRAL_125_VIEWS_FROM ?= final
BOMBARRAL_125_PARTITION_VIEWS := $(BUILD)/swcore_125/$(if $(filter placed,$(BOMBARRAL_125_VIEWS_FROM)),trial/views,views)
BOMBARRAL_125_PARTITION_LEF := $(BOMBARRAL_125_PARTITION_VIEWS)/swcore.lef
BOMBARRAL_125_PARTITION_LIB := $(BOMBARRAL_125_PARTITION_VIEWS)/swcore_slow.lib
$(BOMBARRAL_125_PARTITION_LEF): $(BOMBARRAL_125_PARTITION_LIB)
BOMBARRAL_125_PARTITION_DB := $(BUILD)/swcore_125/place.odb

BOMBARRAL_125_SDC := $(BOMBARRAL_SDC) $(wildcard $(ROOT)/constraints/grade125/bombarral_125_*.sdc)
BOMBARRAL_125_FLOW := $(BOMBARRAL_COMMON_FLOW) $(ROOT)/flow/grade125/run.tcl $(ROOT)/flow/grade125/map.tcl \
	$(ROOT)/flow/bombarral_125/settings.tcl
BOMBARRAL_125_ENV = BOMBARRAL_BUILD=$(BOMBARRAL_125_BUILD) BOMBARRAL_PARTITION_LEF=$(BOMBARRAL_125_PARTITION_LEF) \
	BOMBARRAL_PARTITION_LIB=$(BOMBARRAL_125_PARTITION_LIB) GRADE_SETTINGS=flow/bombarral_125/settings.tcl

$(BOMBARRAL_125_BUILD)/synth.key: FORCE $(BUILD)/grade125/src/patched $(BOMBARRAL_125_PARTITION_LIB)
	$(call bombarral_stamp,$(BOMBARRAL_125_RTL) $(ROOT)/tools/synth.tcl \
	  $(BOMBARRAL_125_SDC) $(BOMBARRAL_125_PARTITION_LIB),$(BOMBARRAL_LIBERTY) $(BOMBARRAL_LEF) $(BOMBARRAL_DONT_USE))

$(BOMBARRAL_125_BUILD)/synth.v: $(BOMBARRAL_125_BUILD)/synth.key
	@echo "bombarral_125: synthesis"
	@rm -rf $(BOMBARRAL_125_BUILD)/stages
	cd $(ROOT) && SYNTH_TOP=bombarral SYNTH_RTL='$(BOMBARRAL_125_RTL)' SYNTH_SDC=constraints/grade125/bombarral_125_func.sdc \
	  SYNTH_OUT=$(BOMBARRAL_125_BUILD) SYNTH_THREADS=$(TOOL_THREADS) \
	  SYNTH_LIBERTY='$(BOMBARRAL_LIBERTY) $(BOMBARRAL_125_PARTITION_LIB)' \
	  SYNTH_LEF='$(BOMBARRAL_LEF)' SYNTH_DONT_USE='$(BOMBARRAL_DONT_USE)' \
	  $(SYNTH_RUN) > $(BOMBARRAL_125_BUILD)/synth.log 2>&1 || { tail -30 $(BOMBARRAL_125_BUILD)/synth.log; exit 1; }
	@tail -1 $(BOMBARRAL_125_BUILD)/cell_count.rpt

$(BOMBARRAL_125_BUILD)/floorplan.key: FORCE $(BOMBARRAL_125_BUILD)/synth.v $(BOMBARRAL_125_PARTITION_LEF)
	$(call bombarral_stamp,$(BOMBARRAL_125_BUILD)/synth.v $(BOMBARRAL_125_PARTITION_LEF) $(BOMBARRAL_125_PARTITION_LIB) \
	  $(BOMBARRAL_125_SDC) $(BOMBARRAL_125_FLOW) \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl floorplan.tcl pdn.tcl) $(ROOT)/flow/bombarral/clock_mux.tcl,)

$(BOMBARRAL_125_BUILD)/floorplan.odb: $(BOMBARRAL_125_BUILD)/floorplan.key
	@echo "bombarral_125: floorplan, pad ring and power grid"
	cd $(ROOT) && $(BOMBARRAL_125_ENV) GRADE_SCRIPT=flow/bombarral/floorplan.tcl $(PNR_RUN) flow/grade125/run.tcl \
	  > $(BOMBARRAL_125_BUILD)/floorplan.log 2>&1 || { tail -30 $(BOMBARRAL_125_BUILD)/floorplan.log; exit 1; }
	cd $(ROOT) && $(BOMBARRAL_125_ENV) GRADE_SCRIPT=flow/bombarral/clock_mux.tcl $(PNR_RUN) flow/grade125/run.tcl \
	  > $(BOMBARRAL_125_BUILD)/clock_mux.log 2>&1 || { tail -30 $(BOMBARRAL_125_BUILD)/clock_mux.log; exit 1; }
	@grep '^u_refmux placed' $(BOMBARRAL_125_BUILD)/clock_mux.log

$(BOMBARRAL_125_BUILD)/place.key: FORCE
	$(call bombarral_stamp,$(BOMBARRAL_125_SDC) $(BOMBARRAL_125_FLOW) \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl repair.tcl place.tcl),)

$(BOMBARRAL_125_BUILD)/placed.odb: $(BOMBARRAL_125_BUILD)/floorplan.odb $(BOMBARRAL_125_BUILD)/place.key
	@echo "bombarral_125: placement"
	cd $(ROOT) && $(BOMBARRAL_125_ENV) GRADE_SCRIPT=flow/bombarral/place.tcl $(PNR_RUN) flow/grade125/run.tcl \
	  > $(BOMBARRAL_125_BUILD)/place.log 2>&1 || { tail -30 $(BOMBARRAL_125_BUILD)/place.log; exit 1; }
	@head -2 $(BOMBARRAL_125_BUILD)/place_slack.rpt

$(BOMBARRAL_125_BUILD)/placed.def: $(BOMBARRAL_125_BUILD)/placed.odb

# scan: the placed flops become scan flops in place and are stitched by location into two chains through the partition
$(BOMBARRAL_125_BUILD)/scan.key: FORCE
	$(call bombarral_stamp,$(BOMBARRAL_125_SDC) $(BOMBARRAL_125_FLOW) \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl repair.tcl clocks.tcl scan.tcl),)

$(BOMBARRAL_125_BUILD)/scan.odb: $(BOMBARRAL_125_BUILD)/placed.odb $(BOMBARRAL_125_BUILD)/scan.key
	@echo "bombarral_125: scan flops, chains and scan enable tree"
	cd $(ROOT) && $(BOMBARRAL_125_ENV) GRADE_SCRIPT=flow/bombarral/scan.tcl $(PNR_RUN) flow/grade125/run.tcl \
	  > $(BOMBARRAL_125_BUILD)/scan.log 2>&1 || { tail -30 $(BOMBARRAL_125_BUILD)/scan.log; rm -f $@; exit 1; }
	@grep -E '^chain' $(BOMBARRAL_125_BUILD)/scan.log
	@head -2 $(BOMBARRAL_125_BUILD)/scan_slack.rpt

# clock trees: clk_core balanced to the partition's insertion delay, the clk_ref trunk round the ring, the SPI tree
$(BOMBARRAL_125_BUILD)/cts.key: FORCE
	$(call bombarral_stamp,$(BOMBARRAL_125_SDC) $(BOMBARRAL_125_FLOW) $(BOMBARRAL_125_PARTITION_LIB) \
	  $(ROOT)/scripts/clock_tree_report.tcl \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl clocks.tcl clock.tcl),)

BOMBARRAL_125_CLOCK_REPORT = cd $(ROOT) && $(BOMBARRAL_125_ENV) CLOCK_TREE_CHECKED=$(2) CLOCK_TREE_REPORT=$(BOMBARRAL_125_BUILD)/$(1).rpt \
	  GRADE_SCRIPT=scripts/clock_tree_report.tcl $(PNR_RUN) flow/grade125/run.tcl > $(BOMBARRAL_125_BUILD)/$(1).log 2>&1

$(BOMBARRAL_125_BUILD)/cts.odb: $(BOMBARRAL_125_BUILD)/scan.odb $(BOMBARRAL_125_BUILD)/cts.key
	@echo "bombarral_125: clock trees, timing repair at the slow and fast corners"
	cd $(ROOT) && $(BOMBARRAL_125_ENV) GRADE_SCRIPT=flow/bombarral/clock.tcl $(PNR_RUN) flow/grade125/run.tcl \
	  > $(BOMBARRAL_125_BUILD)/cts.log 2>&1 || { tail -30 $(BOMBARRAL_125_BUILD)/cts.log; rm -f $@; exit 1; }
	$(call BOMBARRAL_125_CLOCK_REPORT,clock_tree,$@) || { grep -E '^(FAIL|Error)' $(BOMBARRAL_125_BUILD)/clock_tree.log; rm -f $@; exit 1; }
	@grep -E '^(clk_|spi_)' $(BOMBARRAL_125_BUILD)/clock_tree.rpt | head -12
	@head -2 $(BOMBARRAL_125_BUILD)/cts_timing.rpt

# the scan shift mode on the built trees: the scan enable's delay, hold of the chains and resets, recovery in shift
$(BOMBARRAL_125_BUILD)/shift.key: FORCE
	$(call bombarral_stamp,$(BOMBARRAL_125_SDC) $(BOMBARRAL_125_FLOW) $(BOMBARRAL_125_PARTITION_LIB) \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl shift.tcl),)

$(BOMBARRAL_125_BUILD)/shift.odb: $(BOMBARRAL_125_BUILD)/cts.odb $(BOMBARRAL_125_BUILD)/shift.key
	@echo "bombarral_125: scan shift mode, hold and recovery repair"
	cd $(ROOT) && $(BOMBARRAL_125_ENV) GRADE_SCRIPT=flow/bombarral/shift.tcl $(PNR_RUN) flow/grade125/run.tcl \
	  > $(BOMBARRAL_125_BUILD)/shift.log 2>&1 || { tail -30 $(BOMBARRAL_125_BUILD)/shift.log; rm -f $@; exit 1; }
	@grep '^scan enable' $(BOMBARRAL_125_BUILD)/shift.log
	@head -4 $(BOMBARRAL_125_BUILD)/shift_timing.rpt

# global route on Metal2 to Metal5 around the keep-out, with repair on the routed parasitics
$(BOMBARRAL_125_BUILD)/route.key: FORCE
	$(call bombarral_stamp,$(BOMBARRAL_125_SDC) $(BOMBARRAL_125_FLOW) $(BOMBARRAL_125_PARTITION_LIB) \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl keepout.tcl budgets.tcl route.tcl),)

$(BOMBARRAL_125_BUILD)/route.odb: $(BOMBARRAL_125_BUILD)/shift.odb $(BOMBARRAL_125_BUILD)/route.key
	@echo "bombarral_125: global route, timing repair on its parasitics"
	cd $(ROOT) && $(BOMBARRAL_125_ENV) GRADE_SCRIPT=flow/bombarral/route.tcl $(PNR_RUN) flow/grade125/run.tcl \
	  > $(BOMBARRAL_125_BUILD)/route.log 2>&1 || { tail -30 $(BOMBARRAL_125_BUILD)/route.log; rm -f $@; exit 1; }
	@grep -E '^Total' $(BOMBARRAL_125_BUILD)/route_overflow.rpt
	@head -4 $(BOMBARRAL_125_BUILD)/route_timing.rpt

# detailed route, antennas and fill, after a global route within its reserve and with timing nearly met
$(BOMBARRAL_125_BUILD)/detail.key: FORCE
	$(call bombarral_stamp,$(BOMBARRAL_125_SDC) $(BOMBARRAL_125_FLOW) $(BOMBARRAL_125_PARTITION_LIB) \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl budgets.tcl detail.tcl),)

$(BOMBARRAL_125_BUILD)/detail.odb: $(BOMBARRAL_125_BUILD)/route.odb $(BOMBARRAL_125_BUILD)/detail.key
	@echo "bombarral_125: detailed route, antennas and fill"
	cd $(ROOT) && $(BOMBARRAL_125_ENV) GRADE_SCRIPT=flow/bombarral/detail.tcl $(PNR_RUN) flow/grade125/run.tcl \
	  > $(BOMBARRAL_125_BUILD)/detail.log 2>&1 || { tail -30 $(BOMBARRAL_125_BUILD)/detail.log; rm -f $@; exit 1; }
	@echo "router markers: $$(grep -c '^violation type' $(BOMBARRAL_125_BUILD)/detail_drc.rpt)"
	@head -2 $(BOMBARRAL_125_BUILD)/detail_timing.rpt

# the routed database, DEF and netlist come from the ECO stage, which keeps the routed design when timing is met
$(BOMBARRAL_125_BUILD)/eco.key: FORCE
	$(call bombarral_stamp,$(BOMBARRAL_125_SDC) $(BOMBARRAL_125_FLOW) $(BOMBARRAL_125_PARTITION_LIB) \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl budgets.tcl eco.tcl),)

$(BOMBARRAL_125_BUILD)/routed.def: $(BOMBARRAL_125_BUILD)/detail.odb $(BOMBARRAL_125_BUILD)/eco.key
	@echo "bombarral_125: timing ECO on the routed design"
	cd $(ROOT) && $(BOMBARRAL_125_ENV) GRADE_SCRIPT=flow/bombarral/eco.tcl $(PNR_RUN) flow/grade125/run.tcl \
	  > $(BOMBARRAL_125_BUILD)/eco.log 2>&1 || { tail -30 $(BOMBARRAL_125_BUILD)/eco.log; rm -f $@; exit 1; }
	@echo "router markers: $$(grep -c '^violation type' $(BOMBARRAL_125_BUILD)/routed_drc.rpt)"
	@head -4 $(BOMBARRAL_125_BUILD)/routed_timing.rpt

# Sign-off's extraction and timing of the routed layout. The flow's own extraction counts the bond pads' stacked
# plates on every port net, so the last ECO repairs on sign-off's parasitics and its shift-mode hold misses. The
# run is expected to fail its slack check; its parasitics and timing tables must be there
BOMBARRAL_125_SIGNOFF_ROUTED := $(BOMBARRAL_125_BUILD)/routed_signoff
$(BOMBARRAL_125_SIGNOFF_ROUTED)/report.json: $(BOMBARRAL_125_BUILD)/routed.def $(ROOT)/signoff/bombarral_125.toml $(BOMBARRAL_125_PARTITION_LIB)
	@echo "bombarral_125: sign-off's parasitics and timing of the routed layout, which the last ECO repairs on; a slack miss here is not the verdict"
	cd $(ROOT) && $(SIGNOFF) run signoff/bombarral_125.toml -D layout=routed --only parasitics,slack -j $(THREADS) \
	  --out $(BOMBARRAL_125_SIGNOFF_ROUTED) > $(BOMBARRAL_125_BUILD)/routed_signoff.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR)' $(BOMBARRAL_125_BUILD)/routed_signoff.log | sed 's/^/  before the last ECO: /'
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  test -s $(BOMBARRAL_125_SIGNOFF_ROUTED)/parasitics/$$corner.spef -a -s $(BOMBARRAL_125_SIGNOFF_ROUTED)/timing/shift/$$corner/sta.tsv \
	    || { echo "no sign-off parasitics or shift timing at $$corner in $(BOMBARRAL_125_SIGNOFF_ROUTED)"; rm -f $@; exit 1; }; \
	done
	@grep -q '^PASS  parasitics' $(BOMBARRAL_125_BUILD)/routed_signoff.log || { rm -f $@; exit 1; }

# the release's ECO on sign-off's parasitics, kept as signoff_eco.odb, then the grade's setup round on the same
# parasitics writes the final database, DEF and netlist
$(BOMBARRAL_125_BUILD)/signoff_eco.key: FORCE
	$(call bombarral_stamp,$(BOMBARRAL_125_SDC) $(BOMBARRAL_125_FLOW) $(BOMBARRAL_125_PARTITION_LIB) \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl budgets.tcl signoff_eco.tcl) $(ROOT)/flow/bombarral_125/setup_eco.tcl,)

$(BOMBARRAL_125_BUILD)/final.def: $(BOMBARRAL_125_SIGNOFF_ROUTED)/report.json $(BOMBARRAL_125_BUILD)/signoff_eco.key
	@echo "bombarral_125: ECO on sign-off's parasitics, final DEF and netlist"
	cd $(ROOT) && $(BOMBARRAL_125_ENV) BOMBARRAL_SIGNOFF_PARASITICS=$(BOMBARRAL_125_SIGNOFF_ROUTED)/parasitics \
	  BOMBARRAL_SIGNOFF_TIMING=$(BOMBARRAL_125_SIGNOFF_ROUTED)/timing GRADE_SCRIPT=flow/bombarral/signoff_eco.tcl $(PNR_RUN) flow/grade125/run.tcl \
	  > $(BOMBARRAL_125_BUILD)/signoff_eco.log 2>&1 || { tail -30 $(BOMBARRAL_125_BUILD)/signoff_eco.log; rm -f $@; exit 1; }
	@grep -E '^(shift-mode|nets rerouted)' $(BOMBARRAL_125_BUILD)/signoff_eco.log
	@head -4 $(BOMBARRAL_125_BUILD)/signoff_eco_before.rpt
	@mv $(BOMBARRAL_125_BUILD)/final.odb $(BOMBARRAL_125_BUILD)/signoff_eco.odb
	@rm -f $(BOMBARRAL_125_BUILD)/final.v $(BOMBARRAL_125_BUILD)/final_power.v
	cd $(ROOT) && $(BOMBARRAL_125_ENV) BOMBARRAL_SIGNOFF_PARASITICS=$(BOMBARRAL_125_SIGNOFF_ROUTED)/parasitics \
	  GRADE_SCRIPT=flow/bombarral_125/setup_eco.tcl $(PNR_RUN) flow/grade125/run.tcl \
	  > $(BOMBARRAL_125_BUILD)/setup_eco.log 2>&1 || { tail -30 $(BOMBARRAL_125_BUILD)/setup_eco.log; rm -f $@; exit 1; }
	@grep -E "^(grade's setup round|nets rerouted)" $(BOMBARRAL_125_BUILD)/setup_eco.log
	@echo "router markers: $$(grep -c '^violation type' $(BOMBARRAL_125_BUILD)/final_drc.rpt)"

# GDS: the kit's cell and pad layouts and the partition's own GDS, with markers that keep fill out of the keep-out;
# then the seal ring, and metal fill by the kit's scripts, which fill only inside the ring
BOMBARRAL_125_PARTITION_GDS := $(BUILD)/swcore_125/final.gds
BOMBARRAL_125_GDS_LEF = $(BOMBARRAL_LEF) $(BOMBARRAL_PLATFORM)/lef/sg13g2_io.lef $(BOMBARRAL_PLATFORM)/lef/bondpad_70x70.lef \
	$(BOMBARRAL_125_PARTITION_LEF)

$(BOMBARRAL_125_BUILD)/merged.gds: $(BOMBARRAL_125_BUILD)/final.def $(BOMBARRAL_125_PARTITION_GDS) $(ROOT)/flow/bombarral/gds.py
	@echo "bombarral_125: GDS with the kit's cell and pad layouts and the partition"
	cd $(ROOT) && $(BOMBARRAL_PYTHON) flow/bombarral/gds.py $(BOMBARRAL_PLATFORM)/sg13g2.lyt $(BOMBARRAL_PLATFORM)/sg13g2.map bombarral \
	  $(BOMBARRAL_125_BUILD)/final.def $(@:.gds=.new.gds) --lef $(BOMBARRAL_125_GDS_LEF) --gds $(BOMBARRAL_GDS_CELLS) \
	  --partition $(BOMBARRAL_125_PARTITION_GDS) --allow-empty '$(BOMBARRAL_GDS_EMPTY)' \
	  > $(BOMBARRAL_125_BUILD)/gds.log 2>&1 || { tail -20 $(BOMBARRAL_125_BUILD)/gds.log; rm -f $(@:.gds=.new.gds); exit 1; }
	@mv $(@:.gds=.new.gds) $@
	@tail -1 $(BOMBARRAL_125_BUILD)/gds.log

$(BOMBARRAL_125_BUILD)/sealed.gds: $(BOMBARRAL_125_BUILD)/merged.gds
	@echo "bombarral_125: seal ring"
	@rm -f $@
	read -r width height < <(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit }' $(BOMBARRAL_125_BUILD)/final.def) && \
	$(BOMBARRAL_KLAYOUT) -r $(BOMBARRAL_KLAYOUT_SCRIPTS)/sealring.py -rd input=$< -rd output=$@ \
	  -rd width=$$width -rd height=$$height > $(BOMBARRAL_125_BUILD)/sealring.log 2>&1 || { tail -20 $(BOMBARRAL_125_BUILD)/sealring.log; exit 1; }
	@test -s $@

# The kit's Activ and GatPoly fill had not ended after half an hour on a die of this size, so its script fills the
# metals alone, and the project's own fill adds Activ and GatPoly outside the cells and metal in the routed core
$(BOMBARRAL_125_BUILD)/metal_fill.gds: $(BOMBARRAL_125_BUILD)/sealed.gds
	@echo "bombarral_125: metal fill"
	@rm -f $@
	$(BOMBARRAL_KLAYOUT) -r $(BOMBARRAL_KLAYOUT_SCRIPTS)/filler.py -rd output_file=$(@:.gds=.new.gds) -rd no_activ $< \
	  > $(BOMBARRAL_125_BUILD)/metal_fill.log 2>&1 || { tail -20 $(BOMBARRAL_125_BUILD)/metal_fill.log; exit 1; }
	@mv $(@:.gds=.new.gds) $@


$(BOMBARRAL_125_BUILD)/final.gds: $(BOMBARRAL_125_BUILD)/metal_fill.gds $(BOMBARRAL_125_BUILD)/final.def $(ROOT)/flow/bombarral/fill.py
	@echo "bombarral_125: Activ, GatPoly and core metal fill"
	@rm -f $@
	cd $(ROOT) && $(BOMBARRAL_PYTHON) flow/bombarral/fill.py $< $(@:.gds=.new.gds) --def $(BOMBARRAL_125_BUILD)/final.def \
	  --report $(BOMBARRAL_125_BUILD)/fill.rpt --no-metal-fill-cells '$(BOMBARRAL_NO_METAL_FILL)' --workers 2 \
	  > $(BOMBARRAL_125_BUILD)/fill.log 2>&1 || { tail -20 $(BOMBARRAL_125_BUILD)/fill.log; rm -f $(@:.gds=.new.gds); exit 1; }
	@mv $(@:.gds=.new.gds) $@
	@head -10 $(BOMBARRAL_125_BUILD)/fill.rpt
# the partition's own chains are traced in its placed database, then the chip's through it
bombarral_125_scan_check = cd $(ROOT) && SCAN_CHECK_LEVEL=partition SCAN_CHECKED=$(BOMBARRAL_125_PARTITION_DB) \
	  SCAN_PARTITION_CHAINS=$(BOMBARRAL_125_BUILD)/$(1)_partition.txt $(PNR_RUN) scripts/scan_check.tcl \
	  > $(BOMBARRAL_125_BUILD)/$(1)_partition.log 2>&1 || { grep -E '^(FAIL|Error)' $(BOMBARRAL_125_BUILD)/$(1)_partition.log; exit 1; }; \
	SCAN_CHECK_LEVEL=chip SCAN_CHECKED=$(2) SCAN_PARTITION_CHAINS=$(BOMBARRAL_125_BUILD)/$(1)_partition.txt \
	  $(PNR_RUN) scripts/scan_check.tcl > $(BOMBARRAL_125_BUILD)/$(1).log 2>&1

.PHONY: bombarral-125-synth bombarral-125-floorplan bombarral-125-place bombarral-125-scan bombarral-125-scan-check
.PHONY: bombarral-125-cts bombarral-125-shift bombarral-125-route bombarral-125-detail bombarral-125-routed
.PHONY: bombarral-125-eco bombarral-125-gds
bombarral-125-synth: $(BOMBARRAL_125_BUILD)/synth.v ## synthesize the grade's chip level at 8.0 ns with its partition as a macro
bombarral-125-floorplan: $(BOMBARRAL_125_BUILD)/floorplan.odb ## the grade's chip floorplan: the release's die, pad ring, keep-out and grid
bombarral-125-place: $(BOMBARRAL_125_BUILD)/placed.def ## placement of the grade's chip level (BOMBARRAL_125_VIEWS_FROM=placed for the trial)
bombarral-125-scan: $(BOMBARRAL_125_BUILD)/scan.odb bombarral-125-scan-check ## scan flops and chains of the grade's chip

bombarral-125-scan-check: $(BOMBARRAL_125_BUILD)/scan.odb ## hold the grade's chains to their count, length, crossings and ends
	$(call bombarral_125_scan_check,scan_check,$<) || { grep -E '^(FAIL|Error)' $(BOMBARRAL_125_BUILD)/scan_check.log; exit 1; }
	@grep -E '^(chain|PASS)' $(BOMBARRAL_125_BUILD)/scan_check.log

bombarral-125-cts: $(BOMBARRAL_125_BUILD)/cts.odb ## clock trees of the grade's chip and timing repair after them
bombarral-125-shift: $(BOMBARRAL_125_BUILD)/shift.odb ## repair of the scan shift mode on the grade's clock trees
bombarral-125-route: $(BOMBARRAL_125_BUILD)/route.odb ## global route of the grade's chip with timing on its parasitics
bombarral-125-detail: $(BOMBARRAL_125_BUILD)/detail.odb ## detailed route of the grade's chip
bombarral-125-routed: $(BOMBARRAL_125_BUILD)/routed.def ## timing ECO of the grade's routed chip on the flow's extraction
bombarral-125-eco: $(BOMBARRAL_125_BUILD)/final.def ## ECO of the grade's routed chip on sign-off's parasitics, final DEF and netlist
bombarral-125-gds: $(BOMBARRAL_125_BUILD)/final.gds ## final GDS of the grade's chip with seal ring and fill

$(BOMBARRAL_125_BUILD)/final.png: $(BOMBARRAL_125_BUILD)/final.def $(ROOT)/flow/bombarral/picture.tcl
	@echo "bombarral_125: picture of the final layout"
	@rm -f $@
	cd $(ROOT) && $(BOMBARRAL_125_ENV) BOMBARRAL_PICTURE=final $(BOMBARRAL_PICTURE_RUN) flow/bombarral/picture.tcl \
	  > $(BOMBARRAL_125_BUILD)/picture_final.log 2>&1 || { tail -20 $(BOMBARRAL_125_BUILD)/picture_final.log; exit 1; }
	@test -s $@ || { tail -5 $(BOMBARRAL_125_BUILD)/picture_final.log; exit 1; }

.PHONY: bombarral-125-final-picture
bombarral-125-final-picture: $(BOMBARRAL_125_BUILD)/final.png ## picture of the grade's final chip layout

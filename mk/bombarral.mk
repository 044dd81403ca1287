include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/bombarral.mk

BOMBARRAL_FILELIST ?= rtl/bombarral.f
BOMBARRAL_BUILD := $(BUILD)/bombarral

# source files of a list, nested lists expanded, options left out
bombarral_files = $(shell files() { while read -r word path; do case "$$word" in \
	(""|\#*|//*) ;; (-f|-F) files < "$$path" ;; (-*|+*) ;; (*) echo "$$word" ;; esac; done; }; \
	files < $(1) 2>/dev/null | awk '!seen[$$0]++')

# the partition is a macro at this level: its own sources stay out of the chip's synthesis
BOMBARRAL_RTL = $(filter-out rtl/swcore/%,$(call bombarral_files,$(BOMBARRAL_FILELIST)))

# the partition is read as the abstract and slow timing view that its own flow writes
BOMBARRAL_PARTITION_LEF := $(BUILD)/swcore/views/swcore.lef
BOMBARRAL_PARTITION_LIB := $(BUILD)/swcore/views/swcore_slow.lib
$(BOMBARRAL_PARTITION_LEF): $(BOMBARRAL_PARTITION_LIB)

BOMBARRAL_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
BOMBARRAL_LIBERTY := $(BOMBARRAL_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(BOMBARRAL_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
BOMBARRAL_LEF := $(BOMBARRAL_PLATFORM)/lef/sg13g2_tech.lef $(BOMBARRAL_PLATFORM)/lef/sg13g2_stdcell.lef
BOMBARRAL_DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*
BOMBARRAL_SDC := $(wildcard $(ROOT)/constraints/bombarral_*.sdc)
BOMBARRAL_COMMON_FLOW := $(wildcard $(ROOT)/flow/common/*.tcl) $(ROOT)/tools/tools.mk
BOMBARRAL_ENV = BOMBARRAL_BUILD=$(BOMBARRAL_BUILD) BOMBARRAL_PARTITION_LEF=$(BOMBARRAL_PARTITION_LEF) \
	BOMBARRAL_PARTITION_LIB=$(BOMBARRAL_PARTITION_LIB)

# content stamp: the file changes only when the listed files or words change
define bombarral_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(BOMBARRAL_BUILD)/synth.key: FORCE $(BOMBARRAL_PARTITION_LIB)
	$(call bombarral_stamp,$(BOMBARRAL_FILELIST) $(BOMBARRAL_RTL) $(ROOT)/tools/synth.tcl \
	  $(BOMBARRAL_SDC) $(BOMBARRAL_PARTITION_LIB),$(BOMBARRAL_LIBERTY) $(BOMBARRAL_LEF) $(BOMBARRAL_DONT_USE))

$(BOMBARRAL_BUILD)/synth.v: $(BOMBARRAL_BUILD)/synth.key
	@echo "bombarral: synthesis"
	@rm -rf $(BOMBARRAL_BUILD)/stages
	cd $(ROOT) && SYNTH_TOP=bombarral SYNTH_RTL='$(BOMBARRAL_RTL)' SYNTH_SDC=constraints/bombarral_func.sdc \
	  SYNTH_OUT=$(BOMBARRAL_BUILD) SYNTH_THREADS=$(TOOL_THREADS) \
	  SYNTH_LIBERTY='$(BOMBARRAL_LIBERTY) $(BOMBARRAL_PARTITION_LIB)' \
	  SYNTH_LEF='$(BOMBARRAL_LEF)' SYNTH_DONT_USE='$(BOMBARRAL_DONT_USE)' \
	  $(SYNTH_RUN) > $(BOMBARRAL_BUILD)/synth.log 2>&1 || { tail -30 $(BOMBARRAL_BUILD)/synth.log; exit 1; }
	@tail -1 $(BOMBARRAL_BUILD)/cell_count.rpt

$(BOMBARRAL_BUILD)/floorplan.key: FORCE $(BOMBARRAL_BUILD)/synth.v $(BOMBARRAL_PARTITION_LEF)
	$(call bombarral_stamp,$(BOMBARRAL_BUILD)/synth.v $(BOMBARRAL_PARTITION_LEF) $(BOMBARRAL_PARTITION_LIB) \
	  $(BOMBARRAL_SDC) $(BOMBARRAL_COMMON_FLOW) \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl floorplan.tcl pdn.tcl clock_mux.tcl),)

$(BOMBARRAL_BUILD)/floorplan.odb: $(BOMBARRAL_BUILD)/floorplan.key
	@echo "bombarral: floorplan, pad ring and power grid"
	cd $(ROOT) && $(BOMBARRAL_ENV) $(PNR_RUN) flow/bombarral/floorplan.tcl \
	  > $(BOMBARRAL_BUILD)/floorplan.log 2>&1 || { tail -30 $(BOMBARRAL_BUILD)/floorplan.log; exit 1; }
	cd $(ROOT) && $(BOMBARRAL_ENV) $(PNR_RUN) flow/bombarral/clock_mux.tcl \
	  > $(BOMBARRAL_BUILD)/clock_mux.log 2>&1 || { tail -30 $(BOMBARRAL_BUILD)/clock_mux.log; exit 1; }
	@grep '^u_refmux placed' $(BOMBARRAL_BUILD)/clock_mux.log

$(BOMBARRAL_BUILD)/place.key: FORCE
	$(call bombarral_stamp,$(BOMBARRAL_SDC) $(BOMBARRAL_COMMON_FLOW) \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl repair.tcl place.tcl),)

$(BOMBARRAL_BUILD)/placed.odb: $(BOMBARRAL_BUILD)/floorplan.odb $(BOMBARRAL_BUILD)/place.key
	@echo "bombarral: placement"
	cd $(ROOT) && $(BOMBARRAL_ENV) $(PNR_RUN) flow/bombarral/place.tcl \
	  > $(BOMBARRAL_BUILD)/place.log 2>&1 || { tail -30 $(BOMBARRAL_BUILD)/place.log; exit 1; }
	@head -2 $(BOMBARRAL_BUILD)/place_slack.rpt

$(BOMBARRAL_BUILD)/placed.def: $(BOMBARRAL_BUILD)/placed.odb

# the viewer only warns when it cannot write the picture
$(BOMBARRAL_BUILD)/placed.png: $(BOMBARRAL_BUILD)/placed.def $(ROOT)/flow/bombarral/picture.tcl
	@echo "bombarral: placement picture"
	@rm -f $@
	cd $(ROOT) && $(BOMBARRAL_ENV) $(BOMBARRAL_PICTURE_RUN) flow/bombarral/picture.tcl \
	  > $(BOMBARRAL_BUILD)/picture.log 2>&1 || { tail -20 $(BOMBARRAL_BUILD)/picture.log; exit 1; }
	@test -s $@ || { tail -5 $(BOMBARRAL_BUILD)/picture.log; exit 1; }

# scan: the placed flops become scan flops in place and are stitched by location into two chains through the partition
$(BOMBARRAL_BUILD)/scan.key: FORCE
	$(call bombarral_stamp,$(BOMBARRAL_SDC) $(BOMBARRAL_COMMON_FLOW) \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl repair.tcl clocks.tcl scan.tcl),)

$(BOMBARRAL_BUILD)/scan.odb: $(BOMBARRAL_BUILD)/placed.odb $(BOMBARRAL_BUILD)/scan.key
	@echo "bombarral: scan flops, chains and scan enable tree"
	cd $(ROOT) && $(BOMBARRAL_ENV) $(PNR_RUN) flow/bombarral/scan.tcl \
	  > $(BOMBARRAL_BUILD)/scan.log 2>&1 || { tail -30 $(BOMBARRAL_BUILD)/scan.log; rm -f $@; exit 1; }
	@grep -E '^chain' $(BOMBARRAL_BUILD)/scan.log
	@head -2 $(BOMBARRAL_BUILD)/scan_slack.rpt

# the partition's own chains are traced in its placed database, then the chip's through it
BOMBARRAL_PARTITION_DB := $(BUILD)/swcore/place.odb
BOMBARRAL_SCAN_CHECK = cd $(ROOT) && SCAN_CHECK_LEVEL=partition SCAN_CHECKED=$(BOMBARRAL_PARTITION_DB) \
	  SCAN_PARTITION_CHAINS=$(BOMBARRAL_BUILD)/$(1)_partition.txt $(PNR_RUN) scripts/scan_check.tcl \
	  > $(BOMBARRAL_BUILD)/$(1)_partition.log 2>&1 || { grep -E '^(FAIL|Error)' $(BOMBARRAL_BUILD)/$(1)_partition.log; exit 1; }; \
	SCAN_CHECK_LEVEL=chip SCAN_CHECKED=$(2) SCAN_PARTITION_CHAINS=$(BOMBARRAL_BUILD)/$(1)_partition.txt \
	  $(PNR_RUN) scripts/scan_check.tcl > $(BOMBARRAL_BUILD)/$(1).log 2>&1

$(BOMBARRAL_BUILD)/scan_fault.odb: $(BOMBARRAL_BUILD)/scan.odb $(ROOT)/tests/cases/bombarral_scan_sync_end.tcl
	cd $(ROOT) && $(BOMBARRAL_ENV) $(PNR_RUN) tests/cases/bombarral_scan_sync_end.tcl > $(BOMBARRAL_BUILD)/scan_fault.log 2>&1 \
	  || { tail -20 $(BOMBARRAL_BUILD)/scan_fault.log; exit 1; }

.PHONY: bombarral-scan bombarral-scan-check bombarral-scan-check-fault
bombarral-scan: $(BOMBARRAL_BUILD)/scan.odb bombarral-scan-check ## scan flops, two chains through the partition and the scan enable tree

bombarral-scan-check: $(BOMBARRAL_BUILD)/scan.odb ## hold the chip's chains to their count, length, crossings and ends
	$(call BOMBARRAL_SCAN_CHECK,scan_check,$<) || { grep -E '^(FAIL|Error)' $(BOMBARRAL_BUILD)/scan_check.log; exit 1; }
	@grep -E '^(chain|PASS)' $(BOMBARRAL_BUILD)/scan_check.log

bombarral-scan-check-fault: $(BOMBARRAL_BUILD)/scan_fault.odb ## the scan check must fail where a chain ends on a synchronizer's first stage
	$(call BOMBARRAL_SCAN_CHECK,scan_check_fault,$<); test $$? -ne 0
	@grep -E '^FAIL' $(BOMBARRAL_BUILD)/scan_check_fault.log

# clock trees: clk_core balanced to the partition's insertion delay, the clk_ref trunk round the ring, the SPI tree
$(BOMBARRAL_BUILD)/cts.key: FORCE
	$(call bombarral_stamp,$(BOMBARRAL_SDC) $(BOMBARRAL_COMMON_FLOW) $(BOMBARRAL_PARTITION_LIB) \
	  $(ROOT)/scripts/clock_tree_report.tcl \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl clocks.tcl clock.tcl),)

BOMBARRAL_CLOCK_REPORT = cd $(ROOT) && $(BOMBARRAL_ENV) CLOCK_TREE_CHECKED=$(2) CLOCK_TREE_REPORT=$(BOMBARRAL_BUILD)/$(1).rpt \
	  $(PNR_RUN) scripts/clock_tree_report.tcl > $(BOMBARRAL_BUILD)/$(1).log 2>&1

$(BOMBARRAL_BUILD)/cts.odb: $(BOMBARRAL_BUILD)/scan.odb $(BOMBARRAL_BUILD)/cts.key
	@echo "bombarral: clock trees, timing repair at the slow and fast corners"
	cd $(ROOT) && $(BOMBARRAL_ENV) $(PNR_RUN) flow/bombarral/clock.tcl \
	  > $(BOMBARRAL_BUILD)/cts.log 2>&1 || { tail -30 $(BOMBARRAL_BUILD)/cts.log; rm -f $@; exit 1; }
	$(call BOMBARRAL_CLOCK_REPORT,clock_tree,$@) || { grep -E '^(FAIL|Error)' $(BOMBARRAL_BUILD)/clock_tree.log; rm -f $@; exit 1; }
	@grep -E '^(clk_|spi_)' $(BOMBARRAL_BUILD)/clock_tree.rpt | head -12
	@head -2 $(BOMBARRAL_BUILD)/cts_timing.rpt

.PHONY: bombarral-cts bombarral-clock-report-fault
bombarral-cts: $(BOMBARRAL_BUILD)/cts.odb ## clock trees of the chip level and timing repair after them

bombarral-clock-report-fault: $(BOMBARRAL_BUILD)/scan.odb ## the clock tree report must fail on the scanned design, which has no trees
	$(call BOMBARRAL_CLOCK_REPORT,clock_tree_fault,$<); test $$? -ne 0
	@grep -E '^(FAIL|Error)' $(BOMBARRAL_BUILD)/clock_tree_fault.log

# the scan shift mode on the built trees: the scan enable's delay, hold of the chains and resets, recovery in shift
$(BOMBARRAL_BUILD)/shift.key: FORCE
	$(call bombarral_stamp,$(BOMBARRAL_SDC) $(BOMBARRAL_COMMON_FLOW) $(BOMBARRAL_PARTITION_LIB) \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl shift.tcl),)

$(BOMBARRAL_BUILD)/shift.odb: $(BOMBARRAL_BUILD)/cts.odb $(BOMBARRAL_BUILD)/shift.key
	@echo "bombarral: scan shift mode, hold and recovery repair"
	cd $(ROOT) && $(BOMBARRAL_ENV) $(PNR_RUN) flow/bombarral/shift.tcl \
	  > $(BOMBARRAL_BUILD)/shift.log 2>&1 || { tail -30 $(BOMBARRAL_BUILD)/shift.log; rm -f $@; exit 1; }
	@grep '^scan enable' $(BOMBARRAL_BUILD)/shift.log
	@head -4 $(BOMBARRAL_BUILD)/shift_timing.rpt

.PHONY: bombarral-shift
bombarral-shift: $(BOMBARRAL_BUILD)/shift.odb ## repair of the scan shift mode on the chip's clock trees

# global route on Metal2 to Metal5 around the keep-out, with repair on the routed parasitics
$(BOMBARRAL_BUILD)/route.key: FORCE
	$(call bombarral_stamp,$(BOMBARRAL_SDC) $(BOMBARRAL_COMMON_FLOW) $(BOMBARRAL_PARTITION_LIB) \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl keepout.tcl budgets.tcl route.tcl),)

$(BOMBARRAL_BUILD)/route.odb: $(BOMBARRAL_BUILD)/shift.odb $(BOMBARRAL_BUILD)/route.key
	@echo "bombarral: global route, timing repair on its parasitics"
	cd $(ROOT) && $(BOMBARRAL_ENV) $(PNR_RUN) flow/bombarral/route.tcl \
	  > $(BOMBARRAL_BUILD)/route.log 2>&1 || { tail -30 $(BOMBARRAL_BUILD)/route.log; rm -f $@; exit 1; }
	@grep -E '^Total' $(BOMBARRAL_BUILD)/route_overflow.rpt
	@head -4 $(BOMBARRAL_BUILD)/route_timing.rpt

.PHONY: bombarral-route bombarral-keepout-check-fault
bombarral-route: $(BOMBARRAL_BUILD)/route.odb ## global route of the chip level, with overflow, timing and RMII budgets on its parasitics

bombarral-keepout-check-fault: $(BOMBARRAL_BUILD)/route.odb ## the route stage's keep-out check must fail on a guide across the keep-out
	cd $(ROOT) && $(BOMBARRAL_ENV) $(PNR_RUN) tests/cases/bombarral_keepout_guide.tcl > $(BOMBARRAL_BUILD)/keepout_fault.log 2>&1; test $$? -ne 0
	@grep -A1 'guides enter the keep-out' $(BOMBARRAL_BUILD)/keepout_fault.log

$(BOMBARRAL_BUILD)/final.png: $(BOMBARRAL_BUILD)/final.def $(ROOT)/flow/bombarral/picture.tcl
	@echo "bombarral: picture of the final layout"
	@rm -f $@
	cd $(ROOT) && $(BOMBARRAL_ENV) BOMBARRAL_PICTURE=final $(BOMBARRAL_PICTURE_RUN) flow/bombarral/picture.tcl \
	  > $(BOMBARRAL_BUILD)/picture_final.log 2>&1 || { tail -20 $(BOMBARRAL_BUILD)/picture_final.log; exit 1; }
	@test -s $@ || { tail -5 $(BOMBARRAL_BUILD)/picture_final.log; exit 1; }

.PHONY: bombarral-final-picture
bombarral-final-picture: $(BOMBARRAL_BUILD)/final.png ## picture of the final chip layout

.PHONY: bombarral-synth bombarral-floorplan bombarral-place bombarral-picture
bombarral-synth: $(BOMBARRAL_BUILD)/synth.v ## synthesize the chip level with swcore as a macro
bombarral-floorplan: $(BOMBARRAL_BUILD)/floorplan.odb ## outline, pad ring, partition, keep-out and power grid
bombarral-place: $(BOMBARRAL_BUILD)/placed.def ## placement of the chip level, written as DEF for sign-off
bombarral-picture: $(BOMBARRAL_BUILD)/placed.png ## picture of the placed chip level

# detailed route, antennas and fill, after a global route within its reserve and with timing nearly met
$(BOMBARRAL_BUILD)/detail.key: FORCE
	$(call bombarral_stamp,$(BOMBARRAL_SDC) $(BOMBARRAL_COMMON_FLOW) $(BOMBARRAL_PARTITION_LIB) \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl budgets.tcl detail.tcl),)

$(BOMBARRAL_BUILD)/detail.odb: $(BOMBARRAL_BUILD)/route.odb $(BOMBARRAL_BUILD)/detail.key
	@echo "bombarral: detailed route, antennas and fill"
	cd $(ROOT) && $(BOMBARRAL_ENV) $(PNR_RUN) flow/bombarral/detail.tcl \
	  > $(BOMBARRAL_BUILD)/detail.log 2>&1 || { tail -30 $(BOMBARRAL_BUILD)/detail.log; rm -f $@; exit 1; }
	@echo "router markers: $$(grep -c '^violation type' $(BOMBARRAL_BUILD)/detail_drc.rpt)"
	@head -2 $(BOMBARRAL_BUILD)/detail_timing.rpt

# the routed database, DEF and netlist come from the ECO stage, which keeps the routed design when timing is met
$(BOMBARRAL_BUILD)/eco.key: FORCE
	$(call bombarral_stamp,$(BOMBARRAL_SDC) $(BOMBARRAL_COMMON_FLOW) $(BOMBARRAL_PARTITION_LIB) \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl budgets.tcl eco.tcl),)

$(BOMBARRAL_BUILD)/routed.def: $(BOMBARRAL_BUILD)/detail.odb $(BOMBARRAL_BUILD)/eco.key
	@echo "bombarral: timing ECO on the routed design"
	cd $(ROOT) && $(BOMBARRAL_ENV) $(PNR_RUN) flow/bombarral/eco.tcl \
	  > $(BOMBARRAL_BUILD)/eco.log 2>&1 || { tail -30 $(BOMBARRAL_BUILD)/eco.log; rm -f $@; exit 1; }
	@echo "router markers: $$(grep -c '^violation type' $(BOMBARRAL_BUILD)/routed_drc.rpt)"
	@head -4 $(BOMBARRAL_BUILD)/routed_timing.rpt

# Sign-off's extraction and timing of the routed layout. The flow's own extraction counts the bond pads' stacked
# plates on every port net, so the last ECO repairs on sign-off's parasitics and its shift-mode hold misses. The
# run is expected to fail its slack check; its parasitics and timing tables must be there
BOMBARRAL_SIGNOFF_ROUTED := $(BOMBARRAL_BUILD)/routed_signoff
$(BOMBARRAL_SIGNOFF_ROUTED)/report.json: $(BOMBARRAL_BUILD)/routed.def $(ROOT)/signoff/bombarral.toml $(BOMBARRAL_PARTITION_LIB)
	@echo "bombarral: sign-off's parasitics and timing of the routed layout, which the last ECO repairs on; a slack miss here is not the verdict"
	cd $(ROOT) && $(SIGNOFF) run signoff/bombarral.toml -D layout=routed --only parasitics,slack -j $(THREADS) \
	  --out $(BOMBARRAL_SIGNOFF_ROUTED) > $(BOMBARRAL_BUILD)/routed_signoff.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR)' $(BOMBARRAL_BUILD)/routed_signoff.log | sed 's/^/  before the last ECO: /'
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  test -s $(BOMBARRAL_SIGNOFF_ROUTED)/parasitics/$$corner.spef -a -s $(BOMBARRAL_SIGNOFF_ROUTED)/timing/shift/$$corner/sta.tsv \
	    || { echo "no sign-off parasitics or shift timing at $$corner in $(BOMBARRAL_SIGNOFF_ROUTED)"; rm -f $@; exit 1; }; \
	done
	@grep -q '^PASS  parasitics' $(BOMBARRAL_BUILD)/routed_signoff.log || { rm -f $@; exit 1; }

# the final database, DEF and netlist come from the ECO on sign-off's parasitics
$(BOMBARRAL_BUILD)/signoff_eco.key: FORCE
	$(call bombarral_stamp,$(BOMBARRAL_SDC) $(BOMBARRAL_COMMON_FLOW) $(BOMBARRAL_PARTITION_LIB) \
	  $(addprefix $(ROOT)/flow/bombarral/,setup.tcl pad_map.tcl budgets.tcl signoff_eco.tcl),)

$(BOMBARRAL_BUILD)/final.def: $(BOMBARRAL_SIGNOFF_ROUTED)/report.json $(BOMBARRAL_BUILD)/signoff_eco.key
	@echo "bombarral: ECO on sign-off's parasitics, final DEF and netlist"
	cd $(ROOT) && $(BOMBARRAL_ENV) BOMBARRAL_SIGNOFF_PARASITICS=$(BOMBARRAL_SIGNOFF_ROUTED)/parasitics \
	  BOMBARRAL_SIGNOFF_TIMING=$(BOMBARRAL_SIGNOFF_ROUTED)/timing $(PNR_RUN) flow/bombarral/signoff_eco.tcl \
	  > $(BOMBARRAL_BUILD)/signoff_eco.log 2>&1 || { tail -30 $(BOMBARRAL_BUILD)/signoff_eco.log; rm -f $@; exit 1; }
	@grep -E '^(shift-mode|nets rerouted)' $(BOMBARRAL_BUILD)/signoff_eco.log
	@echo "router markers: $$(grep -c '^violation type' $(BOMBARRAL_BUILD)/final_drc.rpt)"
	@head -4 $(BOMBARRAL_BUILD)/signoff_eco_before.rpt

.PHONY: bombarral-detail bombarral-eco bombarral-routed
bombarral-detail: $(BOMBARRAL_BUILD)/detail.odb ## detailed route of the chip level with antenna repair and fill cells
bombarral-routed: $(BOMBARRAL_BUILD)/routed.def ## timing ECO of the routed chip level on the flow's extraction
bombarral-eco: $(BOMBARRAL_BUILD)/final.def ## ECO of the routed chip on sign-off's parasitics, and the final database, DEF and netlist

# GDS: the kit's cell and pad layouts and the partition's own GDS, with markers that keep fill out of the keep-out;
# then the seal ring, and metal fill by the kit's scripts, which fill only inside the ring
BOMBARRAL_PYTHON ?= $(or $(PYTHON_EXE),python3)
BOMBARRAL_PARTITION_GDS := $(BUILD)/swcore/final.gds
BOMBARRAL_KLAYOUT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
BOMBARRAL_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
BOMBARRAL_GDS_LEF = $(BOMBARRAL_LEF) $(BOMBARRAL_PLATFORM)/lef/sg13g2_io.lef $(BOMBARRAL_PLATFORM)/lef/bondpad_70x70.lef \
	$(BOMBARRAL_PARTITION_LEF)
BOMBARRAL_GDS_CELLS = $(BOMBARRAL_PLATFORM)/gds/sg13g2_stdcell.gds $(BOMBARRAL_PLATFORM)/gds/sg13g2_io.gds \
	$(BOMBARRAL_PLATFORM)/gds/bondpad_70x70.gds
# the SRAMs' bit cell arrays in the partition hold these empty cells in the kit's own layouts
BOMBARRAL_GDS_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BOMBARRAL_BUILD)/merged.gds: $(BOMBARRAL_BUILD)/final.def $(BOMBARRAL_PARTITION_GDS) $(ROOT)/flow/bombarral/gds.py
	@echo "bombarral: GDS with the kit's cell and pad layouts and the partition"
	cd $(ROOT) && $(BOMBARRAL_PYTHON) flow/bombarral/gds.py $(BOMBARRAL_PLATFORM)/sg13g2.lyt $(BOMBARRAL_PLATFORM)/sg13g2.map bombarral \
	  $(BOMBARRAL_BUILD)/final.def $(@:.gds=.new.gds) --lef $(BOMBARRAL_GDS_LEF) --gds $(BOMBARRAL_GDS_CELLS) \
	  --partition $(BOMBARRAL_PARTITION_GDS) --allow-empty '$(BOMBARRAL_GDS_EMPTY)' \
	  > $(BOMBARRAL_BUILD)/gds.log 2>&1 || { tail -20 $(BOMBARRAL_BUILD)/gds.log; rm -f $(@:.gds=.new.gds); exit 1; }
	@mv $(@:.gds=.new.gds) $@
	@tail -1 $(BOMBARRAL_BUILD)/gds.log

$(BOMBARRAL_BUILD)/sealed.gds: $(BOMBARRAL_BUILD)/merged.gds
	@echo "bombarral: seal ring"
	@rm -f $@
	read -r width height < <(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit }' $(BOMBARRAL_BUILD)/final.def) && \
	$(BOMBARRAL_KLAYOUT) -r $(BOMBARRAL_KLAYOUT_SCRIPTS)/sealring.py -rd input=$< -rd output=$@ \
	  -rd width=$$width -rd height=$$height > $(BOMBARRAL_BUILD)/sealring.log 2>&1 || { tail -20 $(BOMBARRAL_BUILD)/sealring.log; exit 1; }
	@test -s $@

# The kit's Activ and GatPoly fill had not ended after half an hour on a die of this size, so its script fills the
# metals alone, and the project's own fill adds Activ and GatPoly outside the cells and metal in the routed core
$(BOMBARRAL_BUILD)/metal_fill.gds: $(BOMBARRAL_BUILD)/sealed.gds
	@echo "bombarral: metal fill"
	@rm -f $@
	$(BOMBARRAL_KLAYOUT) -r $(BOMBARRAL_KLAYOUT_SCRIPTS)/filler.py -rd output_file=$(@:.gds=.new.gds) -rd no_activ $< \
	  > $(BOMBARRAL_BUILD)/metal_fill.log 2>&1 || { tail -20 $(BOMBARRAL_BUILD)/metal_fill.log; exit 1; }
	@mv $(@:.gds=.new.gds) $@

# the SRAMs inside the partition take no metal fill
BOMBARRAL_NO_METAL_FILL := RM_IHPSG13_*

$(BOMBARRAL_BUILD)/final.gds: $(BOMBARRAL_BUILD)/metal_fill.gds $(BOMBARRAL_BUILD)/final.def $(ROOT)/flow/bombarral/fill.py
	@echo "bombarral: Activ, GatPoly and core metal fill"
	@rm -f $@
	cd $(ROOT) && $(BOMBARRAL_PYTHON) flow/bombarral/fill.py $< $(@:.gds=.new.gds) --def $(BOMBARRAL_BUILD)/final.def \
	  --report $(BOMBARRAL_BUILD)/fill.rpt --no-metal-fill-cells '$(BOMBARRAL_NO_METAL_FILL)' --workers 2 \
	  > $(BOMBARRAL_BUILD)/fill.log 2>&1 || { tail -20 $(BOMBARRAL_BUILD)/fill.log; rm -f $(@:.gds=.new.gds); exit 1; }
	@mv $(@:.gds=.new.gds) $@
	@head -10 $(BOMBARRAL_BUILD)/fill.rpt

.PHONY: bombarral-fill-check-fault
bombarral-fill-check-fault: $(BOMBARRAL_BUILD)/metal_fill.gds ## the fill script must stop on metal fill planted in the keep-out
	cd $(ROOT) && $(BOMBARRAL_PYTHON) tests/cases/fill_keepout_intrusion.py $< $(BOMBARRAL_BUILD)/final.def \
	  $(BOMBARRAL_BUILD)/fill_fault.gds > $(BOMBARRAL_BUILD)/fill_fault.log 2>&1
	cd $(ROOT) && $(BOMBARRAL_PYTHON) flow/bombarral/fill.py $(BOMBARRAL_BUILD)/fill_fault.gds $(BOMBARRAL_BUILD)/fill_fault_out.gds \
	  --def $(BOMBARRAL_BUILD)/final.def --report $(BOMBARRAL_BUILD)/fill_fault.rpt >> $(BOMBARRAL_BUILD)/fill_fault.log 2>&1; test $$? -ne 0
	@grep 'in the keep-out' $(BOMBARRAL_BUILD)/fill_fault.log

.PHONY: bombarral-gds
bombarral-gds: $(BOMBARRAL_BUILD)/final.gds ## final GDS of the chip: kit layouts, the partition, seal ring, metal, Activ and GatPoly fill

# the pad map's position tables come from the floorplan
.PHONY: doc-pad-map
doc-pad-map: $(BOMBARRAL_BUILD)/floorplan.odb ## the pad map's position tables in doc/, from the chip floorplan
	cd $(ROOT) && PAD_TABLE_DB=$< PAD_TABLE_OUT=doc/pad_positions.rst $(PNR_RUN) scripts/pad_table.tcl \
	  > $(BOMBARRAL_BUILD)/pad_table.log 2>&1 || { tail -5 $(BOMBARRAL_BUILD)/pad_table.log; exit 1; }
	@tail -1 $(BOMBARRAL_BUILD)/pad_table.log

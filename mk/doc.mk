# figures of the documents, measured on the final layouts and sign-off's parasitics; the layouts are not rebuilt here
DOC_BUILD ?= $(BUILD)/doc_figures
include $(ROOT)/tools/doc.mk
DOC_THREADS ?= 2
DOC_CHIP_SIGNOFF ?= $(BUILD)/signoff/bombarral
DOC_PARTITION_SIGNOFF ?= $(BUILD)/signoff/swcore
DOC_CHIP_ODB ?= $(BUILD)/bombarral/final.odb
DOC_PARTITION_ODB ?= $(BUILD)/swcore/final.odb
DOC_SPEF_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
DOC_CHIP_BUILD ?= $(BUILD)/bombarral
DOC_PARTITION_BUILD ?= $(BUILD)/swcore
DOC_ENV = BOMBARRAL_BUILD=$(DOC_CHIP_BUILD) BOMBARRAL_PARTITION_LEF=$(DOC_PARTITION_BUILD)/views/swcore.lef \
	BOMBARRAL_PARTITION_LIB=$(DOC_PARTITION_BUILD)/views/swcore_slow.lib

# level, corner, odb, SPEF, report name
doc_insertion = cd $(ROOT) && $(DOC_ENV) DOC_LEVEL=$(1) DOC_CORNER=$(2) DOC_ODB=$(3) DOC_SPEF=$(4) \
	DOC_REPORT=$(DOC_BUILD)/$(5).rpt $(DOC_PNR_RUN) scripts/doc_clock_insertion.tcl \
	> $(DOC_BUILD)/$(5).log 2>&1

.PHONY: doc-clock-insertion doc-clock-insertion-fault doc-partition-pins doc-switching-estimate \
	doc-switching-estimate-fault doc-figures

doc-clock-insertion: ## insertion delay of clk_core and clk_ref at the partition's pin and the registers, slow and fast
	@mkdir -p $(DOC_BUILD)
	@for file in $(DOC_CHIP_ODB) $(DOC_PARTITION_ODB); do test -s $$file || { echo "no final layout $$file"; exit 1; }; done
	@for entry in $(DOC_SPEF_CORNERS); do \
	  corner=$${entry%%:*}; name=$${entry#*:}; \
	  for level in bombarral swcore; do \
	    if [ $$level = bombarral ]; then odb=$(DOC_CHIP_ODB); run=$(DOC_CHIP_SIGNOFF); else odb=$(DOC_PARTITION_ODB); run=$(DOC_PARTITION_SIGNOFF); fi; \
	    test -s $$run/parasitics/$$name.spef || { echo "no sign-off parasitics $$run/parasitics/$$name.spef"; exit 1; }; \
	    $(call doc_insertion,$$level,$$corner,$$odb,$$run/parasitics/$$name.spef,insertion_$${level}_$$corner) \
	      || { grep -E '^Error' $(DOC_BUILD)/insertion_$${level}_$$corner.log; exit 1; }; \
	  done; \
	done
	@cat $(DOC_BUILD)/insertion_bombarral_slow.rpt $(DOC_BUILD)/insertion_bombarral_fast.rpt \
	  $(DOC_BUILD)/insertion_swcore_slow.rpt $(DOC_BUILD)/insertion_swcore_fast.rpt | tee $(DOC_BUILD)/insertion.rpt

# the partition's parasitics do not annotate the chip's trees, so the measurement must refuse them
doc-clock-insertion-fault: ## the insertion measurement must fail on the chip read with the partition's parasitics
	@mkdir -p $(DOC_BUILD)
	@$(call doc_insertion,bombarral,slow,$(DOC_CHIP_ODB),$(DOC_PARTITION_SIGNOFF)/parasitics/slow_1p08V_125C.spef,insertion_fault); \
	  test $$? -ne 0 && grep -E '^Error' $(DOC_BUILD)/insertion_fault.log | cut -c1-200

doc-partition-pins: ## the partition's place and orientation in the chip and its signal pins by edge, from both final DEFs
	@mkdir -p $(DOC_BUILD)
	@cd $(ROOT) && python3 scripts/doc_partition_pins.py --chip-def $(DOC_CHIP_BUILD)/final.def \
	  --partition-def $(DOC_PARTITION_BUILD)/final.def --pin clk_core | tee $(DOC_BUILD)/partition_pins.rpt; \
	  test $${PIPESTATUS[0]} -eq 0

doc-switching-estimate: ## I/O supply noise of the 24 RMII transmit outputs against its budget
	@mkdir -p $(DOC_BUILD)
	@cd $(ROOT) && python3 scripts/switching_estimate.py | tee $(DOC_BUILD)/switching_estimate.rpt; test $${PIPESTATUS[0]} -eq 0

# a pad table without the south IOVSS pad leaves that side's transmit group without its return
doc-switching-estimate-fault: ## the switching estimate must fail on the 30 mA cell, 5 nH a connection, 20 pF and a side without its IOVSS pad
	@mkdir -p $(DOC_BUILD)
	@sed 's/u_pad_iovss_s/u_pad_spare_s/' $(ROOT)/doc/pad_positions.rst > $(DOC_BUILD)/pads_without_iovss_s.rst
	@cd $(ROOT) && for case in "--cell sg13g2_IOPadOut30mA" "--inductance-nh 5" "--load-pf 20" \
	    "--pad-positions $(DOC_BUILD)/pads_without_iovss_s.rst"; do \
	  python3 scripts/switching_estimate.py $$case > $(DOC_BUILD)/switching_fault.log; status=$$?; \
	  echo "$$case: $$(grep '^FAIL' $(DOC_BUILD)/switching_fault.log)"; \
	  test $$status -ne 0 && grep -q '^FAIL' $(DOC_BUILD)/switching_fault.log || exit 1; \
	done

doc-figures: doc-clock-insertion doc-partition-pins doc-switching-estimate ## every figure above

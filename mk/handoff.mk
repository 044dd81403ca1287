# the hand-off views of both levels, gathered from the final layouts and their whole sign-off runs
HANDOFF := $(BUILD)/handoff
HANDOFF_CHIP_BUILD ?= $(BUILD)/bombarral
HANDOFF_PARTITION_BUILD ?= $(BUILD)/swcore
HANDOFF_CHIP_SIGNOFF ?= $(BUILD)/signoff/bombarral
HANDOFF_PARTITION_SIGNOFF ?= $(BUILD)/signoff/swcore
HANDOFF_PARTITION_SDC := constraints/swcore_common.sdc constraints/swcore_func.sdc constraints/swcore_shift.sdc \
	constraints/swcore_bist.sdc
HANDOFF_CHIP_SDC ?= constraints/bombarral_board.sdc constraints/bombarral_func.sdc constraints/bombarral_shift.sdc \
	constraints/bombarral_bist.sdc
HANDOFF_LATENCY ?= $(BUILD)/scan_sim/gate_latency_routed.txt
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: handoff
handoff: $(HANDOFF_CHIP_BUILD)/final.gds $(HANDOFF_CHIP_BUILD)/final.def $(HANDOFF_PARTITION_BUILD)/final.gds $(HANDOFF_PARTITION_BUILD)/views/swcore_slow.lib ## GDS, netlists, SPEF, SDC, LEF and Liberty of both levels, the pad map and the routed read latency
	@for corner in $(HANDOFF_CORNERS); do \
	  for run in $(HANDOFF_CHIP_SIGNOFF) $(HANDOFF_PARTITION_SIGNOFF); do \
	    test -s $$run/parasitics/$$corner.spef || { echo "no sign-off parasitics $$run/parasitics/$$corner.spef"; exit 1; }; \
	  done; \
	done
	@test -s $(HANDOFF_LATENCY) || { echo "no routed read latency at $(HANDOFF_LATENCY)"; exit 1; }
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/bombarral $(HANDOFF)/swcore
	cp $(HANDOFF_CHIP_BUILD)/final.gds $(HANDOFF_CHIP_BUILD)/final.def $(HANDOFF_CHIP_BUILD)/final.v $(HANDOFF)/bombarral/
	cp $(HANDOFF_CHIP_SDC) $(HANDOFF)/bombarral/
	cp doc/pad_map.rst doc/pad_positions.rst $(HANDOFF)/bombarral/
	cp $(HANDOFF_PARTITION_BUILD)/final.gds $(HANDOFF_PARTITION_BUILD)/final.v $(HANDOFF_PARTITION_BUILD)/views/swcore.lef \
	  $(HANDOFF_PARTITION_BUILD)/views/swcore_slow.lib $(HANDOFF_PARTITION_BUILD)/views/swcore_typ.lib \
	  $(HANDOFF_PARTITION_BUILD)/views/swcore_fast.lib $(HANDOFF_PARTITION_SDC) $(HANDOFF)/swcore/
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_CHIP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/bombarral/final_$$corner.spef; \
	  cp $(HANDOFF_PARTITION_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/swcore/final_$$corner.spef; \
	done
	cp $(HANDOFF_LATENCY) $(HANDOFF)/read_latency.txt
	@cd $(HANDOFF) && find . -type f ! -name manifest.sha256 | sort | xargs sha256sum > manifest.sha256
	@echo "hand-off: $$(wc -l < $(HANDOFF)/manifest.sha256) files in $(HANDOFF)"

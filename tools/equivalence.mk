# equivalence of the placed switch core with its RTL, in the build folder's real path
.PHONY: swcore-place-equivalence
swcore-place-equivalence: $(SWCORE_BUILD)/placed.def ## prove the placed switch core netlist equal to the RTL
	cd $(ROOT) && EQ_RTL='$(SWCORE_RTL)' EQ_LIBERTY='$(SWCORE_LIBERTY)' EQ_THREADS=$(TOOL_THREADS) EQ_WALL_S=1200 \
	  EQ_CLOCKS=clk_core EQ_CONSTANTS='scan_en=0' EQ_REMOVE='scan_out' \
	  $(EQUIV_RUN) swcore $(SWCORE_BUILD)/placed.v $(SWCORE_BUILD)/stages $$(realpath $(SWCORE_BUILD))/eqcheck

.PHONY: swcore-route-equivalence
swcore-route-equivalence: $(SWCORE_BUILD)/route.odb ## prove the globally routed switch core netlist, with its clock tree and repairs, equal to the RTL
	cd $(ROOT) && EQ_RTL='$(SWCORE_RTL)' EQ_LIBERTY='$(SWCORE_LIBERTY)' EQ_THREADS=$(TOOL_THREADS) EQ_WALL_S=1200 \
	  EQ_CLOCKS=clk_core EQ_CONSTANTS='scan_en=0' EQ_REMOVE='scan_out' \
	  $(EQUIV_RUN) swcore $(SWCORE_BUILD)/routed.v $(SWCORE_BUILD)/stages $$(realpath $(SWCORE_BUILD))/eqcheck_route

.PHONY: swcore-equivalence
swcore-equivalence: swcore-place-equivalence ## the equivalence step of continuous integration

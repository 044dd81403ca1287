# every bench run of the chip in the four-state simulator
.PHONY: sim-four-state
sim-four-state: ## every bench run in the four-state simulator
	@mkdir -p $(SIM_DIR)/poppy
	@failed=0; for run in $(BENCH_RUNS); do \
		poppy sim --top bombarral_tb -I. --timescale 1ns/1ps -nospecify $(addprefix -v ,$(KIT_MODELS)) \
			$(CHIP_FILES) $(BENCH_FILES) +test=$$run +period_ns=$(CORE_PERIOD) >$(SIM_DIR)/poppy/$$run.log 2>&1; \
		last=$$(grep -v -i warning $(SIM_DIR)/poppy/$$run.log | tail -n 1); \
		printf '%-12s %s\n' $$run "$$last"; \
		[ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "sim-four-state: $$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

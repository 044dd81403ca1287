# The bench's aligned_ports and runt_appid runs on a copy of the sources with the repair taken out again
# (tests/cases/repair_unmended.patch). Each run must fail there for its own reason.
REPAIR_FAULT_DIR := $(BUILD)/repair_fault
repair_paths = $(patsubst $(SRC)%,$(REPAIR_FAULT_DIR)/src%,$(addprefix $(ROOT)/,$(1)))

$(REPAIR_FAULT_DIR)/src/patched: $(SRC)/patched tests/cases/repair_unmended.patch
	@rm -rf $(REPAIR_FAULT_DIR)/src && mkdir -p $(REPAIR_FAULT_DIR)
	@cp -r $(SRC) $(REPAIR_FAULT_DIR)/src
	@patch -p1 -s -d $(REPAIR_FAULT_DIR)/src < tests/cases/repair_unmended.patch
	@touch $@

$(REPAIR_FAULT_DIR)/verilator/Vbombarral_tb: $(REPAIR_FAULT_DIR)/src/patched $(ECO1_DESIGN)
	@mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		--top-module bombarral_tb -Mdir $(@D) $(addprefix -I,$(call repair_paths,$(ECO1_BENCH_INC))) \
		$(addprefix -v ,$(KIT_MODELS)) $(call repair_paths,$(ECO1_CHIP_FILES) $(ECO1_BENCH_FILES)) \
		>$(@D)/verilator.log 2>&1 || { tail -n 30 $(@D)/verilator.log; exit 1; }

.PHONY: sim-repair-fault
sim-repair-fault: $(REPAIR_FAULT_DIR)/verilator/Vbombarral_tb ## the aligned_ports and runt_appid runs must fail on the RTL before its repair
	@status=0; for run in aligned_ports runt_appid; do \
		$< +test=$$run +period_ns=$(CORE_PERIOD) >$(REPAIR_FAULT_DIR)/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(REPAIR_FAULT_DIR)/$$run.log | tail -n 1); echo "$$run: $$last"; \
		case "$$last" in "BENCH FAIL $$run: "*) ;; *) status=1 ;; esac; \
	done; exit $$status

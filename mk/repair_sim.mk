# The bench's forwarding and errors runs, which end with the aligned ports and the runts before their APPID, on a
# copy of the sources with the repair taken out again (tests/cases/repair_unmended.patch). Each must fail there on
# the case that the repair mends.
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
sim-repair-fault: $(REPAIR_FAULT_DIR)/verilator/Vbombarral_tb ## the forwarding and errors runs must fail on the RTL before its repair, on the aligned ports and the runts
	@$< +test=forwarding +period_ns=$(CORE_PERIOD) >$(REPAIR_FAULT_DIR)/forwarding.log 2>&1; \
	  first=$$(grep -m 1 '^BENCH FAIL' $(REPAIR_FAULT_DIR)/forwarding.log); echo "$$first"; \
	  case "$$first" in "BENCH FAIL forwarding: port "*": frame "*" (bulk, "*" bytes) sent with "*" bytes instead of "*) ;; *) exit 1 ;; esac
	@$< +test=errors +period_ns=$(CORE_PERIOD) >$(REPAIR_FAULT_DIR)/errors.log 2>&1; \
	  first=$$(grep -m 1 '^BENCH FAIL' $(REPAIR_FAULT_DIR)/errors.log); echo "$$first"; \
	  case "$$first" in "BENCH FAIL errors: port "*": frame "*" ("*", 1"[89]" bytes) forwarded to a port outside its mask 0x00 (unlisted)") ;; *) exit 1 ;; esac

# The bank-write bound of the ingress word buffers, checked inside swcore over the runs that load every port
WORD_BOUND_DIR := $(BUILD)/word_bound
WORD_BOUND_RUNS := forwarding workload overload cut_through errors
word_bound_paths = $(patsubst $(SRC)%,$(2)%,$(addprefix $(ROOT)/,$(1)))
define word_bound_bench
	@mkdir -p $(1)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		--top-module bombarral_tb -Mdir $(1) $(addprefix -I,$(call word_bound_paths,$(ECO1_BENCH_INC),$(2))) \
		$(addprefix -v ,$(KIT_MODELS)) $(call word_bound_paths,$(ECO1_CHIP_FILES) $(ECO1_BENCH_FILES),$(2)) \
		$(ROOT)/bench/word_bound.sv >$(1)/verilator.log 2>&1 || { tail -n 30 $(1)/verilator.log; exit 1; }
endef

$(WORD_BOUND_DIR)/verilator/Vbombarral_tb: $(SRC)/patched $(ECO1_DESIGN) bench/word_bound.sv
	$(call word_bound_bench,$(@D),$(SRC))

$(WORD_BOUND_DIR)/unmended/Vbombarral_tb: $(REPAIR_FAULT_DIR)/src/patched $(ECO1_DESIGN) bench/word_bound.sv
	$(call word_bound_bench,$(@D),$(REPAIR_FAULT_DIR)/src)

.PHONY: sim-word-bound sim-word-bound-fault
sim-word-bound: $(WORD_BOUND_DIR)/verilator/Vbombarral_tb ## no buffered ingress word is replaced before its bank write, over the runs that load every port
	@failed=0; for run in $(WORD_BOUND_RUNS); do \
		$< +test=$$run +period_ns=$(CORE_PERIOD) >$(WORD_BOUND_DIR)/$$run.log 2>&1; \
		last=$$(grep -v '^- \|^word bound: [0-9]* words' $(WORD_BOUND_DIR)/$$run.log | tail -n 1); \
		count=$$(sed -n 's/^word bound: \([0-9]*\) words buffered$$/\1/p' $(WORD_BOUND_DIR)/$$run.log); \
		printf '%-14s %-40s %s words\n' $$run "$$last" "$$count"; \
		if [ "$$last" != "BENCH PASS" ] || [ -z "$$count" ] || [ "$$count" -eq 0 ] \
		  || grep -q 'word bound: port' $(WORD_BOUND_DIR)/$$run.log; then failed=$$((failed + 1)); fi; \
	done; exit $$failed

sim-word-bound-fault: $(WORD_BOUND_DIR)/unmended/Vbombarral_tb ## the word bound must fail in the forwarding run's aligned ports on the RTL before its repair
	@$< +test=forwarding +period_ns=$(CORE_PERIOD) >$(WORD_BOUND_DIR)/unmended/forwarding.log 2>&1; \
	grep -m 1 'word bound: port' $(WORD_BOUND_DIR)/unmended/forwarding.log || { echo "no replaced word found"; exit 1; }

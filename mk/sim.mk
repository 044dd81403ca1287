# bench runs of the chip: every run in Verilator, every run in the four-state simulator, and the x-check
SIM_DIR := $(BUILD)/sim
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHIP_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bombarral.json'))['files']))")
BENCH_FILES := $(SRC)/model/bombarral_model.sv $(SRC)/tb/bombarral_tb.sv
BENCH_RUNS = $(ECO1_RUNS)
CORE_PERIOD := 8.51

.PHONY: sim sim-build sim-random xcheck

$(SIM_DIR)/verilator/Vbombarral_tb: designs/bombarral.json $(SRC)/patched
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		--top-module bombarral_tb -Mdir $(SIM_DIR)/verilator -I$(SRC) \
		$(addprefix -v ,$(KIT_MODELS)) $(CHIP_FILES) $(BENCH_FILES) >$(SIM_DIR)/verilator.log 2>&1 \
		|| { tail -n 30 $(SIM_DIR)/verilator.log; exit 1; }

sim-build: $(SIM_DIR)/verilator/Vbombarral_tb ## build the chip bench in Verilator

sim: $(SIM_DIR)/verilator/Vbombarral_tb ## every bench run in Verilator; each must end in BENCH PASS
	@failed=0; for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$(SIM_DIR)/verilator/Vbombarral_tb +test=$$run +period_ns=$(CORE_PERIOD) >$(SIM_DIR)/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(SIM_DIR)/$$run.log | tail -n 1); \
		printf '%-12s %-40s %6.1f s\n' $$run "$$last" $$(echo "$$(date +%s.%N) - $$start" | bc); \
		[ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	grep -h '^FIGURE' $(SIM_DIR)/workload.log; \
	echo "sim: $$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the bench's timing checks at the pins, each seen to fail: the run must stop with the check's message
define bench_fault
	@$(SIM_DIR)/verilator/Vbombarral_tb +test=$(1) +period_ns=$(CORE_PERIOD) +$(2) >$(SIM_DIR)/$(2).log 2>&1; \
	status=$$?; grep -x '$(3)' $(SIM_DIR)/$(2).log && test $$status -ne 0 && ! grep -q '^BENCH PASS' $(SIM_DIR)/$(2).log
endef

.PHONY: sim-spi-select-fault sim-reset-release-fault

sim-spi-select-fault: $(SIM_DIR)/verilator/Vbombarral_tb ## the spi run must stop when the host raises the select while SCK is high
	$(call bench_fault,spi,spi_select_fault,BENCH FAIL spi: SPI select timing: select rose while SCK was high)

sim-reset-release-fault: $(SIM_DIR)/verilator/Vbombarral_tb ## the reset_chip run must stop when rst_n rises in test mode while clk_core is high
	$(call bench_fault,reset_chip,reset_release_fault,BENCH FAIL reset_chip: rst_n rose in test mode while clk_core was high)

# The memory BIST with stuck cells planted in the kit's SRAM models. tb/sram_faults.sv binds into the macros, which
# the sign-off bench must not do, so this bench is built apart. A fault run is seen to fail on a copy of the RTL
# in which the BIST's link check for ones is removed, and on one in which the BIST write enable of the banks is
# inverted, so that a read writes the expected value and returns it.
FAULT_DIR := $(SIM_DIR)/faults
FAULT_MUTANTS := link_ones bank_write
FAULT_RTL_link_ones := $(SRC:$(ROOT)/%=%)/rtl/swcore/mbist.sv
FAULT_RTL_bank_write := $(SRC:$(ROOT)/%=%)/rtl/swcore/sram_512x64.sv

define fault_bench
	@mkdir -p $(1)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		--top-module bombarral_tb -Mdir $(1) -I$(SRC) \
		$(addprefix -v ,$(KIT_MODELS)) $(2) $(BENCH_FILES) $(SRC)/tb/sram_faults.sv >$(1)/verilator.log 2>&1 \
		|| { tail -n 30 $(1)/verilator.log; exit 1; }
endef

define fault_run
	@$(1)/Vbombarral_tb +test=bist_faults +period_ns=$(CORE_PERIOD) >$(1)/bist_faults.log 2>&1; \
	grep -E '^(stuck cell|\[[0-9]+\] BIST STATUS)' $(1)/bist_faults.log; grep -v '^- ' $(1)/bist_faults.log | tail -n 1
endef

$(FAULT_DIR)/rtl/Vbombarral_tb: designs/bombarral.json $(SRC)/patched
	$(call fault_bench,$(@D),$(CHIP_FILES))

$(FAULT_DIR)/%/Vbombarral_tb: designs/bombarral.json $(SRC)/patched tests/cases/tb_%.sed
	@mkdir -p $(@D)
	sed -f tests/cases/tb_$*.sed $(FAULT_RTL_$*) >$(@D)/$(notdir $(FAULT_RTL_$*))
	@! cmp -s $(FAULT_RTL_$*) $(@D)/$(notdir $(FAULT_RTL_$*)) || { echo "tb_$*.sed changed nothing"; exit 1; }
	$(call fault_bench,$(@D),$(patsubst $(FAULT_RTL_$*),$(@D)/$(notdir $(FAULT_RTL_$*)),$(CHIP_FILES)))

.PHONY: sim-bist-faults sim-bist-faults-mutants

sim-bist-faults: $(FAULT_DIR)/rtl/Vbombarral_tb ## memory BIST fails with a stuck cell in bank 0, way 0 and the link RAM in turn, and passes without
	$(call fault_run,$(FAULT_DIR)/rtl)
	@test $$(grep -c '^stuck cell' $(FAULT_DIR)/rtl/bist_faults.log) -eq 3
	@test "$$(grep -v '^- ' $(FAULT_DIR)/rtl/bist_faults.log | tail -n 1)" = "BENCH PASS"

sim-bist-faults-mutants: $(foreach mutant,$(FAULT_MUTANTS),$(FAULT_DIR)/$(mutant)/Vbombarral_tb) ## the BIST fault run must fail on both edited copies of the RTL
	@for mutant in $(FAULT_MUTANTS); do \
		$(FAULT_DIR)/$$mutant/Vbombarral_tb +test=bist_faults +period_ns=$(CORE_PERIOD) >$(FAULT_DIR)/$$mutant/bist_faults.log 2>&1; \
		last=$$(grep -v '^- ' $(FAULT_DIR)/$$mutant/bist_faults.log | tail -n 1); echo "$$mutant: $$last"; \
		case "$$last" in "BENCH FAIL bist_faults: STATUS reads "*) ;; *) exit 1 ;; esac; \
	done

# random starts as the gate-level runs use them: every register, memory and bench variable from a seed, or all ones
RANDOM_DIR := $(SIM_DIR)/random
RANDOM_STARTS := ones seed1 seed2 seed3 seed4
RANDOM_JOBS ?= 4

$(RANDOM_DIR)/Vbombarral_tb: designs/bombarral.json $(SRC)/patched
	@mkdir -p $(RANDOM_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		--x-assign unique --x-initial unique \
		--top-module bombarral_tb -Mdir $(RANDOM_DIR) -I$(SRC) \
		$(addprefix -v ,$(KIT_MODELS)) $(CHIP_FILES) $(BENCH_FILES) >$(RANDOM_DIR)/verilator.log 2>&1 \
		|| { tail -n 30 $(RANDOM_DIR)/verilator.log; exit 1; }

sim-random: $(RANDOM_DIR)/Vbombarral_tb ## every bench run from random starts and from all ones
	@for run in $(BENCH_RUNS); do for start in $(RANDOM_STARTS); do echo $$run $$start; done; done | \
	xargs -P $(RANDOM_JOBS) -n 2 sh -c 'case $$1 in \
		ones) reset="+verilator+rand+reset+1" ;; \
		*) reset="+verilator+rand+reset+2 +verilator+seed+$${1#seed}" ;; esac; \
		$(RANDOM_DIR)/Vbombarral_tb $$reset +test=$$0 +period_ns=$(CORE_PERIOD) >$(RANDOM_DIR)/$$0.$$1.log 2>&1; \
		last=$$(grep -v "^- " $(RANDOM_DIR)/$$0.$$1.log | tail -n 1); \
		printf "%-12s %-6s %s\n" $$0 $$1 "$$last"'  | sort | tee $(RANDOM_DIR)/summary.txt
	@total=$$(wc -l <$(RANDOM_DIR)/summary.txt); failed=$$(grep -vc ' BENCH PASS$$' $(RANDOM_DIR)/summary.txt); \
	echo "sim-random: $$((total - failed)) passed, $$failed failed of $$((total)) runs"; \
	[ $$failed -eq 0 ] && [ $$total -eq $$(( $(words $(BENCH_RUNS)) * $(words $(RANDOM_STARTS)) )) ]

xcheck: $(SRC)/patched ## four-state run from an unknown start: no control output unknown after reset
	tools/xcheck.sh $(SIM_DIR)/xcheck $(KIT_MODELS) -- $(CHIP_FILES)
include $(ROOT)/tools/sim.mk

# the 125 MHz grade's bench on its copy of the sources, built as sign-off builds it: from the project's root, with
# the sources, bench files, include folders and runs of the grade's design file
G125_SIM_DIR := $(G125_BUILD)/sim
G125_DESIGN := designs/bombarral_125.json
g125_design = $(shell python3 -c "import json; d = json.load(open('$(G125_DESIGN)')); print(' '.join($(1)))")
G125_CHIP_FILES = $(call g125_design,d['files'])
G125_BENCH_FILES = $(call g125_design,d['bench']['files'])
G125_BENCH_INC = $(call g125_design,d['bench']['inc'])
G125_RUNS = $(call g125_design,run.split('=')[1] for run in d['bench']['plusargs'])
# ptp first: it is the run that the grade's time base step moves
G125_RUN_ORDER = ptp $(filter-out ptp,$(G125_RUNS))

# every path from the root, as in eco1_bench, since Verilator looks for every file in the include folders first;
# g125_paths PATHS,COPY takes the grade's sources from another copy when one is given
g125_paths = $(patsubst $(G125_SRC)%,$(or $(2),$(G125_SRC))%,$(addprefix $(ROOT)/,$(1)))
define g125_bench
	@mkdir -p $(1)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		--top-module bombarral_tb -Mdir $(1) $(addprefix -I,$(call g125_paths,$(G125_BENCH_INC),$(2))) \
		$(addprefix -v ,$(KIT_MODELS)) $(call g125_paths,$(G125_CHIP_FILES) $(G125_BENCH_FILES),$(2)) \
		>$(1)/verilator.log 2>&1 || { tail -n 30 $(1)/verilator.log; exit 1; }
endef

$(G125_SIM_DIR)/verilator/Vbombarral_tb: $(G125_SRC)/patched $(G125_DESIGN)
	$(call g125_bench,$(@D))

.PHONY: grade125-sim grade125-sim-release-step grade125-xcheck

grade125-sim: $(G125_SIM_DIR)/verilator/Vbombarral_tb ## every run of the grade's bench at 8.0 ns, ptp first; each must end in BENCH PASS
	@failed=0; for run in $(G125_RUN_ORDER); do \
		start=$$(date +%s.%N); \
		$(G125_SIM_DIR)/verilator/Vbombarral_tb +test=$$run +period_ns=$(G125_PERIOD) >$(G125_SIM_DIR)/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(G125_SIM_DIR)/$$run.log | tail -n 1); \
		printf '%-12s %-40s %6.1f s\n' $$run "$$last" $$(echo "$$(date +%s.%N) - $$start" | bc); \
		[ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	grep -h '^FIGURE' $(G125_SIM_DIR)/workload.log; \
	echo "grade125-sim: $$(( $(words $(G125_RUN_ORDER)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $(words $(G125_RUNS)) -gt 0 ]

# The fault that sign-off plants, made in a copy: tests/cases/g125_release_step.patch takes the RTL's hunk out of
# a copy of grade/, and the release's sources with the copy's patches keep the step of 8.51 ns while the model
# and the clock are at 8.0 ns. The ptp run must fail there on a time.
G125_STEP_DIR := $(G125_BUILD)/release_step
G125_STEP_PACKAGE := rtl/common/bombarral_pkg.sv

$(G125_STEP_DIR)/src/patched: $(G125_SRC)/patched tests/cases/g125_release_step.patch
	@rm -rf $(G125_STEP_DIR)/grade $(G125_STEP_DIR)/src
	@mkdir -p $(G125_STEP_DIR)/src
	@cp -r grade $(G125_STEP_DIR)/
	@patch -p1 -s -d $(G125_STEP_DIR) < tests/cases/g125_release_step.patch
	@cp -r rtl tb model $(G125_STEP_DIR)/src/
	@for patch in $(G125_RELEASE_PATCHES) $(G125_STEP_DIR)/grade/g125_*.patch; do \
	  patch -p1 -s -d $(G125_STEP_DIR)/src < $$patch || { echo "grade125: $$patch does not apply"; exit 1; }; \
	done
	@! cmp -s $(G125_SRC)/$(G125_STEP_PACKAGE) $(G125_STEP_DIR)/src/$(G125_STEP_PACKAGE) \
	  || { echo "g125_release_step.patch left the grade's time base step as it was"; exit 1; }
	@touch $@

$(G125_STEP_DIR)/verilator/Vbombarral_tb: $(G125_STEP_DIR)/src/patched $(G125_DESIGN)
	$(call g125_bench,$(@D),$(G125_STEP_DIR)/src)

grade125-sim-release-step: $(G125_STEP_DIR)/verilator/Vbombarral_tb ## the ptp run at 8.0 ns must fail on a time when the RTL keeps the release's step
	@$(G125_STEP_DIR)/verilator/Vbombarral_tb +test=ptp +period_ns=$(G125_PERIOD) >$(G125_STEP_DIR)/ptp.log 2>&1; \
	last=$$(grep -v '^- ' $(G125_STEP_DIR)/ptp.log | tail -n 1); echo "$$last"; \
	case "$$last" in "BENCH FAIL ptp: "*" correction grew by "*" ns, residence "*" ns" | \
		"BENCH FAIL ptp: stamp times differ by "*" ns, the frame took "*" ns"* | \
		"BENCH FAIL ptp: ingress stamp time "*" ns, the delimiter came at "*" ns") ;; *) exit 1 ;; esac

# xcheck's bench needs no change; it runs in the copy, so that its relative path to tb/xcheck_tb.sv finds the copy's.
# Its clock is the release's 8.51 ns, which the locked bench fixes.
grade125-xcheck: $(G125_SRC)/patched ## four-state run of the grade's RTL from an unknown start: no control output unknown after reset
	cd $(G125_SRC) && $(ROOT)/tools/xcheck.sh $(G125_SIM_DIR)/xcheck $(KIT_MODELS) -- $(addprefix $(ROOT)/,$(G125_CHIP_FILES))

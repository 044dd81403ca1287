# sign-off runs; each --only run gets its own folder because a run empties its folder
SIGNOFF ?= signoff
# --release for the release bars, --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: signoff-lock signoff-function-chip signoff-function-swcore signoff-mutants signoff-coverage
.PHONY: signoff-early-swcore signoff-early-chip signoff-swcore signoff-chip signoff

signoff-lock: ## compare the locked limits
	$(SIGNOFF) run signoff/bombarral.toml --only lock --out build/signoff/bombarral.lock

signoff-function-chip: ## design and bench checks of the chip
	$(SIGNOFF) run signoff/bombarral.toml --only lock,design,bench --out build/signoff/bombarral.function

signoff-function-swcore: ## design and bench checks of the partition
	$(SIGNOFF) run signoff/swcore.toml --only lock,design,bench --out build/signoff/swcore.function

# mutants and coverage on the current RTL, which is release 1.1's with ECO 1's patch
signoff-mutants: $(ECO1_SRC)/patched ## mutant draw against the bench, on the patched RTL of ECO 1
	$(SIGNOFF) run signoff/bombarral_eco1.toml --only mutants -j $(THREADS) --out build/signoff/bombarral_eco1.mutants

signoff-coverage: $(ECO1_SRC)/patched ## line, branch and toggle coverage of the bench, on the patched RTL of ECO 1
	$(SIGNOFF) run signoff/bombarral_eco1.toml --only coverage --out build/signoff/bombarral_eco1.coverage

signoff-early-swcore: $(BUILD)/swcore/placed.def ## constraints and taps of the placed partition
	$(SIGNOFF) run signoff/swcore.toml --early build/swcore/placed.def --out build/signoff/swcore.early

signoff-early-chip: $(BUILD)/bombarral/placed.def swcore-views ## constraints and taps of the placed chip
	$(SIGNOFF) run signoff/bombarral.toml --early build/bombarral/placed.def --out build/signoff/bombarral.early

signoff-swcore: $(BUILD)/swcore/final.gds $(BUILD)/swcore/views/swcore_slow.lib ## whole sign-off of the partition, after its layout
	$(SIGNOFF) run signoff/swcore.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-chip: $(BUILD)/bombarral/final.gds ## whole sign-off of the chip, after its layout and the partition's
	$(SIGNOFF) run signoff/bombarral.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-function-chip-eco1: $(ECO1_SRC)/patched ## design and bench checks of the chip after ECO 1, on the patched RTL and bench
	$(SIGNOFF) run signoff/bombarral_eco1.toml --only lock,design,bench --out build/signoff/bombarral_eco1.function

signoff-function-swcore-eco1: $(ECO1_SRC)/patched ## design and bench checks of the partition after ECO 1
	$(SIGNOFF) run signoff/swcore_eco1.toml --only lock,design,bench --out build/signoff/swcore_eco1.function

signoff-swcore-eco1: $(BUILD)/swcore_eco1/final.gds $(BUILD)/swcore_eco1/synth.v $(BUILD)/swcore_eco1/views/swcore_slow.lib ## whole sign-off of the partition after ECO 1
	$(SIGNOFF) run signoff/swcore_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-chip-eco1: $(BUILD)/bombarral_eco1/final.gds $(BUILD)/bombarral_eco1/synth.v ## whole sign-off of the chip after ECO 1, after the partition's
	$(SIGNOFF) run signoff/bombarral_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS)

.PHONY: signoff-function-chip-eco1 signoff-function-swcore-eco1 signoff-swcore-eco1 signoff-chip-eco1

signoff-function-chip-125: $(G125_SRC)/patched ## design and bench checks of the chip's 125 MHz grade, on its patched RTL and bench
	$(SIGNOFF) run signoff/bombarral_125.toml --only lock,design,bench --out build/signoff/bombarral_125.function

signoff-function-swcore-125: $(G125_SRC)/patched ## design and bench checks of the partition's 125 MHz grade
	$(SIGNOFF) run signoff/swcore_125.toml --only lock,design,bench --out build/signoff/swcore_125.function

.PHONY: signoff-function-chip-125 signoff-function-swcore-125

# the project's own checks of what sign-off does not measure, on the final layouts and both whole runs
SIGNOFF_SCRIPTS := scan-shift gate-latency-routed flat-timing view-match fill-coupling check-utilization check-keepout \
	check-ir-sum check-current-density xcheck board-timing doc-figures
.PHONY: signoff-scripts
signoff-scripts: ## the project's own checks on the final layouts and the whole sign-off runs
	CHECK_CHIP_DEF=build/bombarral/final.def CHECK_PARTITION_DEF=build/swcore/final.def scripts/run_steps.sh $(SIGNOFF_SCRIPTS)

# the same checks on the layouts of ECO 1 and its whole runs, with the ECO's own scan shift and four-state runs
ECO1_SIGNOFF_SCRIPTS := eco1-check-gates eco1-check-gates-fault eco1-scan-shift eco1-scan-shift-fault gate-latency-routed \
	flat-timing view-match fill-coupling check-utilization check-keepout check-ir-sum check-current-density eco1-xcheck \
	board-timing doc-figures eco1-enable-timing eco1-enable-timing-fault eco1-sim-release-rtl eco1-gate-toggles \
	eco1-gate-toggles-fault
ECO1_CHECK_ENV := CHECK_CHIP_DEF=build/bombarral_eco1/final.def CHECK_PARTITION_DEF=build/swcore_eco1/final.def \
	CHECK_PARTITION_LEF=build/swcore_eco1/views/swcore.lef \
	GATE_ROUTED_CHIP_NETLIST=build/bombarral_eco1/final.v GATE_ROUTED_PARTITION_NETLIST=build/swcore_eco1/final.v \
	FLAT_BUILD=$(BUILD)/flat_timing_eco1 FLAT_RUN=$(BUILD)/flat_timing_eco1/run \
	FLAT_CHIP_NETLIST=build/bombarral_eco1/final.v FLAT_PARTITION_NETLIST=build/swcore_eco1/final.v \
	FLAT_CHIP_SPEF_DIR=build/signoff/bombarral_eco1/parasitics FLAT_PARTITION_SPEF_DIR=build/signoff/swcore_eco1/parasitics \
	FLAT_SIGNOFF_TIMING=build/signoff/bombarral_eco1/timing FLAT_PARTITION_SIGNOFF_TIMING=build/signoff/swcore_eco1/timing \
	FLAT_SIGNOFF_CONFIG=signoff/bombarral_eco1.toml \
	VIEW_MATCH_BUILD=$(BUILD)/view_match_eco1 VIEW_MATCH_RUN=$(BUILD)/view_match_eco1/run VIEW_MATCH_VIEWS=build/swcore_eco1/views \
	VIEW_MATCH_UNLOADED=test_mode \
	FILL_BUILD=$(BUILD)/fill_coupling_eco1 FILL_INPUTS=$(BUILD)/fill_coupling_eco1/inputs FILL_OUT=$(BUILD)/fill_coupling_eco1/run \
	FILL_CHIP_SIGNOFF=$(BUILD)/signoff/bombarral_eco1 FILL_PARTITION_SIGNOFF=$(BUILD)/signoff/swcore_eco1 \
	FILL_CHIP_BUILD=$(BUILD)/bombarral_eco1 PATH_PICTURE_LEF=$(BUILD)/swcore_eco1/views/swcore.lef \
	IR_PARTITION_DIR=build/signoff/swcore_eco1 IR_CHIP_DIR=build/signoff/bombarral_eco1 \
	BOARD_TIMING_SIGNOFF=build/signoff/bombarral_eco1 \
	DOC_BUILD=$(BUILD)/doc_figures_eco1 DOC_CHIP_SIGNOFF=$(BUILD)/signoff/bombarral_eco1 DOC_PARTITION_SIGNOFF=$(BUILD)/signoff/swcore_eco1 \
	DOC_CHIP_ODB=$(BUILD)/bombarral_eco1/final.odb DOC_PARTITION_ODB=$(BUILD)/swcore_eco1/final.odb \
	DOC_CHIP_BUILD=$(BUILD)/bombarral_eco1 DOC_PARTITION_BUILD=$(BUILD)/swcore_eco1

.PHONY: signoff-scripts-eco1
signoff-scripts-eco1: ## the project's own checks on the layouts of ECO 1 and their whole sign-off runs
	$(ECO1_CHECK_ENV) scripts/run_steps.sh $(ECO1_SIGNOFF_SCRIPTS)

signoff-swcore-125: $(BUILD)/swcore_125/final.gds $(BUILD)/swcore_125/views/swcore_slow.lib ## whole sign-off of the 125 MHz grade's partition
	$(SIGNOFF) run signoff/swcore_125.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-chip-125: $(BUILD)/bombarral_125/final.gds ## whole sign-off of the 125 MHz grade's chip, after the partition's
	$(SIGNOFF) run signoff/bombarral_125.toml -j $(THREADS) $(SIGNOFF_FLAGS)

.PHONY: signoff-swcore-125 signoff-chip-125 signoff-release12 signoff-grade125

# Release 1.1's levels from the sources to GDS, then ECO 1 on each, both whole runs of the ECO and the own checks.
# The partition's ECO and its views go beside the chip's release layout; the partition's whole run goes beside the
# chip's ECO, which reads only the partition's views and GDS; the chip's run comes after it, since its levels
# check reads the partition's verdict. Release 1.1's own whole runs stay as signoff-swcore and signoff-chip
signoff-release12: ## release 1.2: release 1.1's layouts, ECO 1, both whole runs of the ECO and the own checks
	$(MAKE) --no-print-directory $(BUILD)/swcore/final.gds swcore-views
	$(MAKE) --no-print-directory -j 2 swcore-eco1-all bombarral-gds
	$(MAKE) --no-print-directory -j 2 signoff-swcore-eco1 bombarral-eco1-all
	$(MAKE) --no-print-directory signoff-chip-eco1
	$(MAKE) --no-print-directory signoff-scripts-eco1

# the grade's partition to its views, its whole run beside the chip's layout, then the chip's run and the own checks
signoff-grade125: ## the 125 MHz grade: both levels to GDS, both whole runs and the own checks
	$(MAKE) --no-print-directory swcore-125-gds swcore-125-views
	$(MAKE) --no-print-directory -j 2 signoff-swcore-125 bombarral-125-gds
	$(MAKE) --no-print-directory signoff-chip-125
	$(MAKE) --no-print-directory signoff-scripts-125

# both products, one after the other, then release 1.1's checks that left continuous integration
signoff: ## every level from a clean checkout, both products' whole runs and own checks
	$(MAKE) --no-print-directory signoff-release12
	$(MAKE) --no-print-directory signoff-grade125
	$(MAKE) --no-print-directory signoff-release-checks

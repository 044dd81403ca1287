# sign-off runs; each --only run gets its own folder because a run empties its folder
SIGNOFF ?= signoff
# --release for the release bars, --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: signoff-lock signoff-function-chip signoff-function-swcore signoff-mutants signoff-coverage
.PHONY: signoff-early-swcore signoff-early-chip signoff-swcore signoff-chip signoff

signoff-lock: ## compare the locked limits
	$(SIGNOFF) run signoff/bombarral.toml --only lock --out build/signoff/bombarral.lock

signoff-function-chip: $(SRC)/patched ## design and bench checks of the chip
	$(SIGNOFF) run signoff/bombarral.toml --only lock,design,bench --out build/signoff/bombarral.function

signoff-function-swcore: $(SRC)/patched ## design and bench checks of the partition
	$(SIGNOFF) run signoff/swcore.toml --only lock,design,bench --out build/signoff/swcore.function

signoff-mutants: $(SRC)/patched ## mutant draw against the bench
	$(SIGNOFF) run signoff/bombarral.toml --only mutants -j $(THREADS) --out build/signoff/bombarral.mutants

signoff-coverage: $(SRC)/patched ## line, branch and toggle coverage of the bench
	$(SIGNOFF) run signoff/bombarral.toml --only coverage --out build/signoff/bombarral.coverage

signoff-early-swcore: $(BUILD)/swcore/placed.def ## constraints and taps of the placed partition
	$(SIGNOFF) run signoff/swcore.toml --early build/swcore/placed.def --out build/signoff/swcore.early

signoff-early-chip: $(BUILD)/bombarral/placed.def swcore-views ## constraints and taps of the placed chip
	$(SIGNOFF) run signoff/bombarral.toml --early build/bombarral/placed.def --out build/signoff/bombarral.early

signoff-swcore: $(BUILD)/swcore/final.gds $(BUILD)/swcore/views/swcore_slow.lib $(SRC)/patched ## whole sign-off of the partition, after its layout
	$(SIGNOFF) run signoff/swcore.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-chip: $(BUILD)/bombarral/final.gds $(SRC)/patched ## whole sign-off of the chip, after its layout and the partition's
	$(SIGNOFF) run signoff/bombarral.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-function-chip-125: $(G125_SRC)/patched ## design and bench checks of the chip's 125 MHz grade, on its patched RTL and bench
	$(SIGNOFF) run signoff/bombarral_125.toml --only lock,design,bench --out build/signoff/bombarral_125.function

signoff-function-swcore-125: $(G125_SRC)/patched ## design and bench checks of the partition's 125 MHz grade
	$(SIGNOFF) run signoff/swcore_125.toml --only lock,design,bench --out build/signoff/swcore_125.function

.PHONY: signoff-function-chip-125 signoff-function-swcore-125

# the project's own checks of what sign-off does not measure, on the final layouts and both whole runs
SIGNOFF_SCRIPTS := eco1-check-gates eco1-check-gates-fault eco1-scan-shift eco1-scan-shift-fault gate-latency-routed \
	flat-timing view-match fill-coupling check-utilization check-keepout check-ir-sum check-current-density eco1-xcheck \
	board-timing doc-figures eco1-enable-timing eco1-enable-timing-fault eco1-gate-toggles eco1-gate-toggles-fault \
	sim-repair-fault sim-word-bound sim-word-bound-fault
SIGNOFF_CHECK_ENV := CHECK_CHIP_DEF=build/bombarral/final.def CHECK_PARTITION_DEF=build/swcore/final.def \
	VIEW_MATCH_UNLOADED=test_mode

.PHONY: signoff-scripts
signoff-scripts: ## the project's own checks on the final layouts and the whole sign-off runs
	$(SIGNOFF_CHECK_ENV) scripts/run_steps.sh $(SIGNOFF_SCRIPTS)

signoff-swcore-125: $(BUILD)/swcore_125/final.gds $(BUILD)/swcore_125/views/swcore_slow.lib $(G125_SRC)/patched ## whole sign-off of the 125 MHz grade's partition
	$(SIGNOFF) run signoff/swcore_125.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-chip-125: $(BUILD)/bombarral_125/final.gds $(G125_SRC)/patched ## whole sign-off of the 125 MHz grade's chip, after the partition's
	$(SIGNOFF) run signoff/bombarral_125.toml -j $(THREADS) $(SIGNOFF_FLAGS)

.PHONY: signoff-swcore-125 signoff-chip-125 signoff-release signoff-grade125

# The partition to its views, its whole run beside the chip's layout, then the chip's run, which reads the
# partition's verdict, and the own checks
signoff-release: ## the release at 117.5 MHz: both levels to GDS, both whole runs and the own checks
	$(MAKE) --no-print-directory swcore-gds swcore-views
	$(MAKE) --no-print-directory -j 2 signoff-swcore bombarral-gds
	$(MAKE) --no-print-directory signoff-chip
	$(MAKE) --no-print-directory signoff-scripts

# the grade's partition to its views, its whole run beside the chip's layout, then the chip's run and the own checks
signoff-grade125: ## the 125 MHz grade: both levels to GDS, both whole runs and the own checks
	$(MAKE) --no-print-directory swcore-125-gds swcore-125-views
	$(MAKE) --no-print-directory -j 2 signoff-swcore-125 bombarral-125-gds
	$(MAKE) --no-print-directory signoff-chip-125
	$(MAKE) --no-print-directory signoff-scripts-125

# both products, one after the other, then the checks that left continuous integration
signoff: ## every level from a clean checkout, both products' whole runs and own checks
	$(MAKE) --no-print-directory signoff-release
	$(MAKE) --no-print-directory signoff-grade125
	$(MAKE) --no-print-directory signoff-release-checks

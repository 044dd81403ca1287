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

signoff-mutants: ## mutant draw against the bench
	$(SIGNOFF) run signoff/bombarral.toml --only mutants -j $(THREADS) --out build/signoff/bombarral.mutants

signoff-coverage: ## line and branch coverage of the bench
	$(SIGNOFF) run signoff/bombarral.toml --only coverage --out build/signoff/bombarral.coverage

signoff-early-swcore: $(BUILD)/swcore/placed.def ## constraints and taps of the placed partition
	$(SIGNOFF) run signoff/swcore.toml --early build/swcore/placed.def --out build/signoff/swcore.early

signoff-early-chip: $(BUILD)/bombarral/placed.def swcore-views ## constraints and taps of the placed chip
	$(SIGNOFF) run signoff/bombarral.toml --early build/bombarral/placed.def --out build/signoff/bombarral.early

signoff-swcore: $(BUILD)/swcore/final.gds $(BUILD)/swcore/views/swcore_slow.lib ## whole sign-off of the partition, after its layout
	$(SIGNOFF) run signoff/swcore.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-chip: $(BUILD)/bombarral/final.gds ## whole sign-off of the chip, after its layout and the partition's
	$(SIGNOFF) run signoff/bombarral.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# the project's own checks of what sign-off does not measure, on the final layouts and both whole runs
SIGNOFF_SCRIPTS := scan-shift gate-latency-routed flat-timing view-match fill-coupling check-utilization check-keepout \
	check-ir-sum check-current-density xcheck board-timing doc-figures
.PHONY: signoff-scripts
signoff-scripts: ## the project's own checks on the final layouts and the whole sign-off runs
	CHECK_CHIP_DEF=build/bombarral/final.def CHECK_PARTITION_DEF=build/swcore/final.def scripts/run_steps.sh $(SIGNOFF_SCRIPTS)

# Every level from the sources to GDS, then both whole runs and the own checks. The partition's whole run goes
# beside the chip's layout, which reads only the partition's views and GDS; the chip's run comes after it,
# since its levels check reads the partition's verdict
signoff:
	$(MAKE) --no-print-directory $(BUILD)/swcore/final.gds swcore-views
	$(MAKE) --no-print-directory -j 2 signoff-swcore bombarral-gds
	$(MAKE) --no-print-directory signoff-chip
	$(MAKE) --no-print-directory signoff-scripts

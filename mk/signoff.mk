# sign-off runs; each --only run gets its own folder because a run empties its folder
SIGNOFF ?= signoff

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
	$(SIGNOFF) run signoff/swcore.toml --early build/swcore/placed.def

signoff-early-chip: $(BUILD)/bombarral/placed.def swcore-views ## constraints and taps of the placed chip
	$(SIGNOFF) run signoff/bombarral.toml --early build/bombarral/placed.def

signoff-swcore: ## whole sign-off of the partition
	$(SIGNOFF) run signoff/swcore.toml -j $(THREADS)

signoff-chip: ## whole sign-off of the chip, after the partition
	$(SIGNOFF) run signoff/bombarral.toml -j $(THREADS)

signoff: signoff-swcore signoff-chip

# the checks that run on every landing, in about 20 minutes
CI_STEPS := signoff-function-chip signoff-function-swcore eco1-lint eco1-lint-fault signoff-function-chip-eco1 \
	signoff-function-swcore-eco1 signoff-coverage signoff-mutants xcheck \
	sim-spi-select-fault sim-reset-release-fault sim-bist-faults sim-bist-faults-mutants doc-switching-estimate-fault \
	swcore-place swcore-check-floorplan-fault eco1-check-gates-placed-fault swcore-equivalence signoff-early-swcore \
	bombarral-place signoff-early-chip signoff-function-swcore-125 signoff-function-chip-125 grade125-sim-release-step \
	grade125-xcheck

# the chip is placed against the placed partition's views, since the partition is not routed here
ci: export SWCORE_VIEWS_FROM := placed

.PHONY: ci
ci: ## every check of continuous integration, with a pass and fail count
	scripts/run_steps.sh $(CI_STEPS)

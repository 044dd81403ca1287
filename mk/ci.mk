# the checks that run on every landing, in about 20 minutes: release 1.2's ECO configurations and the 125 MHz grade
CI_STEPS := eco1-lint eco1-lint-fault signoff-coverage signoff-mutants xcheck sim-spi-select-fault \
	sim-reset-release-fault sim-bist-faults sim-bist-faults-mutants doc-switching-estimate-fault eco1-check-gates-placed-fault signoff-function-swcore-125 signoff-function-chip-125 \
	grade125-sim-release-step grade125-xcheck swcore-125-place swcore-125-check-floorplan-fault swcore-125-equivalence \
	signoff-early-swcore-125 signoff-early-chip-125

# Release 1.1's steps, and release 1.2's design and bench checks, whose RTL, bench and configurations are frozen.
# make signoff runs them after it has built release 1.1's layouts, so the chip is placed against the final
# partition's views; CI runs the grade's checks, placement, equivalence and early sign-off in their place
SIGNOFF_RELEASE_STEPS := signoff-function-chip signoff-function-swcore signoff-function-chip-eco1 \
	signoff-function-swcore-eco1 swcore-place swcore-check-floorplan-fault swcore-equivalence signoff-early-swcore \
	bombarral-place signoff-early-chip

.PHONY: ci signoff-release-checks
ci: ## every check of continuous integration, with a pass and fail count
	scripts/run_steps.sh $(CI_STEPS)

signoff-release-checks: ## release 1.1's and 1.2's checks that left CI, on the layouts that make signoff builds
	scripts/run_steps.sh $(SIGNOFF_RELEASE_STEPS)

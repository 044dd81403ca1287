# the checks that run on every landing: the release's lint, bench, coverage, mutants and placement with its
# early sign-off, and the 125 MHz grade's design and bench checks
CI_STEPS := eco1-lint eco1-lint-fault signoff-coverage signoff-mutants eco1-xcheck sim-spi-select-fault \
	sim-reset-release-fault sim-bist-faults sim-bist-faults-mutants doc-switching-estimate-fault sim-repair-fault sim-word-bound-fault \
	signoff-function-swcore signoff-function-chip swcore-place swcore-check-floorplan-fault eco1-check-gates-placed-fault \
	swcore-equivalence signoff-early-swcore bombarral-place signoff-early-chip \
	signoff-function-swcore-125 signoff-function-chip-125 grade125-sim-release-step grade125-xcheck

# The grade's placement, equivalence and early sign-off run the release's stage scripts with the grade's settings.
# make signoff runs them once it has built the grade's partition, so the chip is placed against its final views
SIGNOFF_RELEASE_STEPS := swcore-125-place swcore-125-check-floorplan-fault swcore-125-equivalence \
	signoff-early-swcore-125 signoff-early-chip-125

.PHONY: ci signoff-release-checks
ci: ## every check of continuous integration, with a pass and fail count
	scripts/run_steps.sh $(CI_STEPS)

signoff-release-checks: ## the grade's checks that left continuous integration, on the layouts that make signoff builds
	scripts/run_steps.sh $(SIGNOFF_RELEASE_STEPS)

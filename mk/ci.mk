# the checks that run on every landing, in about 20 minutes
CI_STEPS := signoff-function-chip signoff-function-swcore swcore-place swcore-eqcheck \
	check-floorplan signoff-early-swcore bombarral-synth signoff-early-chip xcheck

.PHONY: ci
ci: ## every check of continuous integration, with a pass and fail count
	scripts/run_steps.sh $(CI_STEPS)

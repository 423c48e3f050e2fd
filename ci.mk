# ============================================================================
# ci.mk : checks run at every landing
# ============================================================================

.PHONY: ci ci-function ci-layout ci-checks

# Function checks of both levels: lock, design, bench, coverage, mutants
ci-function:
	@mkdir -p build/ci
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants \
	    --out build/ci/function-$$level -j 4 > build/ci/function-$$level.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for level in $(LEVELS); do tail -n 12 build/ci/function-$$level.log; done; \
	exit $$status

# Flow at full size through detailed routing and the final views, its own
# report checks, the early sign-off on the placed layouts, the floorplan
# check, equivalence of the final netlists and the channel's port budgets
# against the built top
ci-layout: ci-flow final early check-floorplan equivalence-final
	$(MAKE) check-budgets

# Own checks that need no sign-off: reset and scan simulations and the
# bad-input runs of the own checks
ci-checks: check-xprop check-scan checks-selftest

ci:
	$(MAKE) ci-function & function_job=$$!; \
	$(MAKE) ci-layout ci-checks; layout_status=$$?; \
	wait $$function_job; function_status=$$?; \
	test $$layout_status -eq 0 -a $$function_status -eq 0

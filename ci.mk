# ============================================================================
# ci.mk : checks run at every landing
# ============================================================================

.PHONY: ci ci-function ci-layout ci-checks

# Function checks of every level: lock, design, bench, coverage, mutants.
# They run one level at a time at -j 4, beside the layout flow at 8 threads,
# so that both stay within 15 cores.
ci-function: bench-channel-port bench6-channel-port bench150-channel-port
	@mkdir -p build/ci
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants \
	    --out build/ci/function-$$level -j 4 > build/ci/function-$$level.log 2>&1 || status=1; \
	  tail -n 12 build/ci/function-$$level.log; \
	done; \
	exit $$status

# Flow of the three products at full size through detailed routing and the final
# views, its own report checks, the early sign-off on the placed layouts, the
# floorplan check, equivalence of the final netlists and each channel's port
# budgets against its built top
ci-layout: ci-flow final early check-floorplan equivalence-final
	@status=0; \
	$(MAKE) --no-print-directory check-budgets || status=1; \
	$(MAKE) --no-print-directory check-budgets6 || status=1; \
	$(MAKE) --no-print-directory check-budgets150 || status=1; \
	exit $$status

# Own checks that need no sign-off, for the three products: reset and scan
# simulations, the bad-input runs of the own checks, the testbench at the
# sizes that no product builds, the grade's own bad-input runs, and the
# port-fault cases with and without the mends
ci-checks: check-xprop check-scan checks-selftest check-floorplan-bad report-spares check-scan-spare-bad \
           check-xprop6 check-scan6 checks-selftest6 check-floorplan-bad6 bench-tones \
           check-xprop150 check-scan150 check-floorplan-bad150 \
           bench150-dac-stop-released bench150-read-bad check-lef-names-bad \
           bench-port-fix bench-port-fix-released bench-port-resets bench-port-resets-released

ci:
	$(MAKE) ci-function & function_job=$$!; \
	$(MAKE) ci-layout ci-checks ci-rev1; layout_status=$$?; \
	wait $$function_job; function_status=$$?; \
	test $$layout_status -eq 0 -a $$function_status -eq 0

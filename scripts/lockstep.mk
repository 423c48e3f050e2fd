# ============================================================================
# lockstep.mk : mutants run beside the RTL under every bench
# ============================================================================

.PHONY: mutant-lockstep

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Each mutant's copy of the channel runs beside the clean channel in every
# channel place of the benches, and the run stops when a pin differs. The
# register named for a mutant is the one that it changes, and its count of
# cycles apart shows that the runs reached the change. The target passes
# only when every run passes, so when no listed mutant shows at a pin.
LOCKSTEP_MUTANTS ?= fit_result_mask_reset fit_flank_closed fit_result_status fit_point_in_b
LOCKSTEP_TARGETS ?= bench bench-channel-port bench6 bench6-channel-port bench-tones3 bench-tones5 bench-tones7
LOCKSTEP_OUT     ?= build/lockstep

lockstep_watch_fit_result_mask_reset := u_fit.result_mask
lockstep_watch_fit_flank_closed      := u_fit.flank_closed
lockstep_watch_fit_result_status     := u_fit.result_status
lockstep_watch_fit_point_in_b        := u_fit.point_in_b
lockstep_watch_sweep_fill_mask       := u_sweep_capture.fill_mask
lockstep_watch_regs_window_issued    := u_regs.window_issued
lockstep_watch_control_risk_code     := u_control.code_replaced
lockstep_watch_control_fit_start     := u_control.fit_start

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(1) mutant
define lockstep_mutant
	rm -rf $(LOCKSTEP_OUT)/$(1)
	mkdir -p $(LOCKSTEP_OUT)/$(1)/source
	cp --parents $(call rtl_files,erodium_channel) $(LOCKSTEP_OUT)/$(1)/source
	cd $(LOCKSTEP_OUT)/$(1)/source && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet \
	  < $(CURDIR)/tests/cases/mutants/$(1).patch
	python3 scripts/lockstep_channel.py designs/erodium_channel.json $(LOCKSTEP_OUT)/$(1)/source \
	  $(lockstep_watch_$(1)) $(LOCKSTEP_OUT)/$(1)/lockstep.sv
	@status=0; for target in $(LOCKSTEP_TARGETS); do \
	  $(MAKE) --no-print-directory $$target BENCH_OUT=$(LOCKSTEP_OUT)/$(1) \
	    BENCH_REPLACE=rtl/erodium_channel.sv=$(LOCKSTEP_OUT)/$(1)/lockstep.sv \
	    > $(LOCKSTEP_OUT)/$(1)/$$target.txt 2>&1 || status=1; \
	  runs=$$(grep -c ', exit ' $(LOCKSTEP_OUT)/$(1)/$$target.txt); \
	  failed=$$(grep ', exit ' $(LOCKSTEP_OUT)/$(1)/$$target.txt | grep -vc 'BENCH PASS, exit 0'); \
	  counts=$$(cat $(LOCKSTEP_OUT)/$(1)/$$target/*.log \
	    | sed -n 's/^LOCKSTEP .* apart in \([0-9]*\) of \([0-9]*\) cycles, unknown in \([0-9]*\).*/\1 \2 \3/p' \
	    | awk '{ apart += $$1; cycles += $$2; unknown += $$3 } \
	           END { printf "apart in %d of %d channel cycles, unknown in %d", apart, cycles, unknown }'); \
	  echo "$(1) $$target: $$runs runs, $$failed failed, $(lockstep_watch_$(1)) $$counts"; \
	  grep -h -m 1 'LOCKSTEP .* differs' $(LOCKSTEP_OUT)/$(1)/$$target/*.log; \
	done; exit $$status
endef

mutant-lockstep:
	@status=0; for mutant in $(LOCKSTEP_MUTANTS); do \
	  $(MAKE) --no-print-directory lockstep-$$mutant || status=1; \
	done; exit $$status

lockstep-%:
	$(call lockstep_mutant,$*)

# ============================================================================
# proofs.mk : open-tool proofs of the surviving mutants
# ============================================================================

.PHONY: miter-proofs miter-proofs6

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The mutants that the open tools decide in place of the equivalence
# checker, which left them undecided, and the killed mutant as bad input
MITER_EQUAL  ?= fit_result_mask_reset fit_flank_closed fit_result_status fit_point_in_b
MITER_DIFFER ?= control_risk_code control_fit_start

PROOF_OUT      ?= $(realpath build)/proofs
PROOF_SEARCH_S ?= 300
PROOF_BUDGET_S ?= 900

PROOF_SRAM_LIB  = $(call sram_lib,RM_IHPSG13_1P_256x32_c2_bm_bist,slow_1p08V_125C)

export PROOF_SEARCH_S PROOF_BUDGET_S PROOF_SRAM_LIB

# ----------------------------------------------------------------------------
# One mutant
# ----------------------------------------------------------------------------

proof_work = $(PROOF_OUT)/$(1)/$(2)

define miter_rule
%-miter-$(1): scripts/prove_mutant.sh scripts/mutant_miter.py scripts/proof_cells.v
	scripts/prove_mutant.sh $$* $(1) $$(call proof_work,$$*,$(1))
endef
$(foreach name,$(basename $(notdir $(wildcard tests/cases/mutants/*.patch))),$(eval $(call miter_rule,$(name))))

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# An undecided proof or a time-out fails, as does an answer against the group
define miter_verdicts
	@failed=0; \
	for name in $(MITER_EQUAL); do \
	  status=$$(cat $(call proof_work,$(1),$$name)/status 2>/dev/null); \
	  test "$$status" = 0 || failed=1; \
	  cat $(call proof_work,$(1),$$name)/result.txt 2>/dev/null || echo "$(1) $$name: FAIL, no proof"; \
	done; \
	for name in $(MITER_DIFFER); do \
	  status=$$(cat $(call proof_work,$(1),$$name)/status 2>/dev/null); \
	  test "$$status" = 1 || failed=1; \
	  cat $(call proof_work,$(1),$$name)/result.txt 2>/dev/null || echo "$(1) $$name: FAIL, no proof"; \
	done; \
	test $$failed = 0
endef

miter-proofs: $(foreach name,$(MITER_EQUAL) $(MITER_DIFFER),erodium_channel-miter-$(name))
	$(call miter_verdicts,erodium_channel)

miter-proofs6: $(foreach name,$(MITER_EQUAL) $(MITER_DIFFER),erodium6_channel-miter-$(name))
	$(call miter_verdicts,erodium6_channel)

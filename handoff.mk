# ============================================================================
# handoff.mk : hand-off views of the products
# ============================================================================

HANDOFF ?= build/handoff

.PHONY: handoff6 handoff150

# Release 1.x and the six-tone derivative, each level in a folder of its own
handoff: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/files.txt)
handoff6: $(foreach level,$(DERIVATIVE_LEVELS),$(HANDOFF)/$(level)/files.txt)

# The grade's views carry release 1.x's names and pins, and each names the
# grade in its first line
handoff150: $(foreach level,$(GRADE_LEVELS),$(HANDOFF)/$(level)/files.txt)
	python3 scripts/compare_lef_pins.py --names $(call handoff_lef,erodium_channel) $(HANDOFF)/erodium150_channel/erodium150_channel.lef
	python3 scripts/compare_lef_pins.py --names $(call handoff_lef,erodium_top) $(HANDOFF)/erodium150_top/erodium150_top.lef

# ----------------------------------------------------------------------------
# Views written for the hand-off
# ----------------------------------------------------------------------------

# Netlists with and without physical cells, and for a level that holds
# hardened blocks its own LEF, with the blocks' straps among its supply pins
handoff_views = $(foreach file,$(1).v $(1).physical.v $(if $($(1)_BOXES),$(1).lef),build/$(1)/views/$(file))

define handoff_view_rules
$(eval $(call hash_rule,build/$(1)/hash/handoff_views,build/$(1)/final.odb flow/handoff_views.tcl flow/$(1).settings.tcl $(flow_common) $($(1)_BLOCKS)))

$(call handoff_views,$(1)) &: build/$(1)/hash/handoff_views
	@mkdir -p build/$(1)/views build/$(1)/logs
	FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) \
	$(PNR) -log build/$(1)/logs/handoff_views.log flow/handoff_views.tcl > /dev/null 2>&1 \
	  || (tail -30 build/$(1)/logs/handoff_views.log; exit 1)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_view_rules,$(level))))

# ----------------------------------------------------------------------------
# Hand-off folders
# ----------------------------------------------------------------------------

# A level without blocks hands off its abstract LEF, the same file that the
# top's flow and sign-off read
handoff_lef = $(if $($(1)_BOXES),build/$(1)/views/$(1).lef,build/$(1)/abstract/$(1).lef)

# Each file as NAME=SOURCE
handoff_files = $(1).gds=build/$(1)/final.gds \
                $(1).v=build/$(1)/views/$(1).v \
                $(1).physical.v=build/$(1)/views/$(1).physical.v \
                $(foreach mode,func shift,$(1).$(mode).sdc=constraints/$(1).$(mode).sdc) \
                $(foreach corner,slow typ fast,$(1)_$(corner).spef=build/$(1)/final_$(corner).spef) \
                $(1).lef=$(call handoff_lef,$(1)) \
                $(foreach corner,slow typ fast,$(1)_$(corner).lib=build/$(1)/abstract/$(1)_$(corner).lib) \
                $(1).chains.txt=build/$(1)/reports/chains.txt \
                $(call handoff_hold,$(1))

# The derivative's folders also carry each level's hold-buffer report, by
# cause and need against the level's own constraints. Release 1.1's folders
# stay as they were handed off.
handoff_hold = $(if $(filter $(1),$(DERIVATIVE_LEVELS) $(GRADE_LEVELS)),$(1).hold.txt=build/$(1)/reports/final_hold_need.txt)

handoff_sources = $(foreach file,$(call handoff_files,$(1)),$(lastword $(subst =, ,$(file))))

define handoff_rules
$(HANDOFF)/$(1)/files.txt: $(call handoff_sources,$(1)) scripts/handoff_list.py scripts/stamp_views.py
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	for file in $(call handoff_files,$(1)); do \
	  cp $$$${file#*=} $(HANDOFF)/$(1)/$$$${file%%=*} || exit 1; \
	done
	$(if $($(1)_PRODUCT),python3 scripts/stamp_views.py --product '$($(1)_PRODUCT)' $(HANDOFF)/$(1))
	python3 scripts/handoff_list.py --level $(1) --blocks "$($(1)_BOXES)" \
	  $(if $($(1)_PRODUCT),--product '$($(1)_PRODUCT)') $(HANDOFF)/$(1) $(call handoff_files,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# The name check fails on the six-tone channel, whose macro and outcome pins
# differ from release 1.x's
.PHONY: check-lef-names-bad
check-lef-names-bad: build/erodium_channel/abstract/erodium_channel.lef build/erodium6_channel/abstract/erodium6_channel.lef
	@if python3 scripts/compare_lef_pins.py --names $^ > build/check-lef-names-bad.log; then \
	  cat build/check-lef-names-bad.log; echo "FAIL check-lef-names-bad: the six-tone channel passed"; exit 1; \
	else tail -1 build/check-lef-names-bad.log; echo "PASS check-lef-names-bad: the name check failed as it must"; fi

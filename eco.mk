# ============================================================================
# eco.mk : metal revision 1 levels, releases 1.5 and 2.4
# ============================================================================

.PHONY: rev1 rev1-sources signoff-rev1

# Each level of metal revision 1 is named for its base level and built beside
# it, from the base RTL with the revision's patch and the port mends.
# Releases 1.4 and 2.3 made the revision in metal on the layouts of releases
# 1.3 and 2.2; releases 1.5 and 2.4 lay it out whole, with the mends.
BASE_LEVELS   := $(RELEASE_LEVELS) $(DERIVATIVE_LEVELS)
REV1_LEVELS   := $(addsuffix _rev1,$(BASE_LEVELS))
REV1          := build/eco/rev1
REV1_CASES    := tests/cases_rev1
REV1_PATCHES  := eco/rev1/rtl.patch $(wildcard eco/rev1/bench.patch)
REV1_DEFINES  := ERODIUM_PORT_FIX=1

rev1_base = $(patsubst %_rev1,%,$(1))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The RTL and testbench of the base releases, copied and patched; each
# changed level's design description names the copies
$(eval $(call hash_rule,$(REV1)/hash/sources,$(wildcard rtl/*.sv tb/*.sv) $(REV1_PATCHES) $(foreach level,$(BASE_LEVELS),designs/$(level).json) scripts/eco_design.py eco.mk))

$(REV1)/sources.done: $(REV1)/hash/sources
	rm -rf $(REV1)/rtl $(REV1)/tb $(REV1)/designs
	mkdir -p $(REV1)/designs
	cp -r rtl tb $(REV1)/
	for patch in $(REV1_PATCHES); do \
	  patch -d $(REV1) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	for level in $(BASE_LEVELS); do \
	  python3 scripts/eco_design.py designs/$$level.json $(REV1) $(REV1_CASES) $(REV1)/designs/$${level}_rev1.json \
	    $(addprefix --define ,$(REV1_DEFINES)) || exit 1; \
	done
	touch $@

rev1-sources: $(REV1)/sources.done

rev1_design  = $(REV1)/designs/$(1).json

$(REV1)/rtl/%.sv $(REV1)/tb/%.sv $(REV1)/designs/%.json: $(REV1)/sources.done ;
rev1_rtl     = $(patsubst rtl/%,$(REV1)/rtl/%,$(call rtl_files,$(call rev1_base,$(1))))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The top is synthesized on the changed channel's views.
erodium_top_rev1_BLOCKS  := build/erodium_channel_rev1/abstract/erodium_channel.lef \
                            build/erodium_channel_rev1/abstract/erodium_channel_slow.lib
erodium6_top_rev1_BLOCKS := build/erodium6_channel_rev1/abstract/erodium6_channel.lef \
                            build/erodium6_channel_rev1/abstract/erodium6_channel_slow.lib

define rev1_synth_rules
$(eval $(call hash_rule,build/$(1)/hash/synth,$(REV1)/hash/sources $(call rev1_rtl,$(1)) constraints/$(2).func.sdc tools/synth.tcl tools/tools.mk $($(1)_BLOCKS)))

build/$(1)/synth/synth.v: build/$(1)/hash/synth
	@mkdir -p $$(@D)
	SYNTH_TOP=$(2) SYNTH_OUT=$$(@D) \
	SYNTH_RTL="$(call rev1_rtl,$(1))" \
	SYNTH_DEFINES="$(call rtl_defines,$(2)) $(REV1_DEFINES)" \
	SYNTH_SDC=constraints/$(2).func.sdc \
	SYNTH_LIBS="$(SLOW_LIB) $(foreach m,$($(2)_SRAMS),$(call sram_lib,$(m),slow_1p08V_125C)) $(filter %.lib,$($(1)_BLOCKS))" \
	SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(foreach m,$($(2)_SRAMS),$(call sram_lef,$(m))) $(filter %.lef,$($(1)_BLOCKS))" \
	SYNTH_BLACKBOXES="$($(2)_BOXES)" \
	$(SYNTH) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
endef
$(foreach level,$(BASE_LEVELS),$(eval $(call rev1_synth_rules,$(level)_rev1,$(level))))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Each level is laid out in its own folder with its base level's settings,
# floorplan, frozen pins, constraints and view names, so that the chip places
# the same masters. The top reads the changed channel's views.
erodium_channel_rev1_FLOW_LEVEL  := erodium_channel
erodium6_channel_rev1_FLOW_LEVEL := erodium6_channel
erodium_top_rev1_FLOW_LEVEL      := erodium_top
erodium6_top_rev1_FLOW_LEVEL     := erodium6_top

erodium_top_rev1_BLOCK_BUILD  := build/erodium_channel_rev1
erodium6_top_rev1_BLOCK_BUILD := build/erodium6_channel_rev1
erodium_top_rev1_VIEWS        := $(erodium_top_rev1_BLOCKS) \
                                 build/erodium_channel_rev1/abstract/erodium_channel_typ.lib \
                                 build/erodium_channel_rev1/abstract/erodium_channel_fast.lib
erodium6_top_rev1_VIEWS       := $(erodium6_top_rev1_BLOCKS) \
                                 build/erodium6_channel_rev1/abstract/erodium6_channel_typ.lib \
                                 build/erodium6_channel_rev1/abstract/erodium6_channel_fast.lib
erodium_top_rev1_CHAINS       := build/erodium_channel_rev1/reports/chains.txt
erodium6_top_rev1_CHAINS      := build/erodium6_channel_rev1/reports/chains.txt

# Layout cells by level: the changed top holds the changed channel
erodium_channel_rev1_GDS  := $(erodium_channel_GDS)
erodium6_channel_rev1_GDS := $(erodium6_channel_GDS)
erodium_top_rev1_GDS      := $(filter-out build/%,$(erodium_top_GDS)) build/erodium_channel_rev1/final.gds
erodium6_top_rev1_GDS     := $(filter-out build/%,$(erodium6_top_GDS)) build/erodium6_channel_rev1/final.gds
erodium_channel_rev1_LEF  := $(erodium_channel_LEF)
erodium6_channel_rev1_LEF := $(erodium6_channel_LEF)
erodium_top_rev1_LEF      := $(filter-out build/%,$(erodium_top_LEF)) build/erodium_channel_rev1/abstract/erodium_channel.lef
erodium6_top_rev1_LEF     := $(filter-out build/%,$(erodium6_top_LEF)) build/erodium6_channel_rev1/abstract/erodium6_channel.lef

$(foreach level,$(REV1_LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(REV1_LEVELS),$(eval $(call final_rules,$(level))))
$(foreach level,$(REV1_LEVELS),$(eval $(call abstract_rules,$(level))))

define rev1_level_rules
$(1): build/$(1)/final.gds build/$(1)/$(1).png $(call abstract_views,$(1))
.PHONY: $(1)
endef
$(foreach level,$(REV1_LEVELS),$(eval $(call rev1_level_rules,$(level))))

rev1: $(REV1_LEVELS) rev1-sources

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Each product's changed channel, then its changed top, which reads the
# channel's run
define rev1_signoff_rules
signoff-rev1-$(1): rev1
	for level in $(addsuffix _rev1,$(call signoff_levels,$(1))); do \
	  signoff run signoff/$$$$level.toml --out build/signoff/$$$$level -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || exit 1; \
	done
.PHONY: signoff-rev1-$(1)
endef
$(foreach product,release derivative,$(eval $(call rev1_signoff_rules,$(product))))

signoff-rev1: signoff-rev1-release signoff-rev1-derivative

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The folders of metal revision 1 hold the same files as their base levels',
# under the base names, since the chip places the same masters. Each LEF
# must keep its base level's size and pins, all but their antenna figures,
# which follow the new wiring.
.PHONY: handoff-rev1 check-lef-pins-bad
handoff-rev1: $(foreach level,$(BASE_LEVELS),$(HANDOFF)/$(level)_rev1/files.txt)

# The pin check must fail on a copy of the changed channel's LEF with one
# pin shape moved by a track
check-lef-pins-bad: build/erodium_channel_rev1/abstract/erodium_channel.lef build/erodium_channel/abstract/erodium_channel.lef
	@mkdir -p build/checks/bad
	awk '/^  PIN / { pin = 1 } pin && !done && $$1 == "RECT" { $$2 = $$2 + 0.48; done = 1; print "      " $$0; next } { print }' \
	  $< > build/checks/bad/erodium_channel.lef
	@if python3 scripts/compare_lef_pins.py --geometry build/erodium_channel/abstract/erodium_channel.lef build/checks/bad/erodium_channel.lef; then \
	  echo "FAIL check-lef-pins-bad: a moved pin passed"; exit 1; \
	else \
	  echo "PASS check-lef-pins-bad: the moved pin was found"; \
	fi

rev1_handoff_views = $(foreach file,$(2).v $(2).physical.v $(if $($(2)_BOXES),$(2).lef),build/$(1)/views/$(file))
rev1_handoff_lef   = $(if $($(2)_BOXES),build/$(1)/views/$(2).lef,build/$(1)/abstract/$(2).lef)
rev1_handoff_files = $(2).gds=build/$(1)/final.gds \
                     $(2).v=build/$(1)/views/$(2).v \
                     $(2).physical.v=build/$(1)/views/$(2).physical.v \
                     $(foreach mode,func shift,$(2).$(mode).sdc=constraints/$(2).$(mode).sdc) \
                     $(foreach corner,slow typ fast,$(2)_$(corner).spef=build/$(1)/final_$(corner).spef) \
                     $(2).lef=$(call rev1_handoff_lef,$(1),$(2)) \
                     $(foreach corner,slow typ fast,$(2)_$(corner).lib=build/$(1)/abstract/$(2)_$(corner).lib) \
                     $(2).chains.txt=build/$(1)/reports/chains.txt \
                     $(if $(filter $(2),$(DERIVATIVE_LEVELS)),$(2).hold.txt=build/$(1)/reports/final_hold_need.txt)

define rev1_handoff_rules
$(eval $(call hash_rule,build/$(1)/hash/handoff_views,build/$(1)/final.odb flow/handoff_views.tcl flow/$(2).settings.tcl $(flow_common) $($(1)_BLOCKS)))

$(call rev1_handoff_views,$(1),$(2)) &: build/$(1)/hash/handoff_views
	@mkdir -p build/$(1)/views build/$(1)/logs
	$(call flow_env,$(1)) \
	$(PNR) -log build/$(1)/logs/handoff_views.log flow/handoff_views.tcl > /dev/null 2>&1 \
	  || (tail -30 build/$(1)/logs/handoff_views.log; exit 1)

$(HANDOFF)/$(1)/files.txt: $(foreach file,$(call rev1_handoff_files,$(1),$(2)),$(lastword $(subst =, ,$(file)))) scripts/handoff_list.py \
                           $(call handoff_lef,$(2)) scripts/compare_lef_pins.py
	python3 scripts/compare_lef_pins.py --geometry $(call handoff_lef,$(2)) $(call rev1_handoff_lef,$(1),$(2))
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	for file in $(call rev1_handoff_files,$(1),$(2)); do \
	  cp $$$${file#*=} $(HANDOFF)/$(1)/$$$${file%%=*} || exit 1; \
	done
	python3 scripts/handoff_list.py --level $(1) --blocks "$($(2)_BOXES)" \
	  $(HANDOFF)/$(1) $(call rev1_handoff_files,$(1),$(2))
endef
$(foreach level,$(BASE_LEVELS),$(eval $(call rev1_handoff_rules,$(level)_rev1,$(level))))

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# Both products' levels of metal revision 1 laid out on CI's own build,
# their routed counts and slack against the pending list, then sign-off's
# lock, design, patched bench, frozen check and equivalence of each
.PHONY: ci-rev1
ci-rev1: rev1 check-lef-pins-bad $(foreach level,$(REV1_LEVELS),build/$(level)/reports/routed_checks.rpt)
	tclsh flow/check_flow.tcl tb/pending $(foreach level,$(REV1_LEVELS),$(level)=build/$(level)/reports/routed_checks.rpt)
	@mkdir -p build/ci
	@status=0; \
	for level in $(REV1_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,frozen,equiv \
	    --out build/ci/rev1-$$level -j 4 > build/ci/rev1-$$level.log 2>&1 || status=1; \
	  tail -n 12 build/ci/rev1-$$level.log; \
	done; \
	exit $$status

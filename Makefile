# ============================================================================
# Makefile : Erodium-RDO build, synthesis to placed layout
# ============================================================================

include tools/tools.mk

SHELL   := /bin/bash
LEVELS  := erodium_channel erodium_top

.PHONY: all synth place abstract check-floorplan early clean FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Inputs by content
# ----------------------------------------------------------------------------

# A stage reruns only when the content of its inputs changes. Each stage has
# a hash file that is rewritten only when the hashes differ, so its time
# moves with the content and not with a checkout or a rebuilt copy.
define hash_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv -f $$@.new $$@
endef

rtl_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

erodium_channel_SRAMS   := RM_IHPSG13_1P_256x32_c2_bm_bist
erodium_channel_BOXES   :=
erodium_channel_BLOCKS  :=

erodium_top_SRAMS       := RM_IHPSG13_1P_512x64_c2_bm_bist
erodium_top_BOXES       := erodium_channel
erodium_top_BLOCKS      := build/erodium_channel/abstract/erodium_channel.lef \
                           build/erodium_channel/abstract/erodium_channel_slow.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(foreach level,$(LEVELS),build/$(level)/synth/synth.v)

define synth_rules
$(eval $(call hash_rule,build/$(1)/hash/synth,$(call rtl_files,$(1)) designs/$(1).json constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk $($(1)_BLOCKS)))

build/$(1)/synth/synth.v: build/$(1)/hash/synth
	@mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) \
	SYNTH_RTL="$(call rtl_files,$(1))" \
	SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_LIBS="$(SLOW_LIB) $(foreach m,$($(1)_SRAMS),$(call sram_lib,$(m),slow_1p08V_125C)) $(filter %.lib,$($(1)_BLOCKS))" \
	SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(foreach m,$($(1)_SRAMS),$(call sram_lef,$(m))) $(filter %.lef,$($(1)_BLOCKS))" \
	SYNTH_BLACKBOXES="$($(1)_BOXES)" \
	$(SYNTH) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# ----------------------------------------------------------------------------
# Placement stages
# ----------------------------------------------------------------------------

place: $(foreach level,$(LEVELS),build/$(level)/reports/placed.rpt)

flow_common := flow/load.tcl tools/tools.mk

# Stages from the clock tree on time both modes and repair hold
timing_inputs = constraints/$(1).func.sdc constraints/$(1).shift.sdc flow/hold_causes.tcl

stage_script = flow/$(word 2,$(subst _, ,$(1)))$(if $(word 3,$(subst _, ,$(1))),_$(word 3,$(subst _, ,$(1)))).tcl

# $(1) level, $(2) stage, $(3) stage before it or the netlist, $(4) extra inputs
define stage_rules
$(eval $(call hash_rule,build/$(1)/hash/$(2),$(3) $(call stage_script,$(2)) flow/$(1).settings.tcl $(flow_common) $(4)))

build/$(1)/$(2).odb: build/$(1)/hash/$(2)
	@mkdir -p build/$(1)/logs
	FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) \
	$(PNR) -log build/$(1)/logs/$(2).log $(call stage_script,$(2)) > /dev/null 2>&1 \
	  || (tail -30 build/$(1)/logs/$(2).log; exit 1)
endef

define level_rules
$(call stage_rules,$(1),1_floorplan,build/$(1)/synth/synth.v,flow/$(1).floorplan.tcl constraints/$(1).func.sdc $($(1)_BLOCKS))
$(call stage_rules,$(1),2_scan_swap,build/$(1)/1_floorplan.odb)
$(call stage_rules,$(1),3_power_grid,build/$(1)/2_scan_swap.odb)
$(call stage_rules,$(1),4_taps,build/$(1)/3_power_grid.odb)
$(call stage_rules,$(1),5_global_place,build/$(1)/4_taps.odb,constraints/$(1).func.sdc)
$(call stage_rules,$(1),6_scan_stitch,build/$(1)/5_global_place.odb)
$(call stage_rules,$(1),7_detail_place,build/$(1)/6_scan_stitch.odb)
$(call stage_rules,$(1),8_clock_tree,build/$(1)/7_detail_place.odb,$(timing_inputs))
$(eval $(call hash_rule,build/$(1)/hash/report_placed,build/$(1)/7_detail_place.odb flow/report_placed.tcl flow/$(1).settings.tcl $(flow_common) constraints/$(1).func.sdc))

build/$(1)/reports/placed.rpt: build/$(1)/hash/report_placed
	@mkdir -p build/$(1)/reports build/$(1)/logs
	FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) \
	$(PNR) -log build/$(1)/logs/report_placed.log flow/report_placed.tcl > /dev/null 2>&1 \
	  || (tail -30 build/$(1)/logs/report_placed.log; exit 1)

$(1)-synth: build/$(1)/synth/synth.v
$(1)-place: build/$(1)/reports/placed.rpt
.PHONY: $(1)-synth $(1)-place
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Channel abstract for the top
# ----------------------------------------------------------------------------

# The placed channel stands for the routed one until the channel routes.
# Each corner's Liberty comes from a session of its own.
abstract_views := $(erodium_top_BLOCKS) $(foreach corner,typ fast,build/erodium_channel/abstract/erodium_channel_$(corner).lib)

abstract: $(abstract_views)

$(eval $(call hash_rule,build/erodium_channel/hash/abstract,build/erodium_channel/7_detail_place.odb flow/abstract.tcl flow/erodium_channel.settings.tcl $(flow_common) constraints/erodium_channel.func.sdc))

$(abstract_views) &: build/erodium_channel/hash/abstract
	@mkdir -p build/erodium_channel/abstract build/erodium_channel/logs
	for corner in slow typ fast; do \
	  FLOW_LEVEL=erodium_channel FLOW_BUILD=build/erodium_channel FLOW_CORNER=$$corner \
	  $(PNR) -log build/erodium_channel/logs/abstract_$$corner.log flow/abstract.tcl > /dev/null 2>&1 \
	    || { tail -30 build/erodium_channel/logs/abstract_$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

check-floorplan: $(foreach level,$(LEVELS),build/$(level)/reports/placed.rpt)
	for level in $(LEVELS); do \
	  CHECK_LEVEL=$$level CHECK_BUILD=build/$$level \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/$$level/reports/check_floorplan.rpt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|check_floorplan|Error' build/$$level/reports/check_floorplan.rpt; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Constraints and taps of each placed level, with ideal clocks
early: $(foreach level,$(LEVELS),build/$(level)/reports/placed.rpt)
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early build/$$level/7_detail_place.def \
	    --out build/signoff-early-$$level -j 4 || exit 1; \
	done

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

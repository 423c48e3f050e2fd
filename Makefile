# ============================================================================
# Makefile : Erodium-RDO build, synthesis to placed layout
# ============================================================================

include tools/tools.mk
include tools/checks_tools.mk
include scripts/checks.mk

SHELL   := /bin/bash
# Three products, each a hardened channel placed four times and a top:
# release 1.x at four tones, the six-tone derivative under its own names, and
# the four-tone product at 150 MHz (release 3.x), whose levels have names of
# their own and keep release 1.x's module names
RELEASE_LEVELS    := erodium_channel erodium_top
DERIVATIVE_LEVELS := erodium6_channel erodium6_top
GRADE_LEVELS      := erodium150_channel erodium150_top
LEVELS  := $(RELEASE_LEVELS) $(DERIVATIVE_LEVELS) $(GRADE_LEVELS)

.PHONY: all synth place routed final gds pictures abstract handoff ci-flow signoff check-floorplan early frozen-starts clean FORCE
.DELETE_ON_ERROR:

all: final handoff rev1 handoff-rev1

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

# The product's defines (TONES and the module names) as NAME=VALUE words
level_module = $(or $($(1)_MODULE),$(1))

# A level laid out in a folder of its own with another level's settings,
# floorplan, constraints and view names
flow_level   = $(or $($(1)_FLOW_LEVEL),$(1))
flow_env     = FLOW_LEVEL=$(call flow_level,$(1)) FLOW_BUILD=build/$(1) $(if $($(1)_BLOCK_BUILD),FLOW_BLOCK_BUILD=$($(1)_BLOCK_BUILD))

rtl_defines = $(shell python3 -c 'import json,sys; print(" ".join(k + "=" + str(v) for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' designs/$(1).json)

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
erodium_top_VIEWS       := $(erodium_top_BLOCKS) \
                           build/erodium_channel/abstract/erodium_channel_typ.lib \
                           build/erodium_channel/abstract/erodium_channel_fast.lib

# Each top adds constraints of its own for the layout flow
erodium_top_FLOW_SDC  := flow/erodium_top.flow.sdc
erodium6_top_FLOW_SDC := flow/erodium6_top.flow.sdc

# The derivative's floorplan scripts source release 1.x's
erodium6_channel_FLOORPLAN := flow/erodium_channel.floorplan.tcl
erodium6_top_FLOORPLAN     := flow/erodium_top.floorplan.tcl

erodium6_channel_SRAMS  := RM_IHPSG13_1P_256x32_c2_bm_bist
erodium6_channel_BOXES  :=
erodium6_channel_BLOCKS :=

erodium6_top_SRAMS      := RM_IHPSG13_1P_512x64_c2_bm_bist
erodium6_top_BOXES      := erodium6_channel
erodium6_top_BLOCKS     := build/erodium6_channel/abstract/erodium6_channel.lef \
                           build/erodium6_channel/abstract/erodium6_channel_slow.lib
erodium6_top_VIEWS      := $(erodium6_top_BLOCKS) \
                           build/erodium6_channel/abstract/erodium6_channel_typ.lib \
                           build/erodium6_channel/abstract/erodium6_channel_fast.lib

erodium150_channel_MODULE := erodium_channel
erodium150_channel_SRAMS  := RM_IHPSG13_1P_256x32_c2_bm_bist
erodium150_channel_BOXES  :=
erodium150_channel_BLOCKS :=
erodium150_channel_FLOORPLAN := flow/erodium_channel.floorplan.tcl

erodium150_top_MODULE     := erodium_top
erodium150_top_SRAMS      := RM_IHPSG13_1P_512x64_c2_bm_bist
erodium150_top_BOXES      := erodium_channel
erodium150_top_BLOCKS     := build/erodium150_channel/abstract/erodium150_channel.lef \
                             build/erodium150_channel/abstract/erodium150_channel_slow.lib
erodium150_top_VIEWS      := $(erodium150_top_BLOCKS) \
                             build/erodium150_channel/abstract/erodium150_channel_typ.lib \
                             build/erodium150_channel/abstract/erodium150_channel_fast.lib
erodium150_top_FLOW_SDC   := flow/erodium150_top.flow.sdc
erodium150_top_FLOORPLAN  := flow/erodium_top.floorplan.tcl

# Every view of the grade names the product and its clock, since its
# module, LEF macro and GDS cell names are release 1.x's
erodium150_channel_PRODUCT := Erodium-RDO release 3.1 erodium150_channel, clk_smp 150 MHz (6.666 ns)
erodium150_top_PRODUCT     := Erodium-RDO release 3.1 erodium150_top, clk_smp 150 MHz (6.666 ns)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(foreach level,$(LEVELS),build/$(level)/synth/synth.v)

define synth_rules
$(eval $(call hash_rule,build/$(1)/hash/synth,$(call rtl_files,$(1)) designs/$(1).json constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk $($(1)_BLOCKS)))

build/$(1)/synth/synth.v: build/$(1)/hash/synth
	@mkdir -p $$(@D)
	SYNTH_TOP=$(call level_module,$(1)) SYNTH_OUT=$$(@D) \
	SYNTH_RTL="$(call rtl_files,$(1))" \
	SYNTH_DEFINES="$(call rtl_defines,$(1))" \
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

flow_common := flow/load.tcl flow/spares.tcl flow/scale_spef.py flow/extract.tcl tools/tools.mk $(PNR_HOOKS)

# Stages from the clock tree on time both modes at every corner
timing_inputs = constraints/$(call flow_level,$(1)).func.sdc constraints/$(call flow_level,$(1)).shift.sdc flow/hold_causes.tcl \
                $($(1)_VIEWS) $($(call flow_level,$(1))_FLOW_SDC)

stage_script = flow/$(word 2,$(subst _, ,$(1)))$(if $(word 3,$(subst _, ,$(1))),_$(word 3,$(subst _, ,$(1)))).tcl

# $(1) level, $(2) stage, $(3) stage before it or the netlist, $(4) extra inputs
define stage_rules
$(eval $(call hash_rule,build/$(1)/hash/$(2),$(3) $(call stage_script,$(2)) flow/$(call flow_level,$(1)).settings.tcl $(flow_common) $(4)))

build/$(1)/$(2).odb: build/$(1)/hash/$(2)
	@mkdir -p build/$(1)/logs
	$(call flow_env,$(1)) \
	$(PNR) -log build/$(1)/logs/$(2).log $(call stage_script,$(2)) > /dev/null 2>&1 \
	  || (tail -30 build/$(1)/logs/$(2).log; exit 1)
endef

define level_rules
$(call stage_rules,$(1),1_floorplan,build/$(1)/synth/synth.v,flow/$(call flow_level,$(1)).floorplan.tcl $($(call flow_level,$(1))_FLOORPLAN) \
  constraints/$(call flow_level,$(1)).func.sdc $($(1)_BLOCKS) $(wildcard signoff/frozen/$(call flow_level,$(1)).start.def))
$(call stage_rules,$(1),2_scan_swap,build/$(1)/1_floorplan.odb)
$(call stage_rules,$(1),3_power_grid,build/$(1)/2_scan_swap.odb)
$(call stage_rules,$(1),4_taps,build/$(1)/3_power_grid.odb)
$(call stage_rules,$(1),5_global_place,build/$(1)/4_taps.odb,constraints/$(call flow_level,$(1)).func.sdc $($(call flow_level,$(1))_FLOW_SDC))
$(call stage_rules,$(1),6_scan_stitch,build/$(1)/5_global_place.odb)
$(call stage_rules,$(1),7_detail_place,build/$(1)/6_scan_stitch.odb)
$(call stage_rules,$(1),8_clock_tree,build/$(1)/7_detail_place.odb,$(timing_inputs))
$(call stage_rules,$(1),9_global_route,build/$(1)/8_clock_tree.odb,$(timing_inputs))
$(call stage_rules,$(1),10_detail_route,build/$(1)/9_global_route.odb,$(timing_inputs))
$(call stage_rules,$(1),11_eco,build/$(1)/10_detail_route.odb,$(timing_inputs))
$(eval $(call hash_rule,build/$(1)/hash/report_placed,build/$(1)/7_detail_place.odb flow/report_placed.tcl flow/$(call flow_level,$(1)).settings.tcl $(flow_common) constraints/$(call flow_level,$(1)).func.sdc))

build/$(1)/reports/placed.rpt: build/$(1)/hash/report_placed
	@mkdir -p build/$(1)/reports build/$(1)/logs
	$(call flow_env,$(1)) \
	$(PNR) -log build/$(1)/logs/report_placed.log flow/report_placed.tcl > /dev/null 2>&1 \
	  || (tail -30 build/$(1)/logs/report_placed.log; exit 1)

$(1)-synth: build/$(1)/synth/synth.v
$(1)-place: build/$(1)/reports/placed.rpt
.PHONY: $(1)-synth $(1)-place
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

routed: $(foreach level,$(LEVELS),build/$(level)/11_eco.odb)
final: $(foreach level,$(LEVELS),build/$(level)/final.gds build/$(level)/$(level).png)
gds: $(foreach level,$(LEVELS),build/$(level)/final.gds)
pictures: $(foreach level,$(LEVELS),build/$(level)/$(level).png)

# The top's chain list takes each channel's part from the channel's own
erodium_top_CHAINS  := build/erodium_channel/reports/chains.txt
erodium6_top_CHAINS := build/erodium6_channel/reports/chains.txt
erodium150_top_CHAINS := build/erodium150_channel/reports/chains.txt

# Layout cells by level, and the SRAM bit-cell cells that have no layout
erodium_channel_GDS := $(CELL_GDS) $(foreach m,$(erodium_channel_SRAMS),$(call sram_gds,$(m)))
erodium_top_GDS     := $(CELL_GDS) $(foreach m,$(erodium_top_SRAMS) $(erodium_channel_SRAMS),$(call sram_gds,$(m))) \
                       build/erodium_channel/final.gds
erodium_channel_LEF := $(TECH_LEF) $(CELL_LEF) $(foreach m,$(erodium_channel_SRAMS),$(call sram_lef,$(m)))
erodium_top_LEF     := $(TECH_LEF) $(CELL_LEF) $(foreach m,$(erodium_top_SRAMS),$(call sram_lef,$(m))) \
                       build/erodium_channel/abstract/erodium_channel.lef
erodium6_channel_GDS := $(erodium_channel_GDS)
erodium6_top_GDS     := $(CELL_GDS) $(foreach m,$(erodium_top_SRAMS) $(erodium_channel_SRAMS),$(call sram_gds,$(m))) \
                        build/erodium6_channel/final.gds
erodium6_channel_LEF := $(erodium_channel_LEF)
erodium6_top_LEF     := $(TECH_LEF) $(CELL_LEF) $(foreach m,$(erodium_top_SRAMS),$(call sram_lef,$(m))) \
                        build/erodium6_channel/abstract/erodium6_channel.lef
erodium150_channel_GDS := $(erodium_channel_GDS)
erodium150_top_GDS     := $(CELL_GDS) $(foreach m,$(erodium_top_SRAMS) $(erodium_channel_SRAMS),$(call sram_gds,$(m))) \
                          build/erodium150_channel/final.gds
erodium150_channel_LEF := $(erodium_channel_LEF)
erodium150_top_LEF     := $(TECH_LEF) $(CELL_LEF) $(foreach m,$(erodium_top_SRAMS),$(call sram_lef,$(m))) \
                          build/erodium150_channel/abstract/erodium150_channel.lef
GDS_EMPTY_CELLS     := RM_IHPSG13_1P_BITKIT_16x2_.*

# Picture sizes in pixels, near each outline's aspect
erodium_channel_PICTURE := 400 510
erodium_top_PICTURE     := 800 400
erodium6_channel_PICTURE := 400 594
erodium6_top_PICTURE     := 800 400
erodium150_channel_PICTURE := 400 510
erodium150_top_PICTURE     := 800 400

final_outputs = $(foreach f,final.def final.v final.odb final.func.sdc final.shift.sdc $(foreach c,slow typ fast,final_$(c).spef) reports/chains.txt reports/final_hold_need.txt,build/$(1)/$(f))

define final_rules
$(eval $(call hash_rule,build/$(1)/hash/final,build/$(1)/11_eco.odb flow/final.tcl flow/scale_spef.py flow/$(call flow_level,$(1)).settings.tcl $(flow_common) $(timing_inputs) $($(1)_CHAINS)))

$(call final_outputs,$(1)) &: build/$(1)/hash/final
	$(call flow_env,$(1)) \
	$(PNR) -log build/$(1)/logs/final.log flow/final.tcl > /dev/null 2>&1 \
	  || (tail -30 build/$(1)/logs/final.log; exit 1)

build/$(1)/final.gds: build/$(1)/final.def flow/merge_gds.py $$($(1)_GDS)
	klayout -zz -r flow/merge_gds.py -rd design=$(call level_module,$(call flow_level,$(1))) -rd def_file=$$< -rd lyt=$(LAYOUT_TECH) \
	  -rd lefs="$$($(1)_LEF)" -rd gds_files="$$($(1)_GDS)" -rd allow_empty='$(GDS_EMPTY_CELLS)' \
	  $(if $($(1)_PRODUCT),-rd libname='$($(1)_PRODUCT)') \
	  -rd out=$$@ > build/$(1)/logs/gds.log 2>&1 || (tail -20 build/$(1)/logs/gds.log; exit 1)

build/$(1)/$(1).png: build/$(1)/final.gds flow/picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd gds=$$< -rd lyp=$(LAYOUT_COLOURS) \
	  -rd width=$(word 1,$($(call flow_level,$(1))_PICTURE)) -rd height=$(word 2,$($(call flow_level,$(1))_PICTURE)) -rd out=$$@ \
	  > build/$(1)/logs/picture.log 2>&1 || (tail -20 build/$(1)/logs/picture.log; exit 1)

# Counts and slack of the last routed layout, which the CI check reads
$(eval $(call hash_rule,build/$(1)/hash/routed_checks,build/$(1)/11_eco.odb flow/report_routed.tcl flow/$(call flow_level,$(1)).settings.tcl $(flow_common) $(timing_inputs)))

build/$(1)/reports/routed_checks.rpt: build/$(1)/hash/routed_checks
	$(call flow_env,$(1)) \
	$(PNR) -log build/$(1)/logs/report_routed.log flow/report_routed.tcl > /dev/null 2>&1 \
	  || (tail -30 build/$(1)/logs/report_routed.log; exit 1)

$(1)-route: build/$(1)/11_eco.odb
$(1)-final: build/$(1)/final.gds build/$(1)/$(1).png
.PHONY: $(1)-route $(1)-final
endef
$(foreach level,$(LEVELS),$(eval $(call final_rules,$(level))))

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# LEF and one Liberty a corner from each routed level, each corner in a
# session of its own. The top is synthesized and laid out on the channel's.
abstract: $(foreach level,$(LEVELS),build/$(level)/abstract/$(level).lef)

abstract_views = build/$(1)/abstract/$(call flow_level,$(1)).lef $(foreach c,slow typ fast,build/$(1)/abstract/$(call flow_level,$(1))_$(c).lib)

define abstract_rules
$(eval $(call hash_rule,build/$(1)/hash/abstract,build/$(1)/final.odb $(foreach c,slow typ fast,build/$(1)/final_$(c).spef) flow/abstract.tcl \
  flow/$(call flow_level,$(1)).settings.tcl $(flow_common) constraints/$(call flow_level,$(1)).func.sdc))

$(call abstract_views,$(1)) &: build/$(1)/hash/abstract
	@mkdir -p build/$(1)/abstract build/$(1)/logs
	for corner in slow typ fast; do \
	  $(call flow_env,$(1)) FLOW_CORNER=$$$$corner \
	  $(PNR) -log build/$(1)/logs/abstract_$$$$corner.log flow/abstract.tcl > /dev/null 2>&1 \
	    || { tail -30 build/$(1)/logs/abstract_$$$$corner.log; exit 1; }; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call abstract_rules,$(level))))

include handoff.mk

# ----------------------------------------------------------------------------
# Flow check for CI
# ----------------------------------------------------------------------------

# Both levels through detailed routing and the ECO round, then the routed
# counts and slack against the pending list, tb/pending
ci-flow: $(foreach level,$(LEVELS),build/$(level)/reports/routed_checks.rpt)
	tclsh flow/check_flow.tcl tb/pending $(foreach level,$(LEVELS),$(level)=build/$(level)/reports/routed_checks.rpt)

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

# ----------------------------------------------------------------------------
# Frozen starts
# ----------------------------------------------------------------------------

# Sign-off's frozen check holds each level to the floorplan of its release,
# commit 62451ce as built in run 10. The starts are committed, so sign-off
# never reads that build. They are written again from a build folder of that
# commit, which is only read: make frozen-starts RELEASE_BUILD=FOLDER.
frozen-starts:
	$(if $(RELEASE_BUILD),,$(error RELEASE_BUILD must name a build folder of commit 62451ce))
	for level in $(LEVELS); do \
	  python3 scripts/frozen_start.py $(RELEASE_BUILD)/$$level/1_floorplan.def \
	    signoff/frozen/$$level.start.def || exit 1; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# One whole run a level, the channel first, since the top's run reads it.
# The two products run side by side at 7 threads each. After a change that
# moves the main figures, SIGNOFF_FLAGS=--record writes them to
# runs/signoff.csv, which is then committed.
SIGNOFF_FLAGS   ?=
SIGNOFF_THREADS ?= 7

signoff_levels = $(if $(filter release,$(1)),$(RELEASE_LEVELS),$(if $(filter grade,$(1)),$(GRADE_LEVELS),$(DERIVATIVE_LEVELS)))

define signoff_rules
signoff-$(1): $(foreach level,$(call signoff_levels,$(1)),build/$(level)/final.gds build/$(level)/abstract/$(level).lef)
	for level in $(call signoff_levels,$(1)); do \
	  signoff run signoff/$$$$level.toml --out build/signoff/$$$$level -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || exit 1; \
	done
.PHONY: signoff-$(1)
endef
$(foreach product,release derivative grade,$(eval $(call signoff_rules,$(product))))

# One run a level, four at a time at 4 threads each. A top waits for its
# channel's run, which it reads, and a changed channel for its base
# channel's, and the grade's top for both released tops, so that the five
# tops' decks, which take the most memory, do not all run at once.
define signoff_level_rules
build/signoff/$(1).done: FORCE $(foreach level,$(2),build/signoff/$(level).done)
	@mkdir -p build/signoff
	rm -f $$@
	signoff run signoff/$(1).toml --out build/signoff/$(1) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	touch $$@
endef
$(eval $(call signoff_level_rules,erodium_channel,))
$(eval $(call signoff_level_rules,erodium6_channel,))
$(eval $(call signoff_level_rules,erodium_top,erodium_channel))
$(eval $(call signoff_level_rules,erodium6_top,erodium6_channel))
$(eval $(call signoff_level_rules,erodium_channel_rev1,erodium_channel))
$(eval $(call signoff_level_rules,erodium6_channel_rev1,erodium6_channel))
$(eval $(call signoff_level_rules,erodium_top_rev1,erodium_channel_rev1))
$(eval $(call signoff_level_rules,erodium6_top_rev1,erodium6_channel_rev1))
$(eval $(call signoff_level_rules,erodium150_channel,))
$(eval $(call signoff_level_rules,erodium150_top,erodium150_channel erodium_top erodium6_top))

.PHONY: signoff-levels
signoff-levels: $(foreach level,$(RELEASE_LEVELS) $(DERIVATIVE_LEVELS),build/signoff/$(level).done build/signoff/$(level)_rev1.done) \
                $(foreach level,$(GRADE_LEVELS),build/signoff/$(level).done)

# The layouts of the three products and of metal revision 1 are built three
# at a time, then the ten sign-off runs, the power reports, the own checks,
# the base layouts of releases 1.3 and 2.2 against their manifests, the
# port-fault cases with and without the mends, and the hand-off of the
# levels of releases 1.5, 2.4 and 3.1
signoff:
	$(MAKE) -j 3 final abstract rev1
	$(MAKE) -k -j 4 signoff-levels SIGNOFF_THREADS=4
	$(MAKE) report-power
	$(MAKE) report-power-rev1
	$(MAKE) checks
	$(MAKE) checks-rev1
	$(MAKE) check-manifest check-manifest6
	$(MAKE) bench-port-fix bench-port-fix-released bench-port-resets bench-port-resets-released
	$(MAKE) handoff-rev1
	$(MAKE) handoff150

include metal_trial.mk
include eco.mk

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

include scripts/proofs.mk
include scripts/lockstep.mk
include tools/equivalence.mk
include tools/simulation.mk
include ci.mk

# ============================================================================
# metal_trial.mk : metal-only revision trial on the final layouts
# ============================================================================

.PHONY: metal-trial

# Release 1.3's channel and release 2.2's top, each changed from its own
# final layout into build/metal_trial
METAL_TRIAL_LEVELS  ?= erodium_channel erodium6_top
METAL_TRIAL_THREADS ?= 6

# ----------------------------------------------------------------------------
# Trial layouts
# ----------------------------------------------------------------------------

# Files of the base builds that a trial reads. They are hashed, never made
# here: as prerequisites they would start the layout flow when missing or
# older than their own inputs.
metal_trial_base = build/$(1)/final.odb build/$(1)/final.def \
                   $(sort $($(1)_BLOCKS) $($(1)_VIEWS) $(filter build/%,$($(1)_GDS) $($(1)_LEF)))

metal_trial_outputs = $(foreach f,final.odb final.def final.v,build/metal_trial/$(1)/$(f))

define metal_trial_rules
build/metal_trial/$(1)/hash/trial: FORCE
	@missing=""; \
	for file in $(call metal_trial_base,$(1)); do [ -f $$$$file ] || missing="$$$$missing $$$$file"; done; \
	[ -z "$$$$missing" ] || { echo "metal-trial: $(1) has no base layout to change, missing:$$$$missing"; exit 1; }
	@mkdir -p $$(@D)
	@sha256sum $(call metal_trial_base,$(1)) flow/metal_trial.tcl flow/$(1).settings.tcl $(flow_common) > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv -f $$@.new $$@

$(call metal_trial_outputs,$(1)) &: build/metal_trial/$(1)/hash/trial
	@mkdir -p build/metal_trial/$(1)/logs
	FLOW_LEVEL=$(1) FLOW_BUILD=build/metal_trial/$(1) \
	$(PNR) -log build/metal_trial/$(1)/logs/metal_trial.log flow/metal_trial.tcl > /dev/null 2>&1 \
	  || (tail -30 build/metal_trial/$(1)/logs/metal_trial.log; exit 1)
	@sed -n '1,/^$$$$/p' build/metal_trial/$(1)/reports/metal_trial.rpt

build/metal_trial/$(1)/final.gds: build/metal_trial/$(1)/final.def flow/merge_gds.py $(filter-out build/%,$($(1)_GDS))
	klayout -zz -r flow/merge_gds.py -rd design=$(1) -rd def_file=$$< -rd lyt=$(LAYOUT_TECH) \
	  -rd lefs="$($(1)_LEF)" -rd gds_files="$($(1)_GDS)" -rd allow_empty='$(GDS_EMPTY_CELLS)' \
	  -rd out=$$@ > build/metal_trial/$(1)/logs/gds.log 2>&1 || (tail -20 build/metal_trial/$(1)/logs/gds.log; exit 1)
endef
$(foreach level,$(METAL_TRIAL_LEVELS),$(eval $(call metal_trial_rules,$(level))))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Each trial against its base layout: the frozen base layers, DRC, LVS,
# antennas and routing. Every level runs, and the target fails if any failed.
metal-trial: $(foreach level,$(METAL_TRIAL_LEVELS),build/metal_trial/$(level)/final.gds)
	@status=0; \
	for level in $(METAL_TRIAL_LEVELS); do \
	  signoff run signoff/trial/$${level}_metal.toml --only frozen,drc,lvs,antenna,routing \
	    --out build/signoff-metal-trial/$$level -j $(METAL_TRIAL_THREADS) || status=1; \
	done; \
	exit $$status

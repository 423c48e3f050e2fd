# ============================================================================
# checks.mk : own checks beside sign-off
# ============================================================================

include tools/checks_tools.mk

.PHONY: checks checks6 checks-product check-scan check-xprop check-flat-timing check-clocks check-hold check-gap
.PHONY: check-budgets report-power report-power6 report-power150 report-power-product
.PHONY: checks-selftest check-scan-bad check-xprop-bad check-limits-bad check-hold-bad check-budgets-bad
.PHONY: check-floorplan-bad FORCE
.PHONY: report-spares report-spares6 report-spares150 report-spares-product report-spares-bad check-scan-spare-bad check-census-bad
.PHONY: check-manifest check-manifest-bad mask-xor-bad
.PHONY: checks-rev1 checks-product-rev1 report-power-rev1

# ----------------------------------------------------------------------------
# Products
# ----------------------------------------------------------------------------

# Each target below checks one product, release 1.x unless the levels and
# the folder are given. The derivative's targets end in 6 and run the same
# targets with its levels, into CHECKS6.
CHANNEL_LEVEL ?= erodium_channel
TOP_LEVEL     ?= erodium_top
CHECKS        ?= build/checks
CHECKS6       ?= build/checks6
CHECKS150     ?= build/checks150

DERIVATIVE_CHECKS = CHANNEL_LEVEL=erodium6_channel TOP_LEVEL=erodium6_top CHECKS=$(CHECKS6)
GRADE_CHECKS      = CHANNEL_LEVEL=erodium150_channel TOP_LEVEL=erodium150_top CHECKS=$(CHECKS150)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The routed layouts by default, each in the folder of its level. A run on
# other netlists, such as those written from the placed layouts, sets these
# on the command line, for one product at a time.
CHANNEL_BUILD   ?= build/$(CHANNEL_LEVEL)
TOP_BUILD       ?= build/$(TOP_LEVEL)
CHANNEL_NETLIST ?= $(CHANNEL_BUILD)/final.v
TOP_NETLIST     ?= $(TOP_BUILD)/final.v
CHANNEL_CHAINS  ?= $(CHANNEL_BUILD)/reports/chains.txt
TOP_CHAINS      ?= $(TOP_BUILD)/reports/chains.txt
CHANNEL_SPEF    ?= $(CHANNEL_BUILD)/final_%.spef
TOP_SPEF        ?= $(TOP_BUILD)/final_%.spef

# Spares that a metal change uses as logic, one list a level. A base layout
# has none.
CHANNEL_USED ?=
TOP_USED     ?=

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

export CELL_MODELS SRAM_MODELS

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

# Every check of a product runs, and the list of those that failed comes
# last. Release 1.x goes first, then the derivative, each into its folder.
PRODUCT_CHECKS ?= check-scan check-xprop check-flat-timing check-clocks check-hold check-gap check-budgets \
                  report-spares-product
PRODUCT_NAME   ?= $(TOP_LEVEL)

checks-product:
	@failed=""; \
	for target in $(PRODUCT_CHECKS); do \
	  echo "==== $(PRODUCT_NAME) $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks of $(PRODUCT_NAME):$$failed"; exit 1; fi; \
	echo "PASS checks of $(PRODUCT_NAME)"

checks:
	@status=0; \
	$(MAKE) --no-print-directory checks-product || status=1; \
	$(MAKE) --no-print-directory checks-product $(DERIVATIVE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory checks-product $(GRADE_CHECKS) || status=1; \
	exit $$status

checks6:
	@$(MAKE) --no-print-directory checks-product $(DERIVATIVE_CHECKS)

checks150:
	@$(MAKE) --no-print-directory checks-product $(GRADE_CHECKS)

DERIVATIVE_TARGETS := check-scan check-xprop check-flat-timing check-clocks check-hold check-gap check-budgets \
                      checks-selftest check-scan-bad check-xprop-bad check-budgets-bad check-floorplan-bad \
                      report-spares-bad check-scan-spare-bad check-census-bad check-manifest check-manifest-bad mask-xor-bad

.PHONY: $(DERIVATIVE_TARGETS:%=%6)
$(DERIVATIVE_TARGETS:%=%6):
	@$(MAKE) --no-print-directory $(@:6=) $(DERIVATIVE_CHECKS)

# The 150 MHz grade's targets end in 150
.PHONY: checks150 $(DERIVATIVE_TARGETS:%=%150)
$(DERIVATIVE_TARGETS:%=%150):
	@$(MAKE) --no-print-directory $(@:150=) $(GRADE_CHECKS)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# The top's run takes both netlists and its 16 chains through the channels
scan_used = $(if $(CHANNEL_USED),-channel_used $(CHANNEL_USED)) $(if $(1),-top_used $(1))

check-scan:
	@status=0; \
	tclsh scripts/check_scan.tcl $(CHANNEL_LEVEL) $(CHECKS)/scan/$(CHANNEL_LEVEL) \
	  $(CHANNEL_NETLIST) $(CHANNEL_CHAINS) $(call scan_used) || status=1; \
	tclsh scripts/check_scan.tcl $(TOP_LEVEL) $(CHECKS)/scan/$(TOP_LEVEL) \
	  $(CHANNEL_NETLIST) $(CHANNEL_CHAINS) $(TOP_NETLIST) $(TOP_CHAINS) $(call scan_used,$(TOP_USED)) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

# A changed product's check reads the patched copies of the files that the
# change's patch touches
XPROP_REPLACE = $(if $(XPROP_PATCHED),$(foreach file,$(shell sed -n 's|^+++ b/||p' eco/rev1/rtl.patch),$(file)=build/eco/rev1/$(file)))

check-xprop:
	@$(if $(XPROP_REPLACE),XCHECK_REPLACE="$(XPROP_REPLACE)") $(if $(XPROP_DEFINES),XCHECK_DEFINES="$(XPROP_DEFINES)") \
	  tclsh scripts/check_xprop.tcl $(CHECKS)/xprop $(TOP_LEVEL)

# ----------------------------------------------------------------------------
# Flat timing, clocks and hold buffers
# ----------------------------------------------------------------------------

FLAT_RUNS    := func_slow func_typ func_fast shift_slow shift_typ shift_fast
flat_inputs   = $(CHANNEL_NETLIST) $(TOP_NETLIST) $(subst %,$(1),$(CHANNEL_SPEF)) $(subst %,$(1),$(TOP_SPEF))
flat_corner   = $(word 2,$(subst _, ,$(1)))
flat_mode     = $(word 1,$(subst _, ,$(1)))

# The layouts are read as inputs and are no prerequisites, because a check
# must never start the layout flow. A session reruns when its report is
# older than any input, and a missing input fails it before the router
# starts.
$(CHECKS)/flat/%.rpt: FORCE
	@mkdir -p $(@D)
	@inputs="$(call flat_inputs,$(call flat_corner,$*)) scripts/flat_timing.tcl constraints/$(TOP_LEVEL).$(call flat_mode,$*).sdc"; \
	for file in $$inputs; do \
	  [ -f $$file ] || { echo "FAIL flat session $*: no $$file"; exit 1; }; \
	done; \
	stale=0; \
	for file in $$inputs; do \
	  [ -f $@ ] && [ $@ -nt $$file ] || stale=1; \
	done; \
	[ $$stale -eq 0 ] && exit 0; \
	echo "Flat session $*"; \
	FLAT_TOP=$(call level_module,$(TOP_LEVEL)) FLAT_SDC=constraints/$(TOP_LEVEL).$(call flat_mode,$*).sdc \
	FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_OUT=$(CHECKS)/flat/$* \
	FLAT_CHANNEL_NETLIST=$(CHANNEL_NETLIST) FLAT_TOP_NETLIST=$(TOP_NETLIST) \
	FLAT_CHANNEL_SPEF=$(subst %,$(call flat_corner,$*),$(CHANNEL_SPEF)) \
	FLAT_TOP_SPEF=$(subst %,$(call flat_corner,$*),$(TOP_SPEF)) \
	timeout 600 $(FLAT_STA) scripts/flat_timing.tcl > $(CHECKS)/flat/$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(CHECKS)/flat/$*.log; echo "FAIL flat session $*, see $(CHECKS)/flat/$*.log"; exit 1; }

check-flat-timing: $(FLAT_RUNS:%=$(CHECKS)/flat/%.rpt)
	@tclsh scripts/check_flat_timing.tcl $(CHECKS)/flat

check-clocks: $(CHECKS)/flat/func_slow.rpt $(CHECKS)/flat/func_typ.rpt $(CHECKS)/flat/func_fast.rpt
	@tclsh scripts/check_clocks.tcl $(CHECKS)/flat

# The ECO's hold margin of each level, which the report splits the buffers
# that no scene needs by
eco_hold_margin = $(shell sed -n 's/^set eco_hold_margin  *//p' flow/$(1).settings.tcl)
HOLD_MARGINS    = top $(call eco_hold_margin,$(TOP_LEVEL)) channel $(call eco_hold_margin,$(CHANNEL_LEVEL))

check-hold: $(FLAT_RUNS:%=$(CHECKS)/flat/%.rpt)
	@tclsh scripts/check_hold_buffers.tcl $(CHECKS)/flat $(CHECKS)/hold_buffers.txt $(CHECKS)/hold_buffers.csv \
	  "$(HOLD_MARGINS)"

# ----------------------------------------------------------------------------
# Channel port budgets
# ----------------------------------------------------------------------------

# The channel's register latency behind its clock pin, then the windows in
# which the top delivers and takes the data at each channel's pins, one
# session a mode and corner on the final layouts. As above, a layout is read
# and never built here.
BUDGET_RUNS := func_slow func_typ func_fast shift_slow shift_typ shift_fast
BUDGETS     := $(CHECKS)/budgets

$(BUDGETS)/register_latency_%.txt: FORCE
	@mkdir -p $(@D)
	@for file in $(CHANNEL_BUILD)/final.odb $(CHANNEL_BUILD)/final_$*.spef \
	             $(CHANNEL_BUILD)/abstract/$(CHANNEL_LEVEL).views.sdc; do \
	  [ -f $$file ] || { echo "FAIL budget session $*: no $$file"; exit 1; }; \
	done
	@rm -f $@
	@FLOW_LEVEL=$(CHANNEL_LEVEL) FLOW_BUILD=$(CHANNEL_BUILD) FLOW_CORNER=$* BUDGET_MODE=func \
	BUDGET_OUT=$(BUDGETS) timeout 600 $(FLAT_STA) flow/port_budgets.tcl > $(BUDGETS)/latency_$*.log 2>&1 \
	  && [ -s $@ ] || { tail -20 $(BUDGETS)/latency_$*.log; echo "FAIL budget session $*"; exit 1; }

$(BUDGETS)/port_budgets_%.txt: FORCE
	@mkdir -p $(@D)
	@corner=$(call flat_corner,$*); \
	for file in $(TOP_BUILD)/final.odb $(TOP_BUILD)/final_$$corner.spef; do \
	  [ -f $$file ] || { echo "FAIL budget session $*: no $$file"; exit 1; }; \
	done; \
	$(MAKE) --no-print-directory $(BUDGETS)/register_latency_$$corner.txt && \
	FLOW_LEVEL=$(TOP_LEVEL) FLOW_BUILD=$(TOP_BUILD) FLOW_BLOCK_BUILD=$(CHANNEL_BUILD) FLOW_CORNER=$$corner BUDGET_MODE=$(call flat_mode,$*) \
	BUDGET_OUT=$(BUDGETS) timeout 600 $(FLAT_STA) flow/port_budgets.tcl > $(BUDGETS)/$*.log 2>&1 \
	  || { tail -20 $(BUDGETS)/$*.log; echo "FAIL budget session $*"; exit 1; }

check-budgets: $(BUDGET_RUNS:%=$(BUDGETS)/port_budgets_%.txt)
	@tclsh scripts/check_port_budgets.tcl $(BUDGETS) $(CHECKS)/port_budgets.txt $(CHANNEL_LEVEL)

# ----------------------------------------------------------------------------
# Partition gap and starting utilization
# ----------------------------------------------------------------------------

# check_floorplan.tcl already measures both, each gap between the channels
# at the top with the straps in it, and the channel's utilization at the
# start. It runs here on the placed layouts as they stand, without the flow
# behind them.
GAP_RULES := channel_gaps gap/u_channel_0-u_channel_1 gap/u_channel_1-u_channel_2 gap/u_channel_2-u_channel_3

check-gap:
	@mkdir -p $(CHECKS)
	@status=0; \
	for pair in $(CHANNEL_LEVEL):$(CHANNEL_BUILD) $(TOP_LEVEL):$(TOP_BUILD); do \
	  level=$${pair%%:*}; build=$${pair#*:}; \
	  CHECK_LEVEL=$$level CHECK_BUILD=$$build FLOW_BLOCK_BUILD=$(CHANNEL_BUILD) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CHECKS)/floorplan_$$level.txt 2>&1; \
	  rules=$$([ $$level = $(CHANNEL_LEVEL) ] && echo utilization || echo $(GAP_RULES)); \
	  for rule in $$rules; do \
	    line=$$(grep -E "^(PASS|FAIL) +$$rule " $(CHECKS)/floorplan_$$level.txt); \
	    if [ -z "$$line" ]; then echo "FAIL $$level: no $$rule result, see $(CHECKS)/floorplan_$$level.txt"; status=1; \
	    else echo "$$level: $$line"; case "$$line" in FAIL*) status=1;; esac; fi; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

# At the pin activity that sign-off's power check recorded from the workload
# run, so this runs after sign-off. OpenROAD reads the DEF here, because the
# router's own power of the registers came out a third below sign-off's on
# the same activity.
# Sign-off's folder of each layout is named as the layout's folder.
report-power-product:
	@mkdir -p $(CHECKS)
	@status=0; \
	for pair in $(CHANNEL_LEVEL):$(CHANNEL_BUILD) $(TOP_LEVEL):$(TOP_BUILD); do \
	  level=$${pair%%:*}; build=$${pair#*:}; name=$$(basename $$build); \
	  POWER_LEVEL=$$level POWER_BUILD=$$build POWER_OUT=$(CHECKS)/power_$$name.txt FLOW_BLOCK_BUILD=$(CHANNEL_BUILD) \
	  POWER_ACTIVITY=build/signoff/$$name/activity/activity.tcl \
	  timeout 900 openroad -no_init -no_splash -exit scripts/power_groups.tcl > $(CHECKS)/power_$$name.log 2>&1 \
	    && { echo "==== $$name"; cat $(CHECKS)/power_$$name.txt; } \
	    || { tail -5 $(CHECKS)/power_$$name.log; echo "FAIL power $$name"; status=1; }; \
	done; \
	exit $$status

report-power:
	@status=0; \
	$(MAKE) --no-print-directory report-power-product || status=1; \
	$(MAKE) --no-print-directory report-power-product $(DERIVATIVE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory report-power-product $(GRADE_CHECKS) || status=1; \
	exit $$status

report-power6:
	@$(MAKE) --no-print-directory report-power-product $(DERIVATIVE_CHECKS)

report-power150:
	@$(MAKE) --no-print-directory report-power-product $(GRADE_CHECKS)

# ----------------------------------------------------------------------------
# Spare cells and revision ties
# ----------------------------------------------------------------------------

# The routed layouts by default, each with the spare grid and the starting
# figures that its flow wrote. A trial on other layouts names the folder
# that holds them by level and the DEF in each, and its reports go there.
SPARES_BUILD ?= build
SPARES_DEF   ?= final.def

# A metal change's layout is read from its own folder, with the grid and
# starting figures of its base and the list of spares that it uses.
spare_folder = $(patsubst build/%,$(SPARES_BUILD)/%,$(1))
spare_lefs   = $(foreach master,$($(1)_SRAMS),$(call sram_lef,$(master))) \
               $(call spare_folder,$(patsubst build/$(CHANNEL_LEVEL)/%,$(CHANNEL_BUILD)/%,$(filter %.lef,$($(1)_BLOCKS))))
spare_report = python3 scripts/spare_report.py $(1) --build $(SPARES_BUILD) \
               $(addprefix --lef ,$(call spare_lefs,$(1)))
spare_layout = --def $(call spare_folder,$(1))/$(SPARES_DEF) --out $(call spare_folder,$(1))/reports/spares.rpt \
               --grid $(call spare_folder,$(1))/reports/spares.grid --start $(call spare_folder,$(1))/reports/2_scan_swap.summary \
               $(if $(2),--used $(2) --revision-joints $(dir $(2))revision_joints.txt)

report-spares-product:
	@status=0; \
	$(call spare_report,$(CHANNEL_LEVEL)) $(call spare_layout,$(CHANNEL_BUILD),$(CHANNEL_USED)) || status=1; \
	$(call spare_report,$(TOP_LEVEL)) $(call spare_layout,$(TOP_BUILD),$(TOP_USED)) || status=1; \
	exit $$status

report-spares:
	@status=0; \
	$(MAKE) --no-print-directory report-spares-product || status=1; \
	$(MAKE) --no-print-directory report-spares-product $(DERIVATIVE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory report-spares-product $(GRADE_CHECKS) || status=1; \
	exit $$status

report-spares6:
	@$(MAKE) --no-print-directory report-spares-product $(DERIVATIVE_CHECKS)

report-spares150:
	@$(MAKE) --no-print-directory report-spares-product $(GRADE_CHECKS)

# ----------------------------------------------------------------------------
# Base layers of the released levels
# ----------------------------------------------------------------------------

# A metal-only change starts from the base layouts that make rebuilds, which
# must equal the committed manifests of the release in every cell's place and
# in the front-end layers of the GDS
MANIFESTS ?= eco/manifest

check-manifest:
	@status=0; \
	for level in $(CHANNEL_LEVEL) $(TOP_LEVEL); do \
	  python3 scripts/base_manifest.py check $$level build/$$level/final.def build/$$level/final.gds \
	    $(MANIFESTS)/$$level.manifest || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Metal revision 1 of both products
# ----------------------------------------------------------------------------

# The levels of metal revision 1 keep their base level's name, constraints,
# settings and channel view names, and stand in folders of their own. Their
# four-state reset check reads the patched RTL with the port mends.
CHECKS_REV1  ?= build/checks_rev1
CHECKS6_REV1 ?= build/checks6_rev1

REV1_CHECKS = CHANNEL_BUILD=build/$(CHANNEL_LEVEL)_rev1 TOP_BUILD=build/$(TOP_LEVEL)_rev1 \
              PRODUCT_NAME=$(TOP_LEVEL)_rev1 XPROP_PATCHED=1 XPROP_DEFINES="$(REV1_DEFINES)"

DERIVATIVE_REV1 = CHANNEL_LEVEL=erodium6_channel TOP_LEVEL=erodium6_top CHECKS=$(CHECKS6_REV1)

checks-product-rev1:
	@$(MAKE) --no-print-directory checks-product $(REV1_CHECKS)

checks-rev1:
	@status=0; \
	$(MAKE) --no-print-directory checks-product-rev1 CHECKS=$(CHECKS_REV1) || status=1; \
	$(MAKE) --no-print-directory checks-product-rev1 $(DERIVATIVE_REV1) || status=1; \
	exit $$status

report-power-rev1:
	@status=0; \
	$(MAKE) --no-print-directory report-power-product-rev1 CHECKS=$(CHECKS_REV1) || status=1; \
	$(MAKE) --no-print-directory report-power-product-rev1 $(DERIVATIVE_REV1) || status=1; \
	exit $$status

.PHONY: report-power-product-rev1
report-power-product-rev1:
	@$(MAKE) --no-print-directory report-power-product $(REV1_CHECKS)

# ----------------------------------------------------------------------------
# Checks seen to fail
# ----------------------------------------------------------------------------

# Each target feeds a check an input that must fail it, and passes only when
# the check fails for that reason
checks-selftest: check-xprop-bad check-limits-bad check-hold-bad check-budgets-bad report-spares-bad check-census-bad \
                 check-manifest-bad mask-xor-bad

# Windows just inside every budget must pass; the ADC window of channel 2 at
# the fast corner, pushed 0.05 ns early, must fail
check-budgets-bad:
	@rm -rf $(CHECKS)/bad/budgets && mkdir -p $(CHECKS)/bad/budgets
	@tclsh scripts/budget_reports.tcl $(CHECKS)/bad/budgets $(CHANNEL_LEVEL)
	@tclsh scripts/check_port_budgets.tcl $(CHECKS)/bad/budgets $(CHECKS)/bad/budgets/within.txt $(CHANNEL_LEVEL) \
	  || { echo "FAIL check-budgets fails on windows within the budgets"; exit 1; }
	@awk '$$3 == "u_channel_2" && $$4 == "adc" { $$7 = sprintf("%.3f", $$7 - 0.05) } { print }' \
	  $(CHECKS)/bad/budgets/port_budgets_func_fast.txt > $(CHECKS)/bad/budgets/early.txt
	@mv $(CHECKS)/bad/budgets/early.txt $(CHECKS)/bad/budgets/port_budgets_func_fast.txt
	@if tclsh scripts/check_port_budgets.tcl $(CHECKS)/bad/budgets $(CHECKS)/bad/budgets/early.txt $(CHANNEL_LEVEL) \
	     > $(CHECKS)/bad/budgets/verdict.txt; then \
	  echo "FAIL check-budgets passed an ADC window outside its budget"; exit 1; fi
	@grep '^FAIL func fast u_channel_2 adc' $(CHECKS)/bad/budgets/verdict.txt
	@echo "PASS check-budgets fails on a window outside its budget"

# The channel's layout with spare_s05_buf taken out and the TIELO of
# revision bit 1 one tie width east of its TIEHI must fail for exactly these
# two, which its original must not
SPARES_BAD := $(CHECKS)/bad/spares

# The flow's census of spares and revision ties, run on the routed channel
# with one spare gate moved by a site
check-census-bad:
	@[ -f build/$(CHANNEL_LEVEL)/11_eco.odb ] \
	  || { echo "FAIL check-census-bad: no build/$(CHANNEL_LEVEL)/11_eco.odb"; exit 1; }
	@FLOW_LEVEL=$(CHANNEL_LEVEL) FLOW_BUILD=build/$(CHANNEL_LEVEL) \
	  $(PNR) scripts/census_bad.tcl 2>&1 | grep -E '^(PASS|FAIL) census-bad' | tee build/$(CHANNEL_LEVEL)/reports/census_bad.txt
	@grep -q '^PASS census-bad' build/$(CHANNEL_LEVEL)/reports/census_bad.txt

report-spares-bad:
	@rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	@[ -f $(SPARES_BUILD)/$(CHANNEL_LEVEL)/$(SPARES_DEF) ] \
	  || { echo "FAIL report-spares-bad: no $(SPARES_BUILD)/$(CHANNEL_LEVEL)/$(SPARES_DEF)"; exit 1; }
	awk '$$1 == "-" && $$2 == "spare_s05_buf" { next } \
	     $$1 == "-" && $$2 ~ /u_metal_rev\.g_bit\\\[1\\\]\.u_tielo$$/ && $$4 == "+" && $$6 == "(" { $$7 += 1920; print "   ", $$0; next } \
	     { print }' $(SPARES_BUILD)/$(CHANNEL_LEVEL)/$(SPARES_DEF) > $(SPARES_BAD)/bad.def
	@grep -F 'u_metal_rev.g_bit\[1\].u_tielo sg13g2_tielo ' $(SPARES_BAD)/bad.def
	@$(call spare_report,$(CHANNEL_LEVEL)) --def $(SPARES_BUILD)/$(CHANNEL_LEVEL)/$(SPARES_DEF) \
	  --out $(SPARES_BAD)/original.rpt > /dev/null || true
	@if $(call spare_report,$(CHANNEL_LEVEL)) --def $(SPARES_BAD)/bad.def --out $(SPARES_BAD)/bad.rpt \
	     > $(SPARES_BAD)/verdict.txt; then \
	  echo "FAIL report-spares passed a missing spare and a split revision pair"; exit 1; fi
	@tail -1 $(SPARES_BAD)/bad.rpt
	@grep -q '^FAIL spares .*incomplete sets: s05 lacks buf' $(SPARES_BAD)/bad.rpt \
	  || { echo "FAIL report-spares did not miss spare_s05_buf"; exit 1; }
	@grep -q '^FAIL spares .*revision bit 1 pair not side by side' $(SPARES_BAD)/bad.rpt \
	  || { echo "FAIL report-spares did not find revision bit 1 apart"; exit 1; }
	@! grep -E '^(PASS|FAIL) spares .*(incomplete sets|revision bit 1 pair)' $(SPARES_BAD)/original.rpt \
	  || { echo "FAIL report-spares fails the original layout for the same reasons"; exit 1; }
	@grep -qE '^(PASS|FAIL) spares ' $(SPARES_BAD)/original.rpt \
	  || { echo "FAIL report-spares gave no verdict on the original layout"; exit 1; }
	@echo "PASS report-spares fails on a missing spare and a split revision pair"

# A manifest of the channel as built must pass it. A copy with spare gate
# s05_nand2_0 one site east, and a GDS with one Activ box added, must each
# fail it for exactly that difference.
MANIFEST_BAD := $(CHECKS)/bad/manifest

check-manifest-bad:
	@rm -rf $(MANIFEST_BAD) && mkdir -p $(MANIFEST_BAD)
	@for file in final.def final.gds; do \
	  [ -f build/$(CHANNEL_LEVEL)/$$file ] || { echo "FAIL check-manifest-bad: no build/$(CHANNEL_LEVEL)/$$file"; exit 1; }; \
	done
	python3 scripts/base_manifest.py write $(CHANNEL_LEVEL) build/$(CHANNEL_LEVEL)/final.def \
	  build/$(CHANNEL_LEVEL)/final.gds $(MANIFEST_BAD)/built.manifest --commit $$(git rev-parse --short HEAD)
	@python3 scripts/base_manifest.py check $(CHANNEL_LEVEL) build/$(CHANNEL_LEVEL)/final.def \
	  build/$(CHANNEL_LEVEL)/final.gds $(MANIFEST_BAD)/built.manifest \
	  || { echo "FAIL check-manifest fails the layout that its manifest was taken from"; exit 1; }
	awk '$$1 == "-" && $$2 == "spare_s05_nand2_0" && $$4 == "+" && $$6 == "(" { $$7 += 480; print "   ", $$0; next } \
	     { print }' build/$(CHANNEL_LEVEL)/final.def > $(MANIFEST_BAD)/moved.def
	@grep -E '^ +- spare_s05_nand2_0 ' $(MANIFEST_BAD)/moved.def
	@if python3 scripts/base_manifest.py check $(CHANNEL_LEVEL) $(MANIFEST_BAD)/moved.def \
	     build/$(CHANNEL_LEVEL)/final.gds $(MANIFEST_BAD)/built.manifest > $(MANIFEST_BAD)/moved.txt; then \
	  echo "FAIL check-manifest passed a start with one cell moved"; exit 1; fi
	@cat $(MANIFEST_BAD)/moved.txt
	@grep -q '^DIFF component spare_s05_nand2_0: manifest sg13g2_nand2_1 \([0-9]*\) \([0-9]*\) \([NSEWF]*\), layout sg13g2_nand2_1 [0-9]* \2 \3$$' \
	  $(MANIFEST_BAD)/moved.txt && grep -q '^FAIL manifest .*: 1 differences' $(MANIFEST_BAD)/moved.txt \
	  || { echo "FAIL check-manifest did not find exactly the moved cell"; exit 1; }
	python3 scripts/gds_add_box.py build/$(CHANNEL_LEVEL)/final.gds 1/0 100,100,100.5,100.5 $(MANIFEST_BAD)/activ.gds
	@if python3 scripts/base_manifest.py check $(CHANNEL_LEVEL) build/$(CHANNEL_LEVEL)/final.def \
	     $(MANIFEST_BAD)/activ.gds $(MANIFEST_BAD)/built.manifest > $(MANIFEST_BAD)/activ.txt; then \
	  echo "FAIL check-manifest passed a GDS with an Activ box added"; exit 1; fi
	@cat $(MANIFEST_BAD)/activ.txt
	@grep -q '^DIFF gds_top: ' $(MANIFEST_BAD)/activ.txt && grep -q '^FAIL manifest .*: 1 differences' $(MANIFEST_BAD)/activ.txt \
	  || { echo "FAIL check-manifest did not find exactly the front-end change"; exit 1; }
	@echo "PASS check-manifest fails on a start with one cell moved and on an Activ box added"

# The channel's GDS against itself must pass the XOR, and against a copy with
# one Activ box added must fail on that layer alone
XOR_BAD := $(CHECKS)/bad/mask_xor

mask-xor-bad:
	@rm -rf $(XOR_BAD) && mkdir -p $(XOR_BAD)
	@[ -f build/$(CHANNEL_LEVEL)/final.gds ] || { echo "FAIL mask-xor-bad: no build/$(CHANNEL_LEVEL)/final.gds"; exit 1; }
	@python3 scripts/mask_xor.py $(CHANNEL_LEVEL) build/$(CHANNEL_LEVEL)/final.gds build/$(CHANNEL_LEVEL)/final.gds \
	  $(XOR_BAD)/same.rpt > $(XOR_BAD)/same.txt \
	  || { cat $(XOR_BAD)/same.txt; echo "FAIL mask-xor fails a GDS against itself"; exit 1; }
	@grep -q '^Layers that differ: none$$' $(XOR_BAD)/same.rpt \
	  || { echo "FAIL mask-xor finds layers that differ in a GDS against itself"; exit 1; }
	python3 scripts/gds_add_box.py build/$(CHANNEL_LEVEL)/final.gds 1/0 100,100,100.5,100.5 $(XOR_BAD)/activ.gds
	@if python3 scripts/mask_xor.py $(CHANNEL_LEVEL) build/$(CHANNEL_LEVEL)/final.gds $(XOR_BAD)/activ.gds \
	     $(XOR_BAD)/activ.rpt > $(XOR_BAD)/activ.txt; then \
	  echo "FAIL mask-xor passed an Activ box added"; exit 1; fi
	@grep -E '^ +1/0 +Activ.drawing +base +differs +1 ' $(XOR_BAD)/activ.rpt
	@grep '^FAIL mask xor' $(XOR_BAD)/activ.rpt
	@grep -q '^Layers that differ: Activ.drawing$$' $(XOR_BAD)/activ.rpt \
	  || { echo "FAIL mask-xor finds other layers that differ"; exit 1; }
	@echo "PASS mask-xor fails on an Activ box added"

# Channel chain 1 with one flip-flop bypassed, which shifts one cycle short
check-scan-bad:
	@mkdir -p $(CHECKS)/bad
	tclsh scripts/break_scan_chain.tcl $(CHANNEL_NETLIST) $(CHANNEL_CHAINS) 1 100 $(CHECKS)/bad/channel_bypass.v
	@if tclsh scripts/check_scan.tcl $(CHANNEL_LEVEL) $(CHECKS)/bad/scan $(CHECKS)/bad/channel_bypass.v \
	     $(CHANNEL_CHAINS) > $(CHECKS)/bad/scan.txt; then \
	  echo "FAIL check-scan passed a bypassed flip-flop"; exit 1; fi
	@grep -E '^1 .* FAIL$$' $(CHECKS)/bad/scan.txt
	@echo "PASS check-scan fails on a chain one flip-flop short"

# Channel spare flip-flop s03 with its scan data taken from scan_in[0]. No
# chain passes through it, so every chain must still shift and the spare
# rule alone must fail.
check-scan-spare-bad:
	@mkdir -p $(CHECKS)/bad
	sed '/ spare_s03_dff /,/;/ s/\.SCD(spare_s03_low)/.SCD(scan_in[0])/' $(CHANNEL_NETLIST) > $(CHECKS)/bad/channel_spare.v
	@grep -A5 ' spare_s03_dff ' $(CHECKS)/bad/channel_spare.v | grep -F '.SCD(scan_in[0])'
	@if tclsh scripts/check_scan.tcl $(CHANNEL_LEVEL) $(CHECKS)/bad/scan_spare $(CHECKS)/bad/channel_spare.v \
	     $(CHANNEL_CHAINS) > $(CHECKS)/bad/scan_spare.txt; then \
	  echo "FAIL check-scan passed a spare flip-flop fed from a scan input"; exit 1; fi
	@grep -F 'SPARE spare_s03_dff SCD on scan_in[0] ' $(CHECKS)/bad/scan_spare.txt
	@grep '^FAIL spares $(CHANNEL_LEVEL): ' $(CHECKS)/bad/scan_spare.txt
	@! grep -E '^[0-9]+ .* FAIL$$' $(CHECKS)/bad/scan_spare.txt \
	  || { echo "FAIL check-scan failed chains that the spare leaves alone"; exit 1; }
	@echo "PASS check-scan fails on a spare flip-flop fed from a scan input"

# The AHB slave's hreadyout loses its reset value
check-xprop-bad:
	@mkdir -p $(CHECKS)/bad
	sed '0,/hreadyout    <= 1.b1;/{//d}' rtl/erodium_ahb_slave.sv > $(CHECKS)/bad/erodium_ahb_slave.sv
	@if XCHECK_REPLACE=rtl/erodium_ahb_slave.sv=$(CHECKS)/bad/erodium_ahb_slave.sv \
	     tclsh scripts/check_xprop.tcl $(CHECKS)/bad/xprop $(TOP_LEVEL) > $(CHECKS)/bad/xprop.txt; then \
	  echo "FAIL check-xprop passed an unreset hreadyout"; exit 1; fi
	@grep -E '^hreadyout +[0-9]+ +[1-9]' $(CHECKS)/bad/xprop.txt
	@echo "PASS check-xprop fails on an unreset hreadyout"

# A copy of the placed top with channel 2 half a site (0.24 um) east must
# fail that channel's grids and its gaps, and nothing else
check-floorplan-bad:
	@rm -rf $(CHECKS)/bad/floorplan && mkdir -p $(CHECKS)/bad/floorplan
	@[ -f build/$(TOP_LEVEL)/7_detail_place.def ] || { echo "FAIL check-floorplan-bad: no placed $(TOP_LEVEL)"; exit 1; }
	awk '$$1 == "-" && $$2 == "u_channel_2" && $$4 == "+" && $$6 == "(" { $$7 += 240; print "   ", $$0; next } { print }' \
	  build/$(TOP_LEVEL)/7_detail_place.def > $(CHECKS)/bad/floorplan/7_detail_place.def
	@grep -E '^ +- u_channel_2 ' $(CHECKS)/bad/floorplan/7_detail_place.def
	@if CHECK_LEVEL=$(TOP_LEVEL) CHECK_BUILD=$(CHECKS)/bad/floorplan \
	     openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CHECKS)/bad/floorplan/check.txt 2>&1; then \
	  echo "FAIL check_floorplan passed a channel off its grids"; exit 1; fi
	@grep -E '^FAIL' $(CHECKS)/bad/floorplan/check.txt
	@grep -qE '^FAIL channel/u_channel_2 .* 0 of [0-9]+ strap pins on top straps, 0 of [0-9]+ pins on tracks' \
	  $(CHECKS)/bad/floorplan/check.txt || { echo "FAIL check_floorplan did not fail channel 2"; exit 1; }
	@! grep -E '^FAIL' $(CHECKS)/bad/floorplan/check.txt \
	  | grep -vE '^FAIL (channel/u_channel_2|gap/u_channel_1-u_channel_2|gap/u_channel_2-u_channel_3|channel_gaps) ' \
	  || { echo "FAIL check_floorplan failed rules that the move leaves alone"; exit 1; }
	@echo "PASS check_floorplan fails on a channel half a site off"

# The made-up reports carry no list of hold buffers, so each gets one from
# its summary lines. Buffer i of a cause fails hold without the hold buffers
# where its summary slack is under 0.01*i ns, so each scene needs a
# different set and the first few serve the margin only.
LIST_HOLD_BUFFERS = $$1 == "HOLD" && NF == 6 { \
                      listed[$$2] += $$4; \
                      for (i = 0; i < $$4; i++) \
                        lines[$$2] = lines[$$2] sprintf("HOLD buffer %s %s hold_%s_%d %.4f %s %.3f\n", \
                          $$2, $$3, $$3, i, $$5 / $$4, $$6, $$6 - 0.01 * i) } \
                    $$1 == "END" { for (level in listed) printf "HOLD listed %s %d\n%s", level, listed[level], lines[level] } \
                    { print }

list_hold_buffers = for report in $(1)/*.rpt; do \
                      awk '$(LIST_HOLD_BUFFERS)' $$report > $$report.listed && mv $$report.listed $$report; \
                    done

# Reports within the limits must pass. One figure each is then pushed over
# its limit, which are hold at the fast corner, top insertion at the slow
# corner, and the top's other hold buffers past 2% of its cells.
check-limits-bad:
	@rm -rf $(CHECKS)/bad/within $(CHECKS)/bad/limits && mkdir -p $(CHECKS)/bad/limits
	tclsh scripts/limit_reports.tcl $(CHECKS)/bad/within
	cp $(CHECKS)/bad/within/*.rpt $(CHECKS)/bad/limits/
	sed -i 's/^SLACK hold 0.021 /SLACK hold -0.012 /' $(CHECKS)/bad/limits/func_fast.rpt
	sed -i 's/^\(SINK register top u_regs[^ ]*\) 2.710$$/\1 3.060/' $(CHECKS)/bad/limits/func_slow.rpt
	sed -i 's/^HOLD top other 5 36.290 /HOLD top other 1500 10887.000 /' $(CHECKS)/bad/limits/*.rpt
	@$(call list_hold_buffers,$(CHECKS)/bad/within)
	@$(call list_hold_buffers,$(CHECKS)/bad/limits)
	@tclsh scripts/check_flat_timing.tcl $(CHECKS)/bad/within > $(CHECKS)/bad/limits/within.txt \
	  && tclsh scripts/check_clocks.tcl $(CHECKS)/bad/within >> $(CHECKS)/bad/limits/within.txt \
	  && tclsh scripts/check_hold_buffers.tcl $(CHECKS)/bad/within $(CHECKS)/bad/limits/within_hold.txt \
	       $(CHECKS)/bad/limits/within_hold.csv "$(HOLD_MARGINS)" >> $(CHECKS)/bad/limits/within.txt \
	  || { cat $(CHECKS)/bad/limits/within.txt; echo "FAIL reports within the limits do not pass"; exit 1; }
	@grep '^PASS [a-z ]*:' $(CHECKS)/bad/limits/within.txt | grep -v '^PASS [a-z]*: [0-9]'
	@if tclsh scripts/check_flat_timing.tcl $(CHECKS)/bad/limits > $(CHECKS)/bad/flat.txt; then \
	  echo "FAIL check-flat-timing passed a hold violation"; exit 1; fi
	@grep '^FAIL func fast: hold slack -0.012' $(CHECKS)/bad/flat.txt
	@if tclsh scripts/check_clocks.tcl $(CHECKS)/bad/limits > $(CHECKS)/bad/clocks.txt; then \
	  echo "FAIL check-clocks passed a late top sink"; exit 1; fi
	@grep '^FAIL slow: insertion delay to top sinks 3.060' $(CHECKS)/bad/clocks.txt
	@if tclsh scripts/check_hold_buffers.tcl $(CHECKS)/bad/limits $(CHECKS)/bad/hold.txt $(CHECKS)/bad/hold.csv \
	     "$(HOLD_MARGINS)" > $(CHECKS)/bad/hold_verdict.txt; then \
	  echo "FAIL check-hold passed hold buffers over budget"; exit 1; fi
	@grep '^FAIL top: .* hold buffers' $(CHECKS)/bad/hold_verdict.txt
	@echo "PASS flat timing, clocks and hold checks fail on figures over their limits"

# A list one buffer short and a list left out must each fail the hold check
check-hold-bad:
	@rm -rf $(CHECKS)/bad/lists && mkdir -p $(CHECKS)/bad/lists
	tclsh scripts/limit_reports.tcl $(CHECKS)/bad/lists
	@$(call list_hold_buffers,$(CHECKS)/bad/lists)
	sed -i '/^HOLD buffer top sram hold_sram_7 /d' $(CHECKS)/bad/lists/func_fast.rpt
	sed -i '/^HOLD listed channel /d' $(CHECKS)/bad/lists/shift_slow.rpt
	@if tclsh scripts/check_hold_buffers.tcl $(CHECKS)/bad/lists $(CHECKS)/bad/lists/hold.txt \
	     $(CHECKS)/bad/lists/hold.csv "$(HOLD_MARGINS)" > $(CHECKS)/bad/lists/verdict.txt; then \
	  echo "FAIL check-hold passed a short and a missing buffer list"; exit 1; fi
	@grep '^FAIL func fast: top list holds 161 buffers, its count says 162' $(CHECKS)/bad/lists/verdict.txt
	@grep '^FAIL shift slow: no list of channel hold buffers' $(CHECKS)/bad/lists/verdict.txt
	@echo "PASS check-hold fails on a short and a missing buffer list"

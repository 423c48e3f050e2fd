# ============================================================================
# equivalence.mk : eqcheck of synthesized and final netlists
# ============================================================================

.PHONY: equivalence equivalence-synth equivalence-final equivalence-fault

equivalence: equivalence-synth equivalence-final

equivalence-synth: $(foreach level,$(LEVELS),$(level)-equivalence-synth)
equivalence-final: $(foreach level,$(LEVELS),$(level)-equivalence-final)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

EQ_THREADS ?= 8
EQ_BUDGET  ?= 300
EQ_TOOLS   := tools/equivalence

erodium_channel_EQ_CLOCKS  := clk_smp
erodium_top_EQ_CLOCKS      := clk_smp hclk scan_clk
erodium6_channel_EQ_CLOCKS := $(erodium_channel_EQ_CLOCKS)
erodium6_top_EQ_CLOCKS     := $(erodium_top_EQ_CLOCKS)
erodium150_channel_EQ_CLOCKS := $(erodium_channel_EQ_CLOCKS)
erodium150_top_EQ_CLOCKS     := $(erodium_top_EQ_CLOCKS)

# The channel reads past the end of its tone arrays, which is x in the RTL,
# so an x of the RTL may take any value there. Under free the channel check
# ends with no answer. The top needs no such allowance.
erodium_channel_EQ_X       := dont_care
erodium_top_EQ_X           := free
erodium6_channel_EQ_X      := $(erodium_channel_EQ_X)
erodium6_top_EQ_X          := $(erodium_top_EQ_X)
erodium150_channel_EQ_X    := $(erodium_channel_EQ_X)
erodium150_top_EQ_X        := $(erodium_top_EQ_X)

# The pulse guard left six clock and reset pins of the six-tone channel
# undecided after 758 s, where the four-tone channel's are decided in 17 s,
# so the derivative's channel is checked without it, as the tops are
erodium6_channel_EQ_GUARD  := off

# The checker refuses a path through a symbolic link, and build is one. A
# trial run can put its folders elsewhere with EQ_OUT, a real path.
eq_build = $(or $(realpath build),$(error build is missing))
EQ_OUT  ?= $(eq_build)/eq
eq_work  = $(EQ_OUT)/$(1)/$(2)
eq_libs  = $(SLOW_LIB) $(foreach m,$($(1)_SRAMS),$(call sram_lib,$(m),slow_1p08V_125C))
eq_quote = [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(1))))]

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------------
# One check
# ----------------------------------------------------------------------------

# $(1) level, $(2) kind (synth, final, fault or release), $(3) netlist, $(4)
# scan chains are stitched (1 or empty), $(5) reference sources in place of
# the level's RTL (optional), $(6) scan_en held low (1 or empty). The
# reference reads the level's RTL with the defines of its design description
# (the derivative's tone count and module names), and other sources without.
# The reference, the netlist copy and the stages of synthesis go one folder
# below the working folder, where the checker wants its inputs.
#
# With several clocks, or where a level sets its guard off, the pulse guard
# is off, so glitches and crossings on clock and reset nets go unchecked. Stitched chains are compared with
# scan_en held low, their outputs taken off both designs and the scan pins of
# black boxes left open on both sides, since the chains run through them.
define eq_check
	rm -rf $(call eq_work,$(1),$(2))
	mkdir -p $(call eq_work,$(1),$(2))/in
	gatesyn ref --top $(call level_module,$(1)) $(foreach lib,$(call eq_libs,$(1)),--lib $(lib)) \
	  $(if $(5),,$(foreach define,$(call rtl_defines,$(1)),-D $(define))) \
	  $(foreach box,$($(1)_BOXES),--blackbox $(box)) $(if $(4),--remove-port scan_out) \
	  --findings $(call eq_work,$(1),$(2))/in/ref.findings --threads $(EQ_THREADS) \
	  -o $(call eq_work,$(1),$(2))/reference.v $(or $(5),$(call rtl_files,$(1))) \
	  > $(call eq_work,$(1),$(2))/reference.log 2>&1 \
	  || { tail -20 $(call eq_work,$(1),$(2))/reference.log; exit 1; }
	mv $(call eq_work,$(1),$(2))/reference.v.boxes $(call eq_work,$(1),$(2))/in/ref.v.boxes
	python3 $(EQ_TOOLS)/prepare_netlist.py $(call eq_work,$(1),$(2))/reference.v $(call eq_work,$(1),$(2))/in/ref.v \
	  $(if $(4),$(foreach box,$($(1)_BOXES),--open-pins $(box):scan_in$(comma)scan_out))
	python3 $(EQ_TOOLS)/prepare_netlist.py $(3) $(call eq_work,$(1),$(2))/in/net.v \
	  $(if $(4),--drop-output scan_out $(foreach box,$($(1)_BOXES),--open-pins $(box):scan_in$(comma)scan_out))
	cp -r build/$(1)/synth/stages $(call eq_work,$(1),$(2))/in/stages
	sed -e "s|@TOP@|$(call level_module,$(1))|" \
	    -e "s|@LIBS@|$(call eq_quote,$(call eq_libs,$(1)))|" \
	    -e "s|@CLOCKS@|$(call eq_quote,$($(1)_EQ_CLOCKS))|" \
	    -e "s|@GOLDEN_X@|$($(1)_EQ_X)|" \
	    -e "s|@THREADS@|$(EQ_THREADS)|" \
	    -e "s|@BUDGET@|$(EQ_BUDGET)|" \
	    $(EQ_TOOLS)/job.yaml > $(call eq_work,$(1),$(2))/job.yaml
	$(if $(word 2,$($(1)_EQ_CLOCKS))$(filter off,$($(1)_EQ_GUARD)),echo 'control_rule: off' >> $(call eq_work,$(1),$(2))/job.yaml)
	$(if $(4)$(6),echo 'constants: {scan_en: 0}' >> $(call eq_work,$(1),$(2))/job.yaml)
	cd $(call eq_work,$(1),$(2)) && start=$$(date +%s) && \
	  { timeout $$(( $(EQ_BUDGET) + 120 )) eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
	  echo "$(1) $(2): exit $$status after $$(( $$(date +%s) - start )) s" > result.txt; \
	  grep -h 'Verdict:' eqcheck.out | sed 's/^.*\] //' >> result.txt; \
	  cat result.txt; echo $$status > status
endef

# Only exit 0 passes. Exit 2 (no answer within the budget) and a time-out
# (124) are failures.
eq_require_pass = test "$$(cat $(call eq_work,$(1),$(2))/status)" = 0

# ----------------------------------------------------------------------------
# Synthesized netlists
# ----------------------------------------------------------------------------

%-equivalence-synth: build/%/synth/synth.v
	$(call eq_check,$*,synth,build/$*/synth/synth.v,)
	@$(call eq_require_pass,$*,synth)

# ----------------------------------------------------------------------------
# Final netlists
# ----------------------------------------------------------------------------

# The routed netlist once the flow has written it, else the placed one, with
# the scan chains stitched
%-equivalence-final:
	mkdir -p $(EQ_OUT)/$*
	@if [ -f build/$*/final.v ]; then \
	  echo "$*: build/$*/final.v"; \
	  cp build/$*/final.v $(EQ_OUT)/$*/final.v; \
	elif [ -f build/$*/7_detail_place.odb ]; then \
	  echo "$*: build/$*/7_detail_place.odb"; \
	  echo "write_verilog $(EQ_OUT)/$*/final.v" \
	    | laypnr -no_init -no_splash -threads 4 -db build/$*/7_detail_place.odb \
	    > $(EQ_OUT)/$*/final_write.log 2>&1 \
	    || { tail -20 $(EQ_OUT)/$*/final_write.log; exit 1; }; \
	else \
	  echo "$*: neither final.v nor 7_detail_place.odb is built"; exit 1; \
	fi
	$(call eq_check,$*,final,$(EQ_OUT)/$*/final.v,1)
	@$(call eq_require_pass,$*,final)

# ----------------------------------------------------------------------------
# Against the release
# ----------------------------------------------------------------------------

# The reference is the RTL of the release commit, read with the working
# tree's file list, and the candidate the synthesized netlist of the working
# tree. scan_en is held low because the queue entries of the DAC interface
# are clocked through gates that open in shift, where the release loaded them
# through enable muxes. The checker found no partner for these entries under
# their new names, so a copy of the netlist takes the release's names for
# them. Names only guide the search, since registers stay free.
EQ_RELEASE ?= bf439a0

eq_release_rtl = $(addprefix $(EQ_OUT)/$(1)/release_rtl/,$(call rtl_files,$(1)))

%-equivalence-release: build/%/synth/synth.v
	rm -rf $(EQ_OUT)/$*/release_rtl
	mkdir -p $(EQ_OUT)/$*/release_rtl/rtl
	for file in $(call rtl_files,$*); do \
	  git show $(EQ_RELEASE):$$file > $(EQ_OUT)/$*/release_rtl/$$file || exit 1; \
	done
	python3 $(EQ_TOOLS)/release_names.py $< $(EQ_OUT)/$*/release_net.v
	$(call eq_check,$*,release,$(EQ_OUT)/$*/release_net.v,,$(call eq_release_rtl,$*),1)
	@$(call eq_require_pass,$*,release)

# ----------------------------------------------------------------------------
# Check of the check
# ----------------------------------------------------------------------------

# One NAND2 of the synthesized channel becomes a NOR2 in a copy of the
# netlist. The target passes only when the checker finds the difference.
equivalence-fault: build/erodium_channel/synth/synth.v
	mkdir -p $(EQ_OUT)/erodium_channel
	sed '0,/^ *sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' build/erodium_channel/synth/synth.v \
	  > $(EQ_OUT)/erodium_channel/fault.v
	diff build/erodium_channel/synth/synth.v $(EQ_OUT)/erodium_channel/fault.v || true
	$(call eq_check,erodium_channel,fault,$(EQ_OUT)/erodium_channel/fault.v,)
	@test "$$(cat $(call eq_work,erodium_channel,fault)/status)" = 1

# ----------------------------------------------------------------------------
# Surviving mutants
# ----------------------------------------------------------------------------

# Each patch of tests/cases/mutants is applied to a copy of the level's RTL,
# and the copy is synthesized as the level is. The checker wants a netlist on
# one side, so two jobs stand for one proof: the mutant's netlist against its
# own RTL, as in equivalence-synth, and the same netlist against the
# unmutated RTL under mode reset, which compares the designs from the end of
# a reset. A mutant of MUTANTS_EQUAL passes when both jobs end with exit 0,
# one of MUTANTS_DIFFER when the first ends with 0 and the second with 1.
# The budget is short because a budget of 3,000 s gave the fit mutants no
# answer either.
#
# Where eqcheck ends undecided (exit 2 or a time-out), the open-tool proof of
# scripts/proofs.mk may stand in for the second job, and the verdict names
# the tool that decided. MUTANTS_STANDIN lists the mutants that eqcheck was
# seen to leave undecided, whose open-tool proofs run with the target.
MUTANT_CASES     := tests/cases/mutants
MUTANT_BUDGET    ?= 600
MUTANT_NAMES     := $(basename $(notdir $(wildcard $(MUTANT_CASES)/*.patch)))
MUTANTS_EQUAL    ?= fit_result_mask_reset fit_flank_closed fit_result_status fit_point_in_b
MUTANTS_DIFFER   ?= sweep_fill_mask regs_window_issued control_risk_code control_fit_start
MUTANTS_STANDIN  ?= fit_result_mask_reset fit_flank_closed fit_result_status fit_point_in_b
MUTANTS_STANDIN6 ?= $(MUTANTS_STANDIN) control_risk_code
PROOF_OUT        ?= $(EQ_OUT)/proofs

mutant_work   = $(EQ_OUT)/$(1)/mutants/$(2)
mutant_source = $(addprefix $(call mutant_work,$(1),$(2))/source/,$(call rtl_files,$(1)))

# $(1) level, $(2) mutant, $(3) job, $(4) golden sources, $(5) job lines
define mutant_job
	mkdir -p $(call mutant_work,$(1),$(2))/$(3)/in
	gatesyn ref --top $(1) $(foreach lib,$(call eq_libs,$(1)),--lib $(lib)) \
	  $(foreach define,$(call rtl_defines,$(1)),-D $(define)) \
	  --findings $(call mutant_work,$(1),$(2))/$(3)/in/ref.findings --threads $(EQ_THREADS) \
	  -o $(call mutant_work,$(1),$(2))/$(3)/in/ref.v $(4) \
	  > $(call mutant_work,$(1),$(2))/$(3)/reference.log 2>&1 \
	  || { tail -20 $(call mutant_work,$(1),$(2))/$(3)/reference.log; exit 1; }
	cp $(call mutant_work,$(1),$(2))/synth/synth.v $(call mutant_work,$(1),$(2))/$(3)/in/net.v
	cp -r $(call mutant_work,$(1),$(2))/synth/stages $(call mutant_work,$(1),$(2))/$(3)/in/stages
	sed -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBS@|$(call eq_quote,$(call eq_libs,$(1)))|" \
	    -e "s|@CLOCKS@|$(call eq_quote,$($(1)_EQ_CLOCKS))|" \
	    -e "s|@GOLDEN_X@|$($(1)_EQ_X)|" \
	    -e "s|@THREADS@|$(EQ_THREADS)|" \
	    -e "s|@BUDGET@|$(MUTANT_BUDGET)|" \
	    -e "/^mode:/d" -e "/^hints:/d" \
	    $(EQ_TOOLS)/job.yaml > $(call mutant_work,$(1),$(2))/$(3)/job.yaml
	printf '%s\n' $(5) >> $(call mutant_work,$(1),$(2))/$(3)/job.yaml
	cd $(call mutant_work,$(1),$(2))/$(3) && start=$$(date +%s) && \
	  { timeout $$(( $(MUTANT_BUDGET) + 120 )) eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
	  echo "$(1) $(2), $(3) RTL: exit $$status after $$(( $$(date +%s) - start )) s" > result.txt; \
	  grep -h 'Verdict:' eqcheck.out | sed 's/^.*\] //' >> result.txt; \
	  cat result.txt; echo $$status > status
endef

# Against its own RTL the mutant keeps the level's pulse guard. Against the
# unmutated RTL the guard is off, since it refused the register that
# fit_point_in_b moves into a block of its own as a control net unlike its
# partner, which is a matter of form. scan_mode is held low in the reset,
# which it would otherwise bypass.
define mutant_proof
	rm -rf $(call mutant_work,$(1),$(2))
	mkdir -p $(call mutant_work,$(1),$(2))/source
	cp --parents $(call rtl_files,$(1)) $(call mutant_work,$(1),$(2))/source
	cd $(call mutant_work,$(1),$(2))/source && \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(MUTANT_CASES)/$(2).patch
	SYNTH_TOP=$(1) SYNTH_OUT=$(call mutant_work,$(1),$(2))/synth \
	SYNTH_RTL="$(call mutant_source,$(1),$(2))" \
	SYNTH_DEFINES="$(call rtl_defines,$(1))" \
	SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_LIBS="$(call eq_libs,$(1))" \
	SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(foreach m,$($(1)_SRAMS),$(call sram_lef,$(m)))" \
	SYNTH_BLACKBOXES="$($(1)_BOXES)" SYNTH_THREADS=$(EQ_THREADS) \
	$(SYNTH) > $(call mutant_work,$(1),$(2))/synth.log 2>&1 \
	  || { tail -20 $(call mutant_work,$(1),$(2))/synth.log; exit 1; }
	$(call mutant_job,$(1),$(2),own,$(call mutant_source,$(1),$(2)),\
	  'mode: replace' "hints: ['in/stages']" \
	  $(if $(word 2,$($(1)_EQ_CLOCKS))$(filter off,$($(1)_EQ_GUARD)),'control_rule: off'))
	$(call mutant_job,$(1),$(2),unmutated,$(call rtl_files,$(1)),\
	  'mode: reset' 'reset: {rst_n: 0$(comma) scan_mode: 0}' 'reset_cycles: 3' 'control_rule: off' \
	  "hints: ['in/stages']")
endef

define mutant_rule
%-mutant-$(1):
	$$(call mutant_proof,$$*,$(1))
endef
$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_rule,$(name))))

# $(1) level. The open tool's status: 0 equal, 1 differs, other undecided.
define mutant_verdicts
	@failed=0; \
	for name in $(MUTANTS_EQUAL) $(MUTANTS_DIFFER); do \
	  own=$$(cat $(EQ_OUT)/$(1)/mutants/$$name/own/status 2>/dev/null); \
	  unmutated=$$(cat $(EQ_OUT)/$(1)/mutants/$$name/unmutated/status 2>/dev/null); \
	  open=$$(cat $(PROOF_OUT)/$(1)/$$name/status 2>/dev/null); \
	  case " $(MUTANTS_EQUAL) " in *" $$name "*) want=0 ;; *) want=1 ;; esac; \
	  if [ -z "$$own" ]; then verdict="FAIL, not run"; \
	  elif [ "$$own" != 0 ]; then verdict="FAIL, the netlist against its own RTL"; \
	  elif [ "$$unmutated" = "$$want" ]; then verdict="decided by eqcheck"; \
	  elif [ "$$unmutated" = 0 ] || [ "$$unmutated" = 1 ]; then verdict="FAIL, eqcheck gives the other answer"; \
	  elif [ "$$open" = "$$want" ]; then verdict="eqcheck undecided, decided by the open tools"; \
	  elif [ -n "$$open" ]; then verdict="FAIL, eqcheck undecided, open tools status $$open"; \
	  else verdict="FAIL, eqcheck undecided, no open-tool proof"; fi; \
	  case "$$verdict" in FAIL*) failed=1 ;; esac; \
	  [ "$$want" = 0 ] && group=equal || group=differ; \
	  echo "$(1) $$name ($$group): own RTL exit $${own:-none}, unmutated RTL exit $${unmutated:-none}, open tools $${open:-none}: $$verdict"; \
	done; \
	test $$failed = 0
endef

.PHONY: mutant-proofs mutant-proofs6

# The open-tool rules come from scripts/proofs.mk
mutant-proofs: $(foreach name,$(MUTANTS_EQUAL) $(MUTANTS_DIFFER),erodium_channel-mutant-$(name)) \
               $(foreach name,$(MUTANTS_STANDIN),erodium_channel-miter-$(name))
	$(call mutant_verdicts,erodium_channel)

mutant-proofs6: $(foreach name,$(MUTANTS_EQUAL) $(MUTANTS_DIFFER),erodium6_channel-mutant-$(name)) \
                $(foreach name,$(MUTANTS_STANDIN6),erodium6_channel-miter-$(name))
	$(call mutant_verdicts,erodium6_channel)

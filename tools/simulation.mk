# ============================================================================
# simulation.mk : testbench runs in the project's simulator
# ============================================================================

# ----------------------------------------------------------------------------
# Files and runs
# ----------------------------------------------------------------------------

bench_field   = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' designs/$(1).json $(2))
bench_tests   = $(patsubst +test=%,%,$(filter +test=%,$(call bench_field,$(1),plusargs))) $($(1)_EXTRA_TESTS)

# The grade's DAC stop case runs beside the design's twelve runs, as sign-off's
# extra bench run
erodium150_top_EXTRA_TESTS     := dac_stop
erodium150_channel_EXTRA_TESTS := dac_stop

# The clk_smp period of the design, as the testbench takes it (8, 6.666).
# Empty unless the first clock is clk_smp.
bench_period  = $(shell python3 -c 'import json,sys; c = json.load(open(sys.argv[1]))["clocks"][0]; print("%g" % c["period_ns"] if c["port"] == "clk_smp" else "")' designs/$(1).json)

# The product's defines as -D options: the design's, then the bench's
bench_defines = $(shell python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); v = dict(d.get("defines") or {}); v.update(d["bench"].get("defines") or {}); print(" ".join(f"-D{k}={x}" for k, x in v.items()))' designs/$(1).json)

BENCH_MODELS  := $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                 $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                 $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_CHECKER := tb/erodium_invariants.sv

# A scratch run writes its logs under BENCH_OUT and can swap any file for a
# copy, given as FILE=COPY pairs in BENCH_REPLACE
BENCH_OUT     ?= build
BENCH_REPLACE ?=

bench_swap    = $(foreach file,$(1),$(or $(patsubst $(file)=%,%,$(filter $(file)=%,$(BENCH_REPLACE))),$(file)))

# ----------------------------------------------------------------------------
# Run loop
# ----------------------------------------------------------------------------

# A run passes only when the simulator exits 0 and the last BENCH line is
# BENCH PASS. The testbench ends with $finish on a mismatch too, and a
# failed assertion can leave BENCH PASS in the log, so both are read.
# A description that can't be read gives no tests or no period, and the
# testbench would then run nothing or fall back to 8 ns, so both must be set.
# $(1) log folder, $(2) design whose tests run at its period, $(3) options and
# files, $(4) tests if not the design's own
define bench_runs
@mkdir -p $(1)
@[ -n "$(or $(4),$(call bench_tests,$(2)))" ] && [ -n "$(call bench_period,$(2))" ] || \
  { echo "FAIL: no tests or clk_smp period in designs/$(2).json"; exit 1; }
@status=0; for test in $(or $(4),$(call bench_tests,$(2))); do \
  $(SIM) -DFUNCTIONAL --timescale 1ns/1ps --top erodium_tb --seed 1 \
    $(3) +test=$$test +period_ns=$(call bench_period,$(2)) > $(1)/$$test.log 2>&1; \
  code=$$?; \
  result=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/$$test.log | tail -n 1); \
  first=$$(grep -m 1 -E '^(FATAL|ERROR)' $(1)/$$test.log); \
  echo "$$test: $${result:-no BENCH line}, exit $$code$${first:+, $$first}"; \
  [ $$code -eq 0 ] && [ "$$result" = "BENCH PASS" ] || status=1; \
done; exit $$status
endef

.PHONY: bench bench-channel bench-gates bench6 bench6-channel bench6-gates bench-tones \
        bench150 bench150-channel bench150-gates bench150-dac-stop-released bench150-tones

# ----------------------------------------------------------------------------
# RTL at both levels
# ----------------------------------------------------------------------------

bench:
	$(call bench_runs,$(BENCH_OUT)/bench,erodium_top,\
	  $(call bench_swap,$(call rtl_files,erodium_top)) $(BENCH_MODELS) \
	  $(call bench_swap,$(call bench_field,erodium_top,files)) $(BENCH_CHECKER))

# The channel's description gives the channel RTL and, as its bench, the
# rest of the top around it
bench-channel:
	$(call bench_runs,$(BENCH_OUT)/bench-channel,erodium_channel,\
	  $(call bench_swap,$(call rtl_files,erodium_channel)) $(BENCH_MODELS) \
	  $(call bench_swap,$(call bench_field,erodium_channel,files)) $(BENCH_CHECKER))

# ----------------------------------------------------------------------------
# Top netlist with the channels as RTL
# ----------------------------------------------------------------------------

# The channels stay RTL under the top's netlist so that the checker can bind
# to their fit and control, which the channel's own netlist has flattened.
# The netlist is read as it stands and is no prerequisite, because this
# target must never start the layout flow. Cells run at zero delay.
bench-gates:
	@[ -f $(TOP_NETLIST) ] || { echo "FAIL bench-gates: no $(TOP_NETLIST)"; exit 1; }
	$(call bench_runs,$(BENCH_OUT)/bench-gates,erodium_top,-nospecify \
	  $(call bench_swap,$(TOP_NETLIST) $(call rtl_files,erodium_channel)) $(BENCH_MODELS) \
	  $(call bench_swap,$(call bench_field,erodium_top,files)) $(BENCH_CHECKER))

# ----------------------------------------------------------------------------
# Six-tone derivative
# ----------------------------------------------------------------------------

# The same runs on the derivative's levels, with its defines from the design
# descriptions. Its cases are those in tests/cases/tones6.
DERIVATIVE_NETLIST ?= build/erodium6_top/final.v

bench6:
	$(call bench_runs,$(BENCH_OUT)/bench6,erodium6_top,$(call bench_defines,erodium6_top) \
	  $(call bench_swap,$(call rtl_files,erodium6_top)) $(BENCH_MODELS) \
	  $(call bench_swap,$(call bench_field,erodium6_top,files)) $(BENCH_CHECKER))

bench6-channel:
	$(call bench_runs,$(BENCH_OUT)/bench6-channel,erodium6_channel,$(call bench_defines,erodium6_channel) \
	  $(call bench_swap,$(call rtl_files,erodium6_channel)) $(BENCH_MODELS) \
	  $(call bench_swap,$(call bench_field,erodium6_channel,files)) $(BENCH_CHECKER))

bench6-gates:
	@[ -f $(DERIVATIVE_NETLIST) ] || { echo "FAIL bench6-gates: no $(DERIVATIVE_NETLIST)"; exit 1; }
	$(call bench_runs,$(BENCH_OUT)/bench6-gates,erodium6_top,-nospecify $(call bench_defines,erodium6_top) \
	  $(call bench_swap,$(DERIVATIVE_NETLIST) $(call rtl_files,erodium6_channel)) $(BENCH_MODELS) \
	  $(call bench_swap,$(call bench_field,erodium6_top,files)) $(BENCH_CHECKER))

# ----------------------------------------------------------------------------
# 150 MHz grade
# ----------------------------------------------------------------------------

# The same runs on the grade's levels, at the period and with the defines of
# their design descriptions
GRADE_NETLIST ?= build/erodium150_top/final.v

bench150:
	$(call bench_runs,$(BENCH_OUT)/bench150,erodium150_top,$(call bench_defines,erodium150_top) \
	  $(call bench_swap,$(call rtl_files,erodium150_top)) $(BENCH_MODELS) \
	  $(call bench_swap,$(call bench_field,erodium150_top,files)) $(BENCH_CHECKER))

bench150-channel:
	$(call bench_runs,$(BENCH_OUT)/bench150-channel,erodium150_channel,$(call bench_defines,erodium150_channel) \
	  $(call bench_swap,$(call rtl_files,erodium150_channel)) $(BENCH_MODELS) \
	  $(call bench_swap,$(call bench_field,erodium150_channel,files)) $(BENCH_CHECKER))

bench150-gates:
	@[ -f $(GRADE_NETLIST) ] || { echo "FAIL bench150-gates: no $(GRADE_NETLIST)"; exit 1; }
	$(call bench_runs,$(BENCH_OUT)/bench150-gates,erodium150_top,-nospecify $(call bench_defines,erodium150_top) \
	  $(call bench_swap,$(GRADE_NETLIST) $(call rtl_files,erodium150_channel)) $(BENCH_MODELS) \
	  $(call bench_swap,$(call bench_field,erodium150_top,files)) $(BENCH_CHECKER))

# The released top's RTL, without the grade's defines, on the dac_stop case
# at the grade's period. Its stop at a sample reset raises dac_clk 13.3 ns
# after dac_load falls, so the run must fail, and only on the DAC setup
# check. A pass here means that the case no longer meets that divider state.
DAC_STOP_LOG := $(BENCH_OUT)/bench150-dac-stop-released/dac_stop.log

bench150-dac-stop-released:
	@mkdir -p $(dir $(DAC_STOP_LOG))
	@[ -n "$(call bench_period,erodium150_top)" ] || \
	  { echo "FAIL: no clk_smp period in designs/erodium150_top.json"; exit 1; }
	@$(SIM) -DFUNCTIONAL --timescale 1ns/1ps --top erodium_tb --seed 1 \
	  $(call bench_swap,$(call rtl_files,erodium_top)) $(BENCH_MODELS) \
	  $(call bench_swap,$(call bench_field,erodium_top,files)) $(BENCH_CHECKER) \
	  +test=dac_stop +period_ns=$(call bench_period,erodium150_top) > $(DAC_STOP_LOG) 2>&1; \
	code=$$?; \
	result=$$(grep -E '^BENCH (PASS|FAIL)' $(DAC_STOP_LOG) | tail -n 1); \
	setup=$$(grep -c '^MISMATCH .*DAC setup: ' $(DAC_STOP_LOG)); \
	other=$$(grep '^MISMATCH' $(DAC_STOP_LOG) | grep -vc 'DAC setup: '); \
	echo "dac_stop, released RTL: $${result:-no BENCH line}, exit $$code, $$setup DAC setup and $$other other mismatches"; \
	[ "$$result" = "BENCH FAIL" ] && [ $$setup -gt 0 ] && [ $$other -eq 0 ] || \
	  { echo "FAIL bench150-dac-stop-released: expected a fail on the DAC setup check alone"; exit 1; }

# ----------------------------------------------------------------------------
# Size runs
# ----------------------------------------------------------------------------

# Top RTL at the other sizes that the package accepts, each run on its cases
# in tests/cases/tonesN. Every size runs, and the target fails if one does.
SIZE_TONES := 3 5 7

bench-tones:
	@status=0; for tones in $(SIZE_TONES); do \
	  echo "TONES = $$tones"; \
	  $(MAKE) --no-print-directory bench-tones$$tones || status=1; \
	done; exit $$status

bench-tones%:
	$(call bench_runs,$(BENCH_OUT)/bench-tones$*,erodium_top,-DERODIUM_TONES=$* \
	  $(call bench_swap,$(call rtl_files,erodium_top)) $(BENCH_MODELS) \
	  $(call bench_swap,$(call bench_field,erodium_top,files)) $(BENCH_CHECKER))

# The same sizes on the grade's RTL at its own period, where bus accesses
# take more clk_smp cycles against the fit's budget
bench150-tones:
	@status=0; for tones in $(SIZE_TONES); do \
	  echo "TONES = $$tones"; \
	  $(MAKE) --no-print-directory bench150-tones$$tones || status=1; \
	done; exit $$status

bench150-tones%:
	$(call bench_runs,$(BENCH_OUT)/bench150-tones$*,erodium150_top,$(call bench_defines,erodium150_top) -DERODIUM_TONES=$* \
	  $(call bench_swap,$(call rtl_files,erodium150_top)) $(BENCH_MODELS) \
	  $(call bench_swap,$(call bench_field,erodium150_top,files)) $(BENCH_CHECKER))

# ----------------------------------------------------------------------------
# Channel register port
# ----------------------------------------------------------------------------

.PHONY: bench-channel-port bench6-channel-port bench150-channel-port

# The channel RTL alone under its own testbench, which drives the register
# port at the pins and needs no cases. One run, judged as in bench_runs.
PORT_BENCH := tb/erodium_channel_tb.sv

# $(1) log folder, $(2) channel design
define port_run
@mkdir -p $(1)
@[ -n "$(call bench_period,$(2))" ] || { echo "FAIL: no clk_smp period in designs/$(2).json"; exit 1; }
@$(SIM) -DFUNCTIONAL --timescale 1ns/1ps --top erodium_channel_tb --seed 1 $(call bench_defines,$(2)) \
  $(call bench_swap,$(call rtl_files,$(2))) $(BENCH_MODELS) $(call bench_swap,$(PORT_BENCH)) $(BENCH_CHECKER) \
  +period_ns=$(call bench_period,$(2)) > $(1)/port.log 2>&1; \
code=$$?; \
result=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/port.log | tail -n 1); \
first=$$(grep -m 1 -E '^(FATAL|ERROR)' $(1)/port.log); \
echo "port: $${result:-no BENCH line}, exit $$code$${first:+, $$first}"; \
[ $$code -eq 0 ] && [ "$$result" = "BENCH PASS" ]
endef

bench-channel-port:
	$(call port_run,$(BENCH_OUT)/bench-channel-port,erodium_channel)

bench6-channel-port:
	$(call port_run,$(BENCH_OUT)/bench6-channel-port,erodium6_channel)

bench150-channel-port:
	$(call port_run,$(BENCH_OUT)/bench150-channel-port,erodium150_channel)

# ----------------------------------------------------------------------------
# Two-cycle result read at 150 MHz, on a bad input
# ----------------------------------------------------------------------------

.PHONY: bench150-read-bad

# The grade's RTL with a result buffer that reads a bank again in the cycle
# after its read edge, at the grade's clk_smp period. The run must stop on
# the buffer's dout_multicycle_path assertion. The target fails when the run
# passes or ends for any other reason.
READ_BAD_OUT    = $(BENCH_OUT)/bench150-read-bad
READ_BAD_COPY   = $(READ_BAD_OUT)/erodium_result_buffer.sv
READ_BAD_TEST  ?= smoke
READ_BAD_PERIOD = $(shell python3 -c 'import json,sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_smp"))' designs/erodium150_top.json)

bench150-read-bad:
	@mkdir -p $(READ_BAD_OUT)
	@python3 scripts/result_read_bad.py rtl/erodium_result_buffer.sv $(READ_BAD_COPY)
	@$(SIM) -DFUNCTIONAL --timescale 1ns/1ps --top erodium_tb --seed 1 $(call bench_defines,erodium150_top) \
	  $(patsubst rtl/erodium_result_buffer.sv,$(READ_BAD_COPY),$(call rtl_files,erodium150_top)) $(BENCH_MODELS) \
	  $(call bench_field,erodium150_top,files) $(BENCH_CHECKER) \
	  +test=$(READ_BAD_TEST) +period_ns=$(READ_BAD_PERIOD) > $(READ_BAD_OUT)/$(READ_BAD_TEST).log 2>&1; \
	code=$$?; \
	first=$$(grep -m 1 -E '^(FATAL|ERROR)' $(READ_BAD_OUT)/$(READ_BAD_TEST).log); \
	if [ $$code -ne 0 ] && grep -q 'dout_multicycle_path' $(READ_BAD_OUT)/$(READ_BAD_TEST).log; then \
	  echo "bench150-read-bad: failed as expected, exit $$code, $$first"; \
	else \
	  echo "FAIL bench150-read-bad: the bad result buffer was not stopped by dout_multicycle_path (exit $$code$${first:+, $$first})"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Port faults mended by ERODIUM_PORT_FIX
# ----------------------------------------------------------------------------

.PHONY: bench-port-fix bench-port-fix-level bench-port-fix-released bench-port-fix-released-run

# A design's defines without ERODIUM_PORT_FIX, which the grade's design
# descriptions set, so that a run without the mends is one
released_defines = $(filter-out -DERODIUM_PORT_FIX%,$(call bench_defines,$(1)))

# Three cases on each product's top RTL at its own period, with the request
# order checker beside the testbench's own
PORT_FIX_TESTS   := settle_codes walk_close late_shift
PORT_FIX_LEVELS  := erodium_top erodium6_top erodium150_top
PORT_FIX_CHECKER := tb/erodium_request_order.sv

port_fix_files = $(call released_defines,$(1)) $(call bench_swap,$(call rtl_files,$(1))) $(BENCH_MODELS) \
                 $(call bench_swap,$(call bench_field,$(1),files)) $(BENCH_CHECKER) $(PORT_FIX_CHECKER)

# With the mends every run must pass. Every level runs, and the target fails
# if one does.
bench-port-fix:
	@status=0; for level in $(PORT_FIX_LEVELS); do \
	  echo "$$level, ERODIUM_PORT_FIX"; \
	  $(MAKE) --no-print-directory PORT_FIX_LEVEL=$$level bench-port-fix-level || status=1; \
	done; exit $$status

bench-port-fix-level:
	$(call bench_runs,$(BENCH_OUT)/bench-port-fix/$(PORT_FIX_LEVEL),$(PORT_FIX_LEVEL),\
	  -DERODIUM_PORT_FIX=1 $(call port_fix_files,$(PORT_FIX_LEVEL)),$(PORT_FIX_TESTS))

# The RTL as released, without the mends. Each run must fail and show its
# own fault: EARLY in a CH_STATUS read for settle_codes, the checker's stop
# for walk_close and a wrong result entry for late_shift. The target fails
# when any run passes or fails for another reason alone.
PORT_FIX_FAULT_settle_codes := ^MISMATCH .*read of 0000[1-4]010 gave [0-9a-f]{5}[13579bdf][0-9a-f]{2},
PORT_FIX_FAULT_walk_close   := requested in a sweep before the earlier words
PORT_FIX_FAULT_late_shift   := ^MISMATCH .*result entry

PORT_FIX_RELEASED_LOG = $(BENCH_OUT)/bench-port-fix-released/$(PORT_FIX_LEVEL)/$(PORT_FIX_TEST).log

bench-port-fix-released:
	@status=0; for level in $(PORT_FIX_LEVELS); do \
	  for test in $(PORT_FIX_TESTS); do \
	    $(MAKE) --no-print-directory PORT_FIX_LEVEL=$$level PORT_FIX_TEST=$$test \
	      bench-port-fix-released-run || status=1; \
	  done; \
	done; exit $$status

bench-port-fix-released-run:
	@mkdir -p $(dir $(PORT_FIX_RELEASED_LOG))
	@[ -n "$(call bench_period,$(PORT_FIX_LEVEL))" ] && [ -n '$(PORT_FIX_FAULT_$(PORT_FIX_TEST))' ] || \
	  { echo "FAIL: no clk_smp period in designs/$(PORT_FIX_LEVEL).json or no fault text for $(PORT_FIX_TEST)"; exit 1; }
	@$(SIM) -DFUNCTIONAL --timescale 1ns/1ps --top erodium_tb --seed 1 $(call port_fix_files,$(PORT_FIX_LEVEL)) \
	  +test=$(PORT_FIX_TEST) +period_ns=$(call bench_period,$(PORT_FIX_LEVEL)) > $(PORT_FIX_RELEASED_LOG) 2>&1; \
	code=$$?; \
	result=$$(grep -E '^BENCH (PASS|FAIL)' $(PORT_FIX_RELEASED_LOG) | tail -n 1); \
	seen=$$(grep -cE '$(PORT_FIX_FAULT_$(PORT_FIX_TEST))' $(PORT_FIX_RELEASED_LOG)); \
	echo "$(PORT_FIX_LEVEL) $(PORT_FIX_TEST), released RTL: $${result:-no BENCH line}, exit $$code, $$seen lines of its fault"; \
	{ [ $$code -ne 0 ] || [ "$$result" != "BENCH PASS" ]; } && [ $$seen -gt 0 ] || \
	  { echo "FAIL bench-port-fix-released: $(PORT_FIX_TEST) on $(PORT_FIX_LEVEL) did not fail on its fault"; exit 1; }

# ----------------------------------------------------------------------------
# Reset faults at the ports, mended and released
# ----------------------------------------------------------------------------

.PHONY: bench-port-resets bench-port-resets-released

# Two testbenches at each size: GATE_CODE and DAC_WRITE writes cut by
# hresetn (bridge_reset), and the DAC port through the power-up reset from
# random two-state starts (dac_power_up). bench-port-resets runs them on the
# RTL with ERODIUM_PORT_FIX and must pass. bench-port-resets-released runs them
# on the released RTL and passes only where each run fails on its own check.
#
# The power-up testbench draws a new state of the whole top before each
# start. Start k of a run with seed S takes the simulator's draw S + k, so
# the runs of one size take seeds PORT_STARTS + 1 apart and never repeat a
# start. Each run also begins with the targeted stuck start.
PORT_OUT      = $(BENCH_OUT)/port-fix
PORT_DESIGNS := erodium_top erodium6_top erodium150_top
PORT_STARTS  ?= 6000
PORT_RUNS    ?= 4
PORT_JOBS    ?= 4

design_module = $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' designs/$(1).json)

PORT_MENDED_LOGS   = $(foreach design,$(PORT_DESIGNS),$(PORT_OUT)/mended/$(design)/bridge_reset.log \
                       $(foreach run,$(shell seq 1 $(PORT_RUNS)),$(PORT_OUT)/mended/$(design)/dac_power_up-$(run).log))
PORT_RELEASED_LOGS = $(foreach design,$(PORT_DESIGNS),$(PORT_OUT)/released/$(design)/bridge_reset.log \
                       $(PORT_OUT)/released/$(design)/dac_power_up-1.log)

# $(1) mended or released, $(2) design, $(3) bridge_reset or dac_power_up-RUN.
# The exit code is appended to the log, which the judging step reads.
port_fix_define = $(if $(filter mended,$(1)),-DERODIUM_PORT_FIX)
port_run_bridge = $(SIM) -DFUNCTIONAL --timescale 1ns/1ps --top bridge_reset_tb --seed 1 \
  $(call released_defines,$(2)) $(call port_fix_define,$(1)) $(call rtl_files,$(2)) $(BENCH_MODELS) \
  tb/bridge_reset_tb.sv +period_ns=$(call bench_period,$(2))
port_run_power = seed=$$(( 1 + ($(4) - 1) * ($(PORT_STARTS) + 1) )); \
  $(SIM) -DFUNCTIONAL --timescale 1ns/1ps --top dac_power_up_tb --seed $$seed \
  --two-state=random:$$seed --two-state-module $(call design_module,$(2)) --two-state-untimed \
  '-DDRAW_RANDOM_STATE=$$poppy_redraw' \
  $(call released_defines,$(2)) $(call port_fix_define,$(1)) $(call rtl_files,$(2)) $(BENCH_MODELS) \
  tb/dac_power_up_tb.sv +period_ns=$(call bench_period,$(2)) +starts=$(PORT_STARTS)

port_log_parts = $(subst /, ,$(patsubst $(PORT_OUT)/%.log,%,$(1)))

$(PORT_OUT)/%.log: FORCE
	@mkdir -p $(@D)
	@[ -n "$(call bench_period,$(word 2,$(call port_log_parts,$@)))" ] || \
	  { echo "FAIL: no clk_smp period in designs/$(word 2,$(call port_log_parts,$@)).json" > $@; exit 0; }
	@$(if $(filter bridge_reset,$(word 3,$(call port_log_parts,$@))),\
	  $(call port_run_bridge,$(word 1,$(call port_log_parts,$@)),$(word 2,$(call port_log_parts,$@))),\
	  $(call port_run_power,$(word 1,$(call port_log_parts,$@)),$(word 2,$(call port_log_parts,$@)),,$(lastword $(subst -, ,$(word 3,$(call port_log_parts,$@)))))) \
	  > $@ 2>&1; echo "EXIT $$?" >> $@

# One line a run: the BENCH line, the exit code and the testbench's summary
define port_judge_line
result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
code=$$(sed -n 's/^EXIT //p' $$log); \
summary=$$(grep -E '^(BRIDGE|POWER-UP) ' $$log | tr '\n' ' '); \
echo "$$log: $${result:-no BENCH line}, exit $${code:-none}; $$summary"
endef

bench-port-resets:
	@$(MAKE) --no-print-directory -j $(PORT_JOBS) $(PORT_MENDED_LOGS)
	@status=0; for log in $(PORT_MENDED_LOGS); do \
	  $(port_judge_line); \
	  [ "$$code" = 0 ] && [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "PASS bench-port-resets" || echo "FAIL bench-port-resets"; exit $$status

# The bridge run must fail on accesses that differ from the request alone,
# and the power-up run on its targeted start and on at least one random one
bench-port-resets-released:
	@$(MAKE) --no-print-directory -j $(PORT_JOBS) $(PORT_RELEASED_LOGS)
	@status=0; for log in $(PORT_RELEASED_LOGS); do \
	  $(port_judge_line); \
	  [ "$$code" = 0 ] && [ "$$result" = "BENCH FAIL" ] || { status=1; continue; }; \
	  case $$log in \
	    */bridge_reset.log) \
	      set -- $$(sed -n 's/^BRIDGE mismatches \([0-9]*\), accesses not requested \([0-9]*\)$$/\1 \2/p' $$log); \
	      [ -n "$$2" ] && [ "$$2" -gt 0 ] && [ "$$2" -eq "$$1" ] || status=1 ;; \
	    *) \
	      random=$$(sed -n 's/^POWER-UP random starts [0-9]* failed \([0-9]*\),.*/\1/p' $$log); \
	      grep -q '^POWER-UP .*targeted start failed' $$log && [ -n "$$random" ] && [ "$$random" -gt 0 ] || status=1 ;; \
	  esac; \
	done; \
	[ $$status -eq 0 ] && echo "PASS bench-port-resets-released: every run failed on its check" || \
	  { echo "FAIL bench-port-resets-released: a run passed or failed otherwise"; exit 1; }

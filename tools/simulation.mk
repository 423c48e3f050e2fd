# ============================================================================
# simulation.mk : testbench runs in the project's simulator
# ============================================================================

# The eight runs of the top-level testbench in four states, with the kit's
# SRAM and cell models. A run passes only on its last line BENCH PASS,
# because the simulator's exit code does not follow the bench's verdict.
BENCH_TESTS  := smoke workload shots fit sweep reset_smp reset_ahb bus
BENCH_MODELS := $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: bench

bench:
	@mkdir -p build/bench
	@status=0; for test in $(BENCH_TESTS); do \
	  $(SIM) -DFUNCTIONAL --timescale 1ns/1ps --top erodium_tb --seed 1 \
	    $(call rtl_files,erodium_top) $(BENCH_MODELS) tb/erodium_tb.sv \
	    +test=$$test +period_ns=8 > build/bench/$$test.log 2>&1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' build/bench/$$test.log | tail -n 1); \
	  echo "$$test: $${result:-no BENCH line}"; \
	  test "$$result" = "BENCH PASS" || status=1; \
	done; exit $$status

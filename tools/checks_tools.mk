# ============================================================================
# checks_tools.mk : tool commands of the own checks
# ============================================================================

# ----------------------------------------------------------------------------
# Simulator: poppy
# ----------------------------------------------------------------------------

# Netlists run in four states from X with the kit's cell models, without
# their specify blocks, so that the cells are zero-delay
SCAN_SIM_THREADS ?= 4
SCAN_SIM          = $(SIM) --top scan_shift_tb --timescale 1ns/1ps --threads $(SCAN_SIM_THREADS) -nospecify
XCHECK_SIM        = $(SIM) --top xcheck_reset_tb --timescale 1ns/1ps --threads $(SCAN_SIM_THREADS)

export SCAN_SIM XCHECK_SIM

# ----------------------------------------------------------------------------
# Flat timing sessions: laypnr
# ----------------------------------------------------------------------------

# One session a mode and corner, each with the threads of the layout flow
FLAT_STA = $(PNR)

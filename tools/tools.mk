# ============================================================================
# tools.mk : tool commands, options and PDK views
# ============================================================================

# ----------------------------------------------------------------------------
# PDK views
# ----------------------------------------------------------------------------

# The cells' views are the flow platform's copies, which sign-off reads too;
# the SRAM views come from the PDK
PDK_ROOT    ?= /opt/pdk
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TECH_LEF    := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF    := $(PLATFORM)/lef/sg13g2_stdcell.lef
SLOW_LIB    := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TYP_LIB     := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
FAST_LIB    := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
WIRE_RC     := $(PLATFORM)/setRC.tcl
RC_RULES    := $(PLATFORM)/rcx_patterns.rules

# The SRAM views are named by macro and corner
sram_lef     = $(SRAM_VIEWS)/lef/$(1).lef
sram_lib     = $(SRAM_VIEWS)/lib/$(1)_$(2).lib
sram_gds     = $(SRAM_VIEWS)/gds/$(1).gds

# Layouts of the cells, and the platform's KLayout technology and colours
CELL_GDS       := $(PLATFORM)/gds/sg13g2_stdcell.gds
LAYOUT_TECH    := $(PLATFORM)/sg13g2.lyt
LAYOUT_COLOURS := $(PLATFORM)/sg13g2.lyp

export TECH_LEF CELL_LEF SLOW_LIB TYP_LIB FAST_LIB SRAM_VIEWS WIRE_RC RC_RULES

# ----------------------------------------------------------------------------
# Synthesis: gatesyn
# ----------------------------------------------------------------------------

SYNTH_THREADS ?= 8
SYNTH          = gatesyn tools/synth.tcl

export SYNTH_THREADS

# ----------------------------------------------------------------------------
# Place and route: laypnr
# ----------------------------------------------------------------------------

PNR_THREADS ?= 8
PNR          = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)
PNR_HOOKS   := tools/pnr_hooks.tcl

export PNR_HOOKS

# ----------------------------------------------------------------------------
# Simulation and equivalence: poppy and eqcheck
# ----------------------------------------------------------------------------

SIM          = poppy sim
EQUIV        = eqcheck

# ----------------------------------------------------------------------------
# Versions, for the run records
# ----------------------------------------------------------------------------

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

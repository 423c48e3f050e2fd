# ============================================================================
# erodium6_top.floorplan.tcl : six-tone derivative, die, channel row, SRAM band and pins
# ============================================================================

# The derivative lays out its top as release 1.x does; its sizes, pitches
# and pin spans are in its own settings
source flow/erodium_top.floorplan.tcl

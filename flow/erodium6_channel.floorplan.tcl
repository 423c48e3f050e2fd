# ============================================================================
# erodium6_channel.floorplan.tcl : six-tone derivative, channel outline, SRAM column and pins
# ============================================================================

# The derivative lays out its channel as release 1.x does; its sizes, pitches
# and pin spans are in its own settings
source flow/erodium_channel.floorplan.tcl

# ============================================================================
# erodium150_top.floorplan.tcl : 150 MHz grade, die, channel row, SRAM band and pins
# ============================================================================

# The grade lays out its top as release 1.x does; its sizes, pitches and
# pin spans are in its own settings
source flow/erodium_top.floorplan.tcl

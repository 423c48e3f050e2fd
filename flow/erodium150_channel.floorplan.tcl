# ============================================================================
# erodium150_channel.floorplan.tcl : 150 MHz grade, channel outline, SRAM column and pins
# ============================================================================

# The grade lays out its channel as release 1.x does; its sizes, pitches and
# pin spans are in its own settings
source flow/erodium_channel.floorplan.tcl

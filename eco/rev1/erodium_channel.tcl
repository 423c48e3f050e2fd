# ============================================================================
# erodium_channel.tcl : release 1.4 channel change, METAL_REV to 1
# ============================================================================

set revision_bits {0}
set connections   {}

# ============================================================================
# erodium6_channel.tcl : release 2.3 channel change, METAL_REV to 1
# ============================================================================

# The pin of the TIEHI beside bit 0's TIELO is shut in by wiring that the
# change must keep, as are those of spare sets s25, s20 and s21, which lie
# nearer the bit's read gate. Bit 0 takes the TIEHI of set s26, 227 um away.
set revision_bits {0}
set revision_high {0 spare_s26_tiehi}
set connections   {}

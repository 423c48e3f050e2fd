# ============================================================================
# erodium_channel.tcl : release 1.4 channel change, METAL_REV to 1
# ============================================================================

# The base reads METAL_REV in CH_INFO bits 7:4, where the interface has it in
# bits 11:8. Bit 0's pair joins its TIEHI, whose net is taken to bit 8 of the
# read-data register, and the gate that read the bit for bit 4 takes the low
# net of spare set s19, so that bit 4 reads 0. Set s20 lies nearer, but the
# output pin of its MUX2 is shut in by wiring that the change must keep.
#
# Nets of the release 1.3 channel, found by simulating its final netlist
#   _41007_/A2           read of METAL_REV bit 0 into bit 4
#   _26465_              METAL_REV bit 0's TIEHI, which drives nothing
#   _14620_ and _00342_  together the select under which METAL_REV bit 0
#                        reaches the read-data register
#   _14795_              read data bit 8 into the read-data register
set revision_bits {}
set set_name      spare_s19
set read_register {u_regs.reg_rdata\[8\]$_DFFE_PP0P_}

set connections [list \
  [list _41007_              A2 ${set_name}_low] \
  [list ${set_name}_nand2_0  A  _14620_] \
  [list ${set_name}_nand2_0  B  _00342_] \
  [list ${set_name}_nand2_0  Y  eco_info_select_n] \
  [list ${set_name}_mux2     S  eco_info_select_n] \
  [list ${set_name}_mux2     A0 _26465_] \
  [list ${set_name}_mux2     A1 _14795_] \
  [list ${set_name}_mux2     X  eco_read_bit8] \
  [list $read_register       D  eco_read_bit8]]

# ============================================================================
# erodium6_channel.tcl : release 2.3 channel change, METAL_REV to 1
# ============================================================================

# The base reads METAL_REV in CH_INFO bits 7:4, where the interface has it in
# bits 11:8. Bit 0 is taken high to bit 8 of the read-data register, and the
# gate that read the bit for bit 4 takes the low net of spare set s26, so
# that bit 4 reads 0. The pin of bit 0's own TIEHI is shut in by wiring that
# the change must keep, so the bit is joined to the TIEHI of set s26.
#
# Nets of the release 2.2 channel, found by simulating its final netlist
#   _54684_/A2           read of METAL_REV bit 0 into bit 4
#   _19610_ and _01009_  both low under exactly the select under which
#                        METAL_REV bit 0 reaches the read-data register
#   _20192_              read data bit 8 into the read-data register
set revision_bits   {}
set revision_joints {0 spare_s26_tiehi}
set set_name        spare_s26
set read_register   {u_regs.reg_rdata\[8\]$_DFFE_PP0P_}

set connections [list \
  [list _54684_              A2   ${set_name}_low] \
  [list ${set_name}_nor2_0   A    _19610_] \
  [list ${set_name}_nor2_0   B    _01009_] \
  [list ${set_name}_nor2_0   Y    eco_info_select] \
  [list ${set_name}_tiehi    L_HI eco_metal_rev_bit0] \
  [list ${set_name}_mux2     S    eco_info_select] \
  [list ${set_name}_mux2     A0   _20192_] \
  [list ${set_name}_mux2     A1   eco_metal_rev_bit0] \
  [list ${set_name}_mux2     X    eco_read_bit8] \
  [list $read_register       D    eco_read_bit8]]

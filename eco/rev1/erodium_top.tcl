# ============================================================================
# erodium_top.tcl : release 1.4 top change, DAC_WRITE_REFUSED and METAL_REV
# ============================================================================

set revision_bits {0}

# Nets of the release 1.3 top, found by simulating its final netlist
#   _14028_   refused DAC_WRITE (the bridge's bus error)
#   _05898_   STATUS write strobe, which clears the overflow bits
#   _02953_   word address of STATUS
#   _02995_   top window with no wait pending
#   _03336_   read data bit 4 into the read-data register
#
# The gates come from set s17, nearest the register block. Its flip-flop's
# Q pin can be reached only by moving a neighbour's wiring, which the change
# must keep, so the flag takes the flip-flop of set s05, 5.7 um below the
# register block.
set flop  spare_s05
set gates spare_s17
set write_data_4  {u_bus_bridge.bus_wdata\[4\]}
set read_register {u_bus_bridge.response_data\[4\]$_DFF_P_}

set connections [list \
  [list ${gates}_nand2_0 A  _05898_] \
  [list ${gates}_nand2_0 B  $write_data_4] \
  [list ${gates}_nand2_0 Y  eco_clear_n] \
  [list ${gates}_a21oi   A1 eco_refused_flag] \
  [list ${gates}_a21oi   A2 eco_clear_n] \
  [list ${gates}_a21oi   B1 _14028_] \
  [list ${gates}_a21oi   Y  eco_refused_next_n] \
  [list ${gates}_inv_0   A  eco_refused_next_n] \
  [list ${gates}_inv_0   Y  eco_refused_next] \
  [list ${flop}_dff      D  eco_refused_next] \
  [list ${flop}_dff      Q  eco_refused_flag] \
  [list ${gates}_nand2_1 A  _02953_] \
  [list ${gates}_nand2_1 B  _02995_] \
  [list ${gates}_nand2_1 Y  eco_status_select_n] \
  [list ${gates}_mux2    S  eco_status_select_n] \
  [list ${gates}_mux2    A0 eco_refused_flag] \
  [list ${gates}_mux2    A1 _03336_] \
  [list ${gates}_mux2    X  eco_read_bit4] \
  [list $read_register   D  eco_read_bit4]]

# ============================================================================
# erodium6_top.tcl : release 2.3 top change, DAC_WRITE_REFUSED and METAL_REV
# ============================================================================

set revision_bits {0}

# Nets of the release 2.2 top, found by simulating its final netlist
#   _01443_   DAC_WRITE access, refused or not
#   _01429_   write data bits 20:16 below 24, a sensor's address
#   _06317_   STATUS write strobe, which clears the overflow bits
#   _02683_   word address of STATUS
#   _01396_   top window with no wait pending
#   _02833_   read data bit 4 into the read-data register
#
# At 24 sensors no net carries the refusal alone, and the sensor-address
# test arrives late, so the next state is built in two levels from it:
# flag_d = O21AI(~flag, clear, NAND2(access, sensor)). The read-data register
# stands 1.1 mm from the register block, so the select and the MUX2 come
# from set s39 beside it, where the MUX2 drives a short wire, and the flag
# and the select's inputs travel to them. The
# sensor-address test has a weak driver, so its NAND2 is taken from set s14
# beside that driver rather than loading it with 200 um more wire.
set flop  spare_s13
set gates spare_s13
set sensor spare_s14
set read  spare_s39
set write_data_4  {u_bus_bridge.bus_wdata\[4\]}
set read_register {u_bus_bridge.response_data\[4\]$_DFF_P_}

set connections [list \
  [list ${gates}_nand2_0 A  _06317_] \
  [list ${gates}_nand2_0 B  $write_data_4] \
  [list ${gates}_nand2_0 Y  eco_clear_n] \
  [list ${gates}_inv_0   A  eco_clear_n] \
  [list ${gates}_inv_0   Y  eco_clear] \
  [list ${sensor}_nand2_1 A  _01443_] \
  [list ${sensor}_nand2_1 B  _01429_] \
  [list ${sensor}_nand2_1 Y  eco_refused_n] \
  [list ${gates}_inv_1   A  eco_refused_flag] \
  [list ${gates}_inv_1   Y  eco_refused_flag_n] \
  [list ${gates}_o21ai   A1 eco_refused_flag_n] \
  [list ${gates}_o21ai   A2 eco_clear] \
  [list ${gates}_o21ai   B1 eco_refused_n] \
  [list ${gates}_o21ai   Y  eco_refused_next] \
  [list ${flop}_dff      D  eco_refused_next] \
  [list ${flop}_dff      Q  eco_refused_flag] \
  [list ${read}_a21oi    A1 _02683_] \
  [list ${read}_a21oi    A2 _01396_] \
  [list ${read}_a21oi    Y  eco_status_select_n] \
  [list ${read}_mux2     S  eco_status_select_n] \
  [list ${read}_mux2     A0 eco_refused_flag] \
  [list ${read}_mux2     A1 _02833_] \
  [list ${read}_mux2     X  eco_read_bit4] \
  [list $read_register   D  eco_read_bit4]]

# ============================================================================
# erodium150_top.func.sdc : top level at 150 MHz, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan off, so every clock mux passes its own clock
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_smp -period 6.666  [get_ports clk_smp]
create_clock -name hclk    -period 20.000 [get_ports hclk]

# The divider is a two-flop Johnson counter on the clk_smp tree. clk_dac is
# declared on its clock mux after the counter flop, since the tree builder
# stops at a clock on a flop's own output.
set dac_mux [get_pins u_clocks.u_mux_dac.u_mux/X]
create_generated_clock -name clk_dac -source [get_ports clk_smp] -edges {3 7 11} $dac_mux

# The forwarded clock comes from the counter's other flop, which rises one
# clk_smp period ahead of clk_dac, so each DAC word changes 6.666 ns after
# the DAC samples
create_generated_clock -name dac_clk -source [get_ports clk_smp] -edges {1 5 9} [get_ports dac_clk]

set_clock_uncertainty -setup 0.200 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.800 [get_clocks {clk_dac dac_clk}]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports dac_*]

# ----------------------------------------------------------------------------
# ADC inputs, south edge
# ----------------------------------------------------------------------------

# Valid 0.6 to 3.0 ns after clk_smp at this pin
set_input_delay -clock clk_smp -max 3.000 [get_ports adc*]
set_input_delay -clock clk_smp -min 0.600 [get_ports adc*]

# ----------------------------------------------------------------------------
# Pulse sequencer, east edge
# ----------------------------------------------------------------------------

set sample_registers [at_mean_arrival clk_smp]

set_input_delay  {*}$sample_registers -max 3.600 [get_ports {seq_shot_start* seq_shot_end*}]
set_input_delay  {*}$sample_registers -min 0.000 [get_ports {seq_shot_start* seq_shot_end*}]
set_output_delay {*}$sample_registers -max 3.600 [get_ports {seq_outcome*}]
set_output_delay {*}$sample_registers -min 0.000 [get_ports {seq_outcome*}]

# ----------------------------------------------------------------------------
# Bias DACs, east edge
# ----------------------------------------------------------------------------

# 14 ns setup and 2 ns hold at the forwarded clock's pin
set_output_delay -clock dac_clk -max 14.000 [get_ports {dac_data* dac_addr* dac_load}]
set_output_delay -clock dac_clk -min -2.000 [get_ports {dac_data* dac_addr* dac_load}]

# ----------------------------------------------------------------------------
# AHB-Lite slave, north edge
# ----------------------------------------------------------------------------

set bus_registers [at_mean_arrival hclk]

set ahb_inputs  [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]

set_input_delay  {*}$bus_registers -max 10.000 $ahb_inputs
set_input_delay  {*}$bus_registers -min  0.000 $ahb_inputs
set_output_delay {*}$bus_registers -max 10.000 $ahb_outputs
set_output_delay {*}$bus_registers -min  0.000 $ahb_outputs

# ----------------------------------------------------------------------------
# Scan ports, held idle
# ----------------------------------------------------------------------------

# Half the period, the least that the port rule takes
set_input_delay  {*}$sample_registers -max 3.333 [get_ports scan_in*]
set_input_delay  {*}$sample_registers -min 0.000 [get_ports scan_in*]
set_output_delay {*}$sample_registers -max 3.333 [get_ports scan_out*]
set_output_delay {*}$sample_registers -min 0.000 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Result-buffer reads
# ----------------------------------------------------------------------------

# Each bank's data register loads two edges after the macro's read edge, and
# the bank is not read in the cycle between, so A_DOUT holds for two periods.
# The RTL assertion dout_multicycle_path in erodium_result_buffer holds both
# in every bench run.

# Bank 0: two periods from A_DOUT to its data register
set_multicycle_path -setup 2 -through [get_pins u_result_buffer.u_result_bank_0.u_memory/A_DOUT*] \
  -to [get_cells u_result_buffer.g_bank_data?0?.data*]
# Bank 0's data register samples the launch edge's A_DOUT at hold
set_multicycle_path -hold 1 -through [get_pins u_result_buffer.u_result_bank_0.u_memory/A_DOUT*] \
  -to [get_cells u_result_buffer.g_bank_data?0?.data*]
# Bank 1: two periods from A_DOUT to its data register
set_multicycle_path -setup 2 -through [get_pins u_result_buffer.u_result_bank_1.u_memory/A_DOUT*] \
  -to [get_cells u_result_buffer.g_bank_data?1?.data*]
# Bank 1's data register samples the launch edge's A_DOUT at hold
set_multicycle_path -hold 1 -through [get_pins u_result_buffer.u_result_bank_1.u_memory/A_DOUT*] \
  -to [get_cells u_result_buffer.g_bank_data?1?.data*]
# Bank 2: two periods from A_DOUT to its data register
set_multicycle_path -setup 2 -through [get_pins u_result_buffer.u_result_bank_2.u_memory/A_DOUT*] \
  -to [get_cells u_result_buffer.g_bank_data?2?.data*]
# Bank 2's data register samples the launch edge's A_DOUT at hold
set_multicycle_path -hold 1 -through [get_pins u_result_buffer.u_result_bank_2.u_memory/A_DOUT*] \
  -to [get_cells u_result_buffer.g_bank_data?2?.data*]
# Bank 3: two periods from A_DOUT to its data register
set_multicycle_path -setup 2 -through [get_pins u_result_buffer.u_result_bank_3.u_memory/A_DOUT*] \
  -to [get_cells u_result_buffer.g_bank_data?3?.data*]
# Bank 3's data register samples the launch edge's A_DOUT at hold
set_multicycle_path -hold 1 -through [get_pins u_result_buffer.u_result_bank_3.u_memory/A_DOUT*] \
  -to [get_cells u_result_buffer.g_bank_data?3?.data*]

# ----------------------------------------------------------------------------
# Sample reset
# ----------------------------------------------------------------------------

# rst_smp_n is asserted at any time and released through the reset
# synchronizers, so its path is bounded by one clk_smp period and has no
# hold check
set_max_delay 6.666 -ignore_clock_latency -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]

# ----------------------------------------------------------------------------
# Crossings between hclk and clk_smp
# ----------------------------------------------------------------------------

# The bridge hands requests and acknowledges through erodium_sync and holds
# its data still while they cross, so each path is bounded by one clk_smp
# period and has no hold check
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_smp]

# hresetn is also caught by a reset synchronizer on clk_smp. Its budget
# already lets it arrive 10 ns after hclk, so its bound is that arrival plus
# one clk_smp period.
set_max_delay 16.666 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_smp]

# The result read data and acknowledge cross back the same way
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks hclk]

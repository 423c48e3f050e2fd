# ============================================================================
# erodium_channel.func.sdc : channel partition, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan off, as the top's scan_mode and scan_en ports do
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock clk_smp
# ----------------------------------------------------------------------------

create_clock -name clk_smp -period 8.000 [get_ports clk_smp]
set_clock_uncertainty -setup 0.240 [get_clocks clk_smp]
set_clock_uncertainty -hold  0.050 [get_clocks clk_smp]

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

# ----------------------------------------------------------------------------
# ADC input, south edge
# ----------------------------------------------------------------------------

# The converter's data is valid 0.6 to 3.0 ns after clk_smp at the top's pin.
# The top's tree reaches this pin 1.1 ns later, and the 20 um band of port
# buffers adds 0.1 to 0.3 ns, so the data is valid -0.4 to 2.2 ns after
# clk_smp at this pin.
set_input_delay -clock clk_smp -max  2.200 [get_ports adc_data*]
set_input_delay -clock clk_smp -min -0.400 [get_ports adc_data*]

# ----------------------------------------------------------------------------
# Top registers, north edge
# ----------------------------------------------------------------------------

# Shot controls, register bus, gate handshake, scan and the reset all come
# from top registers whose clock arrives with this level's mean. The longest
# route, to channel 0 from the east end of the band, takes about 3.4 ns, so
# half the period is given to each side.
set top_registers [at_mean_arrival clk_smp]

set north_inputs [get_ports {rst_n shot_* reg_valid reg_write reg_addr* reg_wdata*
                             gate_ready gate_pending scan_in*}]
set north_outputs [get_ports {reg_ready reg_rdata* outcome* result_* gate_valid
                              gate_tone* gate_code* scan_out*}]

set_input_delay  {*}$top_registers -max  4.000 $north_inputs
set_input_delay  {*}$top_registers -min  0.000 $north_inputs
set_output_delay {*}$top_registers -max  4.000 $north_outputs
set_output_delay {*}$top_registers -min -0.300 $north_outputs

# ============================================================================
# erodium150_top.shift.sdc : top level at 150 MHz, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds scan on, so every clock mux passes scan_clk
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock scan_clk
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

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
# Ports
# ----------------------------------------------------------------------------

set shift_registers [at_mean_arrival scan_clk]

set inputs [all_inputs -no_clocks]

set_input_delay  {*}$shift_registers -max 10.000 $inputs
set_input_delay  {*}$shift_registers -min  0.000 $inputs
set_output_delay {*}$shift_registers -max 10.000 [all_outputs]
set_output_delay {*}$shift_registers -min  0.000 [all_outputs]

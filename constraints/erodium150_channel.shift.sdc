# ============================================================================
# erodium150_channel.shift.sdc : channel at 150 MHz, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds scan on, as the top's scan_mode and scan_en ports do
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock scan_clk
# ----------------------------------------------------------------------------

# The top's clock muxes put scan_clk on this level's clk_smp pin in shift mode
create_clock -name scan_clk -period 40.000 [get_ports clk_smp]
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

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Windows in which the built top delivers and takes the data at this
# level's pins in shift mode, by corner, over all four channels and two
# builds of the top, widened by about 0.3 ns on the late side and 0.1 ns on
# the early side. Sign-off times one corner a session and names it in
# SIGNOFF_ROLE, and so does each of the flow's scenes from the clock trees
# on. Synthesis and placement time the slow corner without a role and take
# the widest window.
set port_budgets {
  slow    {inputs { 0.00 5.55} outputs {-0.40 12.75}}
  typical {inputs {-0.05 3.35} outputs {-0.25 12.25}}
  fast    {inputs {-0.10 2.10} outputs {-0.20 12.00}}
}

proc port_budget {budgets group} {
  if {[info exists ::env(SIGNOFF_ROLE)] && [dict exists $budgets $::env(SIGNOFF_ROLE)]} {
    return [dict get $budgets $::env(SIGNOFF_ROLE) $group]
  }
  set windows [lmap {corner groups} $budgets { dict get $groups $group }]
  list [tcl::mathfunc::min {*}[lmap window $windows { lindex $window 0 }]] \
       [tcl::mathfunc::max {*}[lmap window $windows { lindex $window 1 }]]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Every pin faces top registers or lockup latches on scan_clk, counted from
# this level's mean clock arrival
set top_registers [at_mean_arrival scan_clk]

set inputs [all_inputs -no_clocks]

lassign [port_budget $port_budgets inputs] earliest latest
set_input_delay  {*}$top_registers -max $latest   $inputs
set_input_delay  {*}$top_registers -min $earliest $inputs

lassign [port_budget $port_budgets outputs] earliest latest
set_output_delay {*}$top_registers -max $latest   [all_outputs]
set_output_delay {*}$top_registers -min $earliest [all_outputs]

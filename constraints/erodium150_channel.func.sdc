# ============================================================================
# erodium150_channel.func.sdc : channel at 150 MHz, functional mode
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

create_clock -name clk_smp -period 6.666 [get_ports clk_smp]
set_clock_uncertainty -setup 0.200 [get_clocks clk_smp]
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
# Port budgets
# ----------------------------------------------------------------------------

# Windows in which the grade's top delivers and takes the data at this
# level's pins, by corner, measured over the four channels on a built top
# whose chains start and end on clk_smp's tree, widened by 0.2 to 0.25 ns on
# the late side. The top registers the result stream, the read data and
# the gate handshake where they arrive, yet gate_valid and reg_ready still
# reach its bus and queue logic, so the channel keeps about 2.2 ns from its
# clock to an output pin and 2.6 ns from an input pin to its register at
# the slow corner, as release 1.x does at 8 ns. The scan outputs have a
# window of their own, since their hold buffers for shift mode lie on the
# top's side. The ADC window is release 1.x's, since it counts from the
# clock at this pin. Sign-off times one corner a session and names it in
# SIGNOFF_ROLE, and so does each of the flow's scenes from the clock trees
# on. Synthesis and placement time the slow corner without a role and take
# the widest window.
set port_budgets {
  slow    {adc {-0.50 2.65} inputs { 0.10 4.10} outputs {-0.45 4.50} scan_outputs {-0.45 4.95}}
  typical {adc {-0.15 2.90} inputs { 0.00 2.60} outputs {-0.30 3.20} scan_outputs {-0.30 4.50}}
  fast    {adc { 0.05 3.05} inputs {-0.05 1.80} outputs {-0.25 3.00} scan_outputs {-0.25 4.20}}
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
# ADC input, south edge
# ----------------------------------------------------------------------------

# Counted from the clock at this pin. The converter's data is valid 0.6 to
# 3.0 ns after clk_smp at the top's pin, and reaches this pin through one
# buffer under the channel, while the top's tree brings the clock here 0.36
# ns (fast corner) to 0.89 ns (slow corner) after its port, as built in
# run 09.
lassign [port_budget $port_budgets adc] earliest latest
set_input_delay -clock clk_smp -max $latest   [get_ports adc_data*]
set_input_delay -clock clk_smp -min $earliest [get_ports adc_data*]

# ----------------------------------------------------------------------------
# Top registers, north edge
# ----------------------------------------------------------------------------

# Shot controls, register bus, gate handshake, scan and the reset come from
# top registers, and the outputs go to them, counted from this level's mean
# clock arrival
set top_registers [at_mean_arrival clk_smp]

set north_inputs [get_ports {rst_n shot_* reg_valid reg_write reg_addr* reg_wdata*
                             gate_ready gate_pending scan_in*}]
set north_outputs [get_ports {reg_ready reg_rdata* outcome* result_* gate_valid
                              gate_tone* gate_code*}]

lassign [port_budget $port_budgets inputs] earliest latest
set_input_delay  {*}$top_registers -max $latest   $north_inputs
set_input_delay  {*}$top_registers -min $earliest $north_inputs

lassign [port_budget $port_budgets outputs] earliest latest
set_output_delay {*}$top_registers -max $latest   $north_outputs
set_output_delay {*}$top_registers -min $earliest $north_outputs

lassign [port_budget $port_budgets scan_outputs] earliest latest
set_output_delay {*}$top_registers -max $latest   [get_ports scan_out*]
set_output_delay {*}$top_registers -min $earliest [get_ports scan_out*]

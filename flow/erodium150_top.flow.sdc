# ============================================================================
# erodium150_top.flow.sdc : top at 150 MHz, layout-only constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Scan shift inputs
# ----------------------------------------------------------------------------

# The chip's flat timing takes the inputs' shift budget from the mean
# arrival over the registers of both levels, which lies later than the
# top's own reference, and run 11 missed hold there by up to 0.025 ns at
# the fast corner (seq_shot_end[0] and haddr[11] into top registers). The flow holds
# the inputs that reach top registers 0.15 ns earlier in shift mode, so
# that its hold repair leaves that margin. The ADC inputs go straight to the
# channels, whose own budgets bound them.
if {[info exists ::flow_mode] && $::flow_mode eq "shift"} {
  set shift_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match adc* [get_name $port]]} {
      lappend shift_inputs $port
    }
  }
  set_input_delay {*}[at_mean_arrival scan_clk] -min -0.150 $shift_inputs
}

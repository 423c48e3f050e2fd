# ============================================================================
# erodium150_top.flow.sdc : top at 150 MHz, layout-only constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Channel pins
# ----------------------------------------------------------------------------

# Top registers deliver to the channels' input pins within these data path
# delays, by corner. The channels' timing views left the register bus up to
# 0.5 ns of slack on nets of 3.5 mm, and the first grade top delivered
# reg_wdata to channel 0 at 4.18 ns, past the 4.10 ns edge of the channel's
# slow input budget. The limits lie about 0.45 ns inside the late edges of
# the channel's input budgets.
set flow_delays {slow 3.65 typical 2.15 fast 1.35}
set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]
set channel_inputs [get_pins {u_channel_*/rst_n u_channel_*/shot_* u_channel_*/reg_valid
                              u_channel_*/reg_write u_channel_*/reg_addr* u_channel_*/reg_wdata*
                              u_channel_*/gate_ready u_channel_*/gate_pending u_channel_*/scan_in*}]
set_max_delay [dict get $flow_delays $role] -ignore_clock_latency -from [all_registers] -to $channel_inputs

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

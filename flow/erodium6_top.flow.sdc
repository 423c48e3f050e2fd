# ============================================================================
# erodium6_top.flow.sdc : six-tone derivative, top level, layout flow only
# ============================================================================

# ----------------------------------------------------------------------------
# Channel pins
# ----------------------------------------------------------------------------

# Top registers deliver to the channels' input pins within these data path
# delays, by corner. The channel's timing views left the register bus and
# the DAC handshake up to 0.5 ns of slack on 3.5 mm nets, which the repairs
# then left on chains of the smallest buffers, so the windows at the pins
# moved later by 0.5 ns from one build of the top to the next. The limits lie
# about 0.45 ns inside the late edges of the channel's input budgets.
set flow_delays {slow 5.60 typical 3.20 fast 1.85}
set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]

set channel_inputs [get_pins {u_channel_*/rst_n u_channel_*/shot_* u_channel_*/reg_valid
                              u_channel_*/reg_write u_channel_*/reg_addr* u_channel_*/reg_wdata*
                              u_channel_*/gate_ready u_channel_*/gate_pending u_channel_*/scan_in*}]
set_max_delay [dict get $flow_delays $role] -ignore_clock_latency -from [all_registers] -to $channel_inputs

# Paths from the channels' output pins to top registers take at most these
# delays from the channel's clock pin, its clock-to-output of up to 2.5 ns
# (slow corner) included, for the same reason
set flow_output_delays {slow 7.80 typical 4.80 fast 2.90}
set channel_outputs [get_pins {u_channel_*/reg_ready u_channel_*/reg_rdata* u_channel_*/outcome*
                               u_channel_*/result_* u_channel_*/gate_valid u_channel_*/gate_tone*
                               u_channel_*/gate_code*}]
set_max_delay [dict get $flow_output_delays $role] -ignore_clock_latency -through $channel_outputs -to [all_registers]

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

  # The channels' scan outputs run to the top's scan_out ports, whose 10 ns
  # output delay leaves these paths tens of ns of slack, so repair left a
  # chain of small inverters on one of them in release 2.2's first build.
  # Its window at the channel pin then ended 0.012 ns past the late edge of
  # the channel's shift budget. The bounds count from the channel's clock
  # pin, its clock-to-output of up to 2.3 ns (slow corner) included, and
  # keep the windows about 0.5 ns inside that edge. A bound to a port
  # counts its output delay too.
  set flow_scan_delays {slow 4.20 typical 2.70 fast 1.70}
  set_max_delay [expr {[dict get $flow_scan_delays $role] + 10.0}] -ignore_clock_latency \
    -through [get_pins u_channel_*/scan_out*] -to [all_outputs]
}

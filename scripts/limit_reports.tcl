# ============================================================================
# limit_reports.tcl : flat session reports within every limit
# ============================================================================

# The figures are made up to lie inside the limits, so that the limit checks
# can be seen to pass on them and to fail once one figure is pushed over

set folder [lindex $argv 0]
file mkdir $folder

set setup_slack   {slow 0.412 typ 2.105 fast 3.318}
set hold_slack    {slow 0.118 typ 0.064 fast 0.021}
set latency_scale {slow 1.00 typ 0.72 fast 0.55}
set cell_area     {top 512188.790 channel 501685.229}
set buffer_area   7.258

# Hold buffers of each level by cause
set buffers {
  top     {adc 0  level 41 dac 12 sram 96 scan 8 other 5 unsorted 0}
  channel {adc 48 level 6  dac 0  sram 30 scan 4 other 3 unsorted 0}
}

# Clock sinks as kind, level, pin and latency at the slow corner
set sinks {
  divider  top     u_clocks.phase_dac$_DFF_P_/CLK                        1.05
  register top     u_regs.control[0]$_DFF_PN0_/CLK                       2.71
  register top     u_shot_sequencer.state[1]$_DFF_PN0_/CLK               2.64
  sram     top     u_result_buffer.u_result_bank_0.u_memory/A_CLK        1.92
  register channel u_channel_0/sample[0]$_DFF_PN0_/CLK                   2.82
  register channel u_channel_3/u_fit.state[2]$_DFF_PN0_/CLK              2.95
  sram     channel u_channel_1/u_trace_bank_0.u_memory/A_CLK             2.10
}

foreach mode {func shift} {
  foreach corner {slow typ fast} {
    set setup [dict get $setup_slack $corner]
    set hold [dict get $hold_slack $corner]
    set shift_margin [expr {$mode eq "shift" ? 20.0 : 0.0}]

    set report [open $folder/${mode}_$corner.rpt w]
    puts $report "MODE $mode"
    puts $report "CORNER $corner"
    puts $report "ANNOTATION 0 0 0"
    puts $report "PARASITICS top_$corner.spef channel_$corner.spef"
    puts $report [format "SLACK setup %.3f 0.000" [expr {$setup + $shift_margin}]]
    puts $report [format "SLACK hold %.3f 0.000" $hold]

    # Paths across the channel boundary
    puts $report [format "CROSS into setup %.3f %s %s" [expr {$setup + 0.8}] \
      {u_shot_sequencer.shot_end_reg[0]$_DFF_PN0_/CLK} {u_channel_0/u_channel_control.shot_end_seen$_DFF_PN0_/D}]
    puts $report [format "CROSS into hold %.3f %s %s" [expr {$hold + 0.02}] \
      {adc2_data[7]} {u_channel_2/sample[7]$_DFF_PN0_/D}]
    puts $report [format "CROSS out setup %.3f %s %s" [expr {$setup + 0.3}] \
      {u_channel_0/u_discriminator.outcome$_DFF_PN0_/CLK} {u_outcome_east.outcome[0]$_DFF_PN0_/D}]
    puts $report [format "CROSS out hold %.3f %s %s" [expr {$hold + 0.05}] \
      {u_channel_3/u_result_stream.result_valid$_DFF_PN0_/CLK} {u_result_buffer.write_valid[3]$_DFF_PN0_/D}]

    # Hold buffers
    foreach level {top channel} {
      puts $report [format "CELLAREA %s %.3f" $level [dict get $cell_area $level]]
      set step 0
      dict for {cause count} [dict get $buffers $level] {
        incr step
        set slack [expr {$count ? [format %.3f [expr {$hold + 0.01 * $step}]] : "none"}]
        puts $report [format "HOLD %s %s %d %.3f %s" $level $cause $count [expr {$count * $buffer_area}] $slack]
      }
    }

    # Clock sinks
    if {$mode eq "func"} {
      foreach {kind level pin latency} $sinks {
        puts $report [format "SINK %s %s %s %.3f" $kind $level $pin [expr {$latency * [dict get $latency_scale $corner]}]]
      }
    }

    puts $report "END"
    close $report
  }
}

name,figure,value
erodium_channel,bench_fit_cycles,45
erodium_channel,bench_outcome_latency_cycles,7
erodium_channel,cell_area_um2,526983
erodium_channel,core_area_um2,954607
erodium_channel,die_area_um2,963560
erodium_channel,excepted_endpoints,0
erodium_channel,exceptions,4
erodium_channel,hold_slack_ns,0.05123
erodium_channel,period_ns,8
erodium_channel,power_mw,21.3334
erodium_channel,setup_slack_ns,0.972549
erodium_channel,synth_cells,30013
erodium_channel,timed_endpoints,19055
erodium_channel,wire_length_um,1.60565e+06

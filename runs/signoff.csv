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
erodium_top,bench_fit_cycles,45
erodium_top,bench_outcome_latency_cycles,7
erodium_top,cell_area_um2,542707
erodium_top,core_area_um2,6.49209e+06
erodium_top,die_area_um2,6.52327e+06
erodium_top,excepted_endpoints,276
erodium_top,exceptions,11
erodium_top,hold_slack_ns,0.099005
erodium_top,max_delays_ns,26
erodium_top,period_ns,8
erodium_top,power_mw,98.6849
erodium_top,setup_slack_ns,0.254734
erodium_top,synth_cells,20030
erodium_top,timed_endpoints,25356
erodium_top,wire_length_um,2.53147e+06

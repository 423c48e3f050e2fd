name,figure,value
erodium_channel,bench_fit_cycles,45
erodium_channel,bench_outcome_latency_cycles,7
erodium_channel,cell_area_um2,521076
erodium_channel,core_area_um2,954607
erodium_channel,die_area_um2,963560
erodium_channel,excepted_endpoints,0
erodium_channel,exceptions,4
erodium_channel,hold_slack_ns,0.084506
erodium_channel,period_ns,8
erodium_channel,power_mw,21.0045
erodium_channel,setup_slack_ns,0.179154
erodium_channel,synth_cells,30050
erodium_channel,timed_endpoints,19055
erodium_channel,wire_length_um,1.5959e+06
erodium_top,bench_fit_cycles,45
erodium_top,bench_outcome_latency_cycles,7
erodium_top,cell_area_um2,531574
erodium_top,core_area_um2,6.49209e+06
erodium_top,die_area_um2,6.52327e+06
erodium_top,excepted_endpoints,274
erodium_top,exceptions,11
erodium_top,hold_slack_ns,0.073533
erodium_top,max_delays_ns,26
erodium_top,period_ns,8
erodium_top,power_mw,97.348
erodium_top,setup_slack_ns,0.616327
erodium_top,synth_cells,20004
erodium_top,timed_endpoints,25355
erodium_top,wire_length_um,2.35481e+06

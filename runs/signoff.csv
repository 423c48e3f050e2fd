name,figure,value
erodium6_channel,bench_fit_cycles,41
erodium6_channel,bench_outcome_latency_cycles,7
erodium6_channel,cell_area_um2,688862
erodium6_channel,core_area_um2,1.19495e+06
erodium6_channel,die_area_um2,1.20431e+06
erodium6_channel,excepted_endpoints,0
erodium6_channel,exceptions,4
erodium6_channel,hold_slack_ns,0.04487
erodium6_channel,period_ns,8
erodium6_channel,power_mw,29.3151
erodium6_channel,setup_slack_ns,0.095345
erodium6_channel,synth_cells,39463
erodium6_channel,timed_endpoints,25461
erodium6_channel,wire_length_um,2.23014e+06
erodium6_top,bench_fit_cycles,41
erodium6_top,bench_outcome_latency_cycles,7
erodium6_top,cell_area_um2,681191
erodium6_top,core_area_um2,6.91315e+06
erodium6_top,die_area_um2,6.94489e+06
erodium6_top,excepted_endpoints,286
erodium6_top,exceptions,11
erodium6_top,hold_slack_ns,0.026057
erodium6_top,max_delays_ns,26
erodium6_top,period_ns,8
erodium6_top,power_mw,126.42
erodium6_top,setup_slack_ns,0.155161
erodium6_top,synth_cells,21882
erodium6_top,timed_endpoints,32645
erodium6_top,wire_length_um,3.53716e+06
erodium_channel,bench_fit_cycles,45
erodium_channel,bench_outcome_latency_cycles,7
erodium_channel,cell_area_um2,518458
erodium_channel,core_area_um2,954607
erodium_channel,die_area_um2,963560
erodium_channel,excepted_endpoints,0
erodium_channel,exceptions,4
erodium_channel,hold_slack_ns,0.040713
erodium_channel,period_ns,8
erodium_channel,power_mw,20.9441
erodium_channel,setup_slack_ns,0.310516
erodium_channel,synth_cells,30050
erodium_channel,timed_endpoints,19055
erodium_channel,wire_length_um,1.59306e+06
erodium_top,bench_fit_cycles,45
erodium_top,bench_outcome_latency_cycles,7
erodium_top,cell_area_um2,521551
erodium_top,core_area_um2,6.49209e+06
erodium_top,die_area_um2,6.52327e+06
erodium_top,excepted_endpoints,278
erodium_top,exceptions,11
erodium_top,hold_slack_ns,0.028138
erodium_top,max_delays_ns,26
erodium_top,period_ns,8
erodium_top,power_mw,92.1876
erodium_top,setup_slack_ns,0.558653
erodium_top,synth_cells,18491
erodium_top,timed_endpoints,25431
erodium_top,wire_length_um,2.35801e+06

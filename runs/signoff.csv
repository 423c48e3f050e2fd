name,figure,value
erodium6_channel,bench_fit_cycles,41
erodium6_channel,bench_outcome_latency_cycles,7
erodium6_channel,cell_area_um2,689125
erodium6_channel,core_area_um2,1.19495e+06
erodium6_channel,die_area_um2,1.20431e+06
erodium6_channel,excepted_endpoints,0
erodium6_channel,exceptions,4
erodium6_channel,hold_slack_ns,0.02693
erodium6_channel,period_ns,8
erodium6_channel,power_mw,29.252
erodium6_channel,setup_slack_ns,0.108755
erodium6_channel,synth_cells,39614
erodium6_channel,timed_endpoints,25361
erodium6_channel,wire_length_um,2.17952e+06
erodium6_top,bench_fit_cycles,41
erodium6_top,bench_outcome_latency_cycles,7
erodium6_top,cell_area_um2,672398
erodium6_top,core_area_um2,6.91315e+06
erodium6_top,die_area_um2,6.94489e+06
erodium6_top,excepted_endpoints,286
erodium6_top,exceptions,11
erodium6_top,hold_slack_ns,0.037149
erodium6_top,max_delays_ns,26
erodium6_top,period_ns,8
erodium6_top,power_mw,126.037
erodium6_top,setup_slack_ns,0.271625
erodium6_top,synth_cells,21999
erodium6_top,timed_endpoints,32645
erodium6_top,wire_length_um,3.38529e+06
erodium_channel,bench_fit_cycles,45
erodium_channel,bench_outcome_latency_cycles,7
erodium_channel,cell_area_um2,513697
erodium_channel,core_area_um2,954607
erodium_channel,die_area_um2,963560
erodium_channel,excepted_endpoints,0
erodium_channel,exceptions,4
erodium_channel,hold_slack_ns,0.052674
erodium_channel,period_ns,8
erodium_channel,power_mw,20.7006
erodium_channel,setup_slack_ns,0.410037
erodium_channel,synth_cells,29965
erodium_channel,timed_endpoints,18925
erodium_channel,wire_length_um,1.54875e+06
erodium_top,bench_fit_cycles,45
erodium_top,bench_outcome_latency_cycles,7
erodium_top,cell_area_um2,525926
erodium_top,core_area_um2,6.49209e+06
erodium_top,die_area_um2,6.52327e+06
erodium_top,excepted_endpoints,278
erodium_top,exceptions,11
erodium_top,hold_slack_ns,0.028747
erodium_top,max_delays_ns,26
erodium_top,period_ns,8
erodium_top,power_mw,91.5196
erodium_top,setup_slack_ns,0.644684
erodium_top,synth_cells,18473
erodium_top,timed_endpoints,25435
erodium_top,wire_length_um,2.32239e+06

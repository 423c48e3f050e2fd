name,figure,value
erodium150_channel,bench_fit_cycles,45
erodium150_channel,bench_outcome_latency_cycles,7
erodium150_channel,cell_area_um2,525038
erodium150_channel,core_area_um2,957887
erodium150_channel,die_area_um2,966848
erodium150_channel,excepted_endpoints,0
erodium150_channel,exceptions,4
erodium150_channel,hold_slack_ns,0.023834
erodium150_channel,period_ns,6.666
erodium150_channel,power_mw,24.9361
erodium150_channel,setup_slack_ns,0.20389
erodium150_channel,synth_cells,30612
erodium150_channel,timed_endpoints,18961
erodium150_channel,wire_length_um,1.56019e+06
erodium150_top,bench_fit_cycles,45
erodium150_top,bench_outcome_latency_cycles,7
erodium150_top,cell_area_um2,557828
erodium150_top,core_area_um2,6.49209e+06
erodium150_top,die_area_um2,6.52327e+06
erodium150_top,excepted_endpoints,782
erodium150_top,exceptions,19
erodium150_top,hold_slack_ns,0.031229
erodium150_top,max_delays_ns,23.332
erodium150_top,multicycles,3
erodium150_top,period_ns,6.666
erodium150_top,power_mw,113.021
erodium150_top,setup_slack_ns,0.32129
erodium150_top,synth_cells,18891
erodium150_top,timed_endpoints,26742
erodium150_top,wire_length_um,2.51525e+06
erodium6_channel,bench_fit_cycles,41
erodium6_channel,bench_outcome_latency_cycles,7
erodium6_channel,cell_area_um2,697864
erodium6_channel,core_area_um2,1.19495e+06
erodium6_channel,die_area_um2,1.20431e+06
erodium6_channel,excepted_endpoints,0
erodium6_channel,exceptions,4
erodium6_channel,hold_slack_ns,0.042911
erodium6_channel,period_ns,8
erodium6_channel,power_mw,29.7863
erodium6_channel,setup_slack_ns,0.044788
erodium6_channel,synth_cells,39768
erodium6_channel,timed_endpoints,25401
erodium6_channel,wire_length_um,2.15049e+06
erodium6_channel_rev1,bench_fit_cycles,41
erodium6_channel_rev1,bench_outcome_latency_cycles,7
erodium6_channel_rev1,cell_area_um2,697864
erodium6_channel_rev1,core_area_um2,1.19495e+06
erodium6_channel_rev1,die_area_um2,1.20431e+06
erodium6_channel_rev1,excepted_endpoints,0
erodium6_channel_rev1,exceptions,4
erodium6_channel_rev1,hold_slack_ns,0.042925
erodium6_channel_rev1,period_ns,8
erodium6_channel_rev1,power_mw,29.7863
erodium6_channel_rev1,setup_slack_ns,0.044728
erodium6_channel_rev1,synth_cells,39610
erodium6_channel_rev1,timed_endpoints,25401
erodium6_channel_rev1,wire_length_um,2.15096e+06
erodium6_top,bench_fit_cycles,41
erodium6_top,bench_outcome_latency_cycles,7
erodium6_top,cell_area_um2,672284
erodium6_top,core_area_um2,6.91315e+06
erodium6_top,die_area_um2,6.94489e+06
erodium6_top,excepted_endpoints,286
erodium6_top,exceptions,11
erodium6_top,hold_slack_ns,0.030698
erodium6_top,max_delays_ns,26
erodium6_top,period_ns,8
erodium6_top,power_mw,128.614
erodium6_top,setup_slack_ns,0.189113
erodium6_top,synth_cells,22009
erodium6_top,timed_endpoints,32686
erodium6_top,wire_length_um,3.70762e+06
erodium6_top_rev1,bench_fit_cycles,41
erodium6_top_rev1,bench_outcome_latency_cycles,7
erodium6_top_rev1,cell_area_um2,672284
erodium6_top_rev1,core_area_um2,6.91315e+06
erodium6_top_rev1,die_area_um2,6.94489e+06
erodium6_top_rev1,excepted_endpoints,286
erodium6_top_rev1,exceptions,11
erodium6_top_rev1,hold_slack_ns,0.030757
erodium6_top_rev1,max_delays_ns,26
erodium6_top_rev1,period_ns,8
erodium6_top_rev1,power_mw,128.617
erodium6_top_rev1,setup_slack_ns,0.070517
erodium6_top_rev1,synth_cells,21963
erodium6_top_rev1,timed_endpoints,32688
erodium6_top_rev1,wire_length_um,3.71153e+06
erodium_channel,bench_fit_cycles,45
erodium_channel,bench_outcome_latency_cycles,7
erodium_channel,cell_area_um2,523351
erodium_channel,core_area_um2,954607
erodium_channel,die_area_um2,963560
erodium_channel,excepted_endpoints,0
erodium_channel,exceptions,4
erodium_channel,hold_slack_ns,0.033098
erodium_channel,period_ns,8
erodium_channel,power_mw,20.8913
erodium_channel,setup_slack_ns,0.109033
erodium_channel,synth_cells,30078
erodium_channel,timed_endpoints,18960
erodium_channel,wire_length_um,1.55098e+06
erodium_channel_rev1,bench_fit_cycles,45
erodium_channel_rev1,bench_outcome_latency_cycles,7
erodium_channel_rev1,cell_area_um2,523351
erodium_channel_rev1,core_area_um2,954607
erodium_channel_rev1,die_area_um2,963560
erodium_channel_rev1,excepted_endpoints,0
erodium_channel_rev1,exceptions,4
erodium_channel_rev1,hold_slack_ns,0.033112
erodium_channel_rev1,period_ns,8
erodium_channel_rev1,power_mw,20.8915
erodium_channel_rev1,setup_slack_ns,0.108908
erodium_channel_rev1,synth_cells,29988
erodium_channel_rev1,timed_endpoints,18960
erodium_channel_rev1,wire_length_um,1.55182e+06
erodium_top,bench_fit_cycles,45
erodium_top,bench_outcome_latency_cycles,7
erodium_top,cell_area_um2,526599
erodium_top,core_area_um2,6.49209e+06
erodium_top,die_area_um2,6.52327e+06
erodium_top,excepted_endpoints,278
erodium_top,exceptions,11
erodium_top,hold_slack_ns,0.0458
erodium_top,max_delays_ns,26
erodium_top,period_ns,8
erodium_top,power_mw,92.6628
erodium_top,setup_slack_ns,0.547384
erodium_top,synth_cells,18446
erodium_top,timed_endpoints,25468
erodium_top,wire_length_um,2.30332e+06
erodium_top_rev1,bench_fit_cycles,45
erodium_top_rev1,bench_outcome_latency_cycles,7
erodium_top_rev1,cell_area_um2,526599
erodium_top_rev1,core_area_um2,6.49209e+06
erodium_top_rev1,die_area_um2,6.52327e+06
erodium_top_rev1,excepted_endpoints,278
erodium_top_rev1,exceptions,11
erodium_top_rev1,hold_slack_ns,0.0458
erodium_top_rev1,max_delays_ns,26
erodium_top_rev1,period_ns,8
erodium_top_rev1,power_mw,92.6638
erodium_top_rev1,setup_slack_ns,0.547301
erodium_top_rev1,synth_cells,18462
erodium_top_rev1,timed_endpoints,25470
erodium_top_rev1,wire_length_um,2.30488e+06

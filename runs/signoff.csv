name,figure,value
erodium150_channel,bench_fit_cycles,45
erodium150_channel,bench_outcome_latency_cycles,7
erodium150_channel,cell_area_um2,529346
erodium150_channel,core_area_um2,957887
erodium150_channel,die_area_um2,966848
erodium150_channel,excepted_endpoints,0
erodium150_channel,exceptions,4
erodium150_channel,hold_slack_ns,0.019057
erodium150_channel,period_ns,6.666
erodium150_channel,power_mw,25.5561
erodium150_channel,setup_slack_ns,0.034454
erodium150_channel,synth_cells,30639
erodium150_channel,timed_endpoints,19018
erodium150_channel,wire_length_um,1.58718e+06
erodium150_top,bench_fit_cycles,45
erodium150_top,bench_outcome_latency_cycles,7
erodium150_top,cell_area_um2,561526
erodium150_top,core_area_um2,6.49209e+06
erodium150_top,die_area_um2,6.52327e+06
erodium150_top,excepted_endpoints,782
erodium150_top,exceptions,19
erodium150_top,hold_slack_ns,0.033399
erodium150_top,max_delays_ns,23.332
erodium150_top,multicycles,3
erodium150_top,period_ns,6.666
erodium150_top,power_mw,115.671
erodium150_top,setup_slack_ns,0.156734
erodium150_top,synth_cells,18796
erodium150_top,timed_endpoints,26693
erodium150_top,wire_length_um,2.62601e+06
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
erodium6_channel_rev1,cell_area_um2,707144
erodium6_channel_rev1,core_area_um2,1.19495e+06
erodium6_channel_rev1,die_area_um2,1.20431e+06
erodium6_channel_rev1,excepted_endpoints,0
erodium6_channel_rev1,exceptions,4
erodium6_channel_rev1,hold_slack_ns,0.031168
erodium6_channel_rev1,period_ns,8
erodium6_channel_rev1,power_mw,29.8997
erodium6_channel_rev1,setup_slack_ns,0.076139
erodium6_channel_rev1,synth_cells,39778
erodium6_channel_rev1,timed_endpoints,25458
erodium6_channel_rev1,wire_length_um,2.17517e+06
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
erodium6_top_rev1,cell_area_um2,680859
erodium6_top_rev1,core_area_um2,6.91315e+06
erodium6_top_rev1,die_area_um2,6.94489e+06
erodium6_top_rev1,excepted_endpoints,282
erodium6_top_rev1,exceptions,11
erodium6_top_rev1,hold_slack_ns,0.039687
erodium6_top_rev1,max_delays_ns,26
erodium6_top_rev1,period_ns,8
erodium6_top_rev1,power_mw,129.539
erodium6_top_rev1,setup_slack_ns,0.186036
erodium6_top_rev1,synth_cells,22002
erodium6_top_rev1,timed_endpoints,32638
erodium6_top_rev1,wire_length_um,3.45297e+06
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
erodium_channel_rev1,cell_area_um2,523315
erodium_channel_rev1,core_area_um2,954607
erodium_channel_rev1,die_area_um2,963560
erodium_channel_rev1,excepted_endpoints,0
erodium_channel_rev1,exceptions,4
erodium_channel_rev1,hold_slack_ns,0.033822
erodium_channel_rev1,period_ns,8
erodium_channel_rev1,power_mw,20.9601
erodium_channel_rev1,setup_slack_ns,0.302874
erodium_channel_rev1,synth_cells,30058
erodium_channel_rev1,timed_endpoints,19019
erodium_channel_rev1,wire_length_um,1.54048e+06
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
erodium_top_rev1,cell_area_um2,528727
erodium_top_rev1,core_area_um2,6.49209e+06
erodium_top_rev1,die_area_um2,6.52327e+06
erodium_top_rev1,excepted_endpoints,278
erodium_top_rev1,exceptions,11
erodium_top_rev1,hold_slack_ns,0.028637
erodium_top_rev1,max_delays_ns,26
erodium_top_rev1,period_ns,8
erodium_top_rev1,power_mw,92.8121
erodium_top_rev1,setup_slack_ns,0.447401
erodium_top_rev1,synth_cells,18565
erodium_top_rev1,timed_endpoints,25428
erodium_top_rev1,wire_length_um,2.36448e+06

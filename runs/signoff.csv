name,figure,value
mdd,bench_cycles,18123
mdd,bench_latency_max,20
mdd,bench_window_rate,1
mdd,cell_area_um2,14934.5
mdd,core_area_um2,38642.6
mdd,die_area_um2,40370.3
mdd,excepted_endpoints,7578
mdd,exceptions,15
mdd,hold_slack_ns,0.010462
mdd,max_delays_ns,0.8
mdd,period_ns,0.88889
mdd,power_mw,85.2747
mdd,setup_slack_ns,0.030063
mdd,synth_cells,82884
mdd,timed_endpoints,79229
mdd,wire_length_um,747831
mdd_1250,bench_cycles,20053
mdd_1250,bench_latency_max,20
mdd_1250,bench_window_rate,1
mdd_1250,cell_area_um2,14932.3
mdd_1250,core_area_um2,38642.6
mdd_1250,die_area_um2,40370.3
mdd_1250,excepted_endpoints,8858
mdd_1250,exceptions,15
mdd_1250,hold_slack_ns,0.011275
mdd_1250,max_delays_ns,0.8
mdd_1250,period_ns,0.8
mdd_1250,power_mw,94.6917
mdd_1250,setup_slack_ns,0.026674
mdd_1250,synth_cells,84204
mdd_1250,timed_endpoints,79229
mdd_1250,wire_length_um,728752
mdd_eco,bench_cycles,18123
mdd_eco,bench_latency_max,20
mdd_eco,bench_window_rate,1
mdd_eco,cell_area_um2,14976.3
mdd_eco,core_area_um2,38642.6
mdd_eco,die_area_um2,40370.3
mdd_eco,excepted_endpoints,8858
mdd_eco,exceptions,15
mdd_eco,hold_slack_ns,0.010462
mdd_eco,max_delays_ns,0.8
mdd_eco,period_ns,0.88889
mdd_eco,power_mw,85.2824
mdd_eco,setup_slack_ns,0.029153
mdd_eco,synth_cells,82512
mdd_eco,timed_endpoints,79229
mdd_eco,wire_length_um,757761
mdd_lp,bench_cycles,18123
mdd_lp,bench_latency_max,20
mdd_lp,bench_window_rate,1
mdd_lp,cell_area_um2,15226.7
mdd_lp,core_area_um2,38642.6
mdd_lp,die_area_um2,40370.3
mdd_lp,excepted_endpoints,8878
mdd_lp,exceptions,15
mdd_lp,hold_slack_ns,0.008517
mdd_lp,max_delays_ns,0.8
mdd_lp,period_ns,0.88889
mdd_lp,power_mw,47.9684
mdd_lp,setup_slack_ns,0.010619
mdd_lp,synth_cells,82910
mdd_lp,timed_endpoints,79409
mdd_lp,wire_length_um,784370

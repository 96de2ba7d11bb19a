name,figure,value
mdd,bench_cycles,18123
mdd,bench_latency_max,20
mdd,bench_window_rate,1
mdd,cell_area_um2,14624.8
mdd,core_area_um2,38642.6
mdd,die_area_um2,40370.3
mdd,excepted_endpoints,7610
mdd,exceptions,17
mdd,hold_slack_ns,0.007803
mdd,max_delays_ns,0.8
mdd,period_ns,0.88889
mdd,power_mw,85.1678
mdd,setup_slack_ns,0.023529
mdd,synth_cells,82247
mdd,timed_endpoints,79209
mdd,wire_length_um,701681
mdd_1250,bench_cycles,20053
mdd_1250,bench_latency_max,20
mdd_1250,bench_window_rate,1
mdd_1250,cell_area_um2,14518.6
mdd_1250,core_area_um2,38642.6
mdd_1250,die_area_um2,40370.3
mdd_1250,excepted_endpoints,8890
mdd_1250,exceptions,17
mdd_1250,hold_slack_ns,0.011373
mdd_1250,max_delays_ns,0.8
mdd_1250,period_ns,0.8
mdd_1250,power_mw,94.219
mdd_1250,setup_slack_ns,0.024143
mdd_1250,synth_cells,80662
mdd_1250,timed_endpoints,79209
mdd_1250,wire_length_um,708367
mdd_eco,bench_cycles,18123
mdd_eco,bench_latency_max,20
mdd_eco,bench_window_rate,1
mdd_eco,cell_area_um2,14667.8
mdd_eco,core_area_um2,38642.6
mdd_eco,die_area_um2,40370.3
mdd_eco,excepted_endpoints,8890
mdd_eco,exceptions,17
mdd_eco,hold_slack_ns,0.007803
mdd_eco,max_delays_ns,0.8
mdd_eco,period_ns,0.88889
mdd_eco,power_mw,85.1773
mdd_eco,setup_slack_ns,0.023563
mdd_eco,synth_cells,79893
mdd_eco,timed_endpoints,79209
mdd_eco,wire_length_um,712935
mdd_lp,bench_cycles,18123
mdd_lp,bench_latency_max,20
mdd_lp,bench_window_rate,1
mdd_lp,cell_area_um2,14731.8
mdd_lp,core_area_um2,38642.6
mdd_lp,die_area_um2,40370.3
mdd_lp,excepted_endpoints,8910
mdd_lp,exceptions,17
mdd_lp,hold_slack_ns,0.010983
mdd_lp,max_delays_ns,0.8
mdd_lp,period_ns,0.88889
mdd_lp,power_mw,47.7442
mdd_lp,setup_slack_ns,0.019171
mdd_lp,synth_cells,80870
mdd_lp,timed_endpoints,79389
mdd_lp,wire_length_um,730244

name,figure,value
mdd,bench_cycles,18115
mdd,bench_latency_max,20
mdd,bench_window_rate,1
mdd,cell_area_um2,14606.5
mdd,core_area_um2,38642.6
mdd,die_area_um2,40370.3
mdd,excepted_endpoints,7610
mdd,exceptions,17
mdd,hold_slack_ns,0.007299
mdd,max_delays_ns,0.8
mdd,period_ns,0.88889
mdd,power_mw,85.4727
mdd,setup_slack_ns,0.023807
mdd,synth_cells,80914
mdd,timed_endpoints,79201
mdd,wire_length_um,699479

name,figure,value
trig,bench_busy_end_ns,395830
trig,bench_busy_start_ns,346765
trig,bench_cycles,31430
trig,bench_cycles_per_decision,3
trig,bench_latency_cycles,14
trig,bench_words_per_cycle,1
trig,cell_area_um2,436948
trig,core_area_um2,2.31321e+06
trig,die_area_um2,2.38357e+06
trig,excepted_endpoints,2360
trig,exceptions,11
trig,hold_slack_ns,0.131213
trig,max_delays_ns,13.333
trig,period_ns,13.333
trig,power_mw,49.0968
trig,setup_slack_ns,1.09381
trig,synth_cells,27495
trig,timed_endpoints,40660
trig,wire_length_um,2.58814e+06
trig_revb,bench_busy_end_ns,399750
trig_revb,bench_busy_start_ns,350365
trig_revb,bench_cycles,31769
trig_revb,bench_cycles_per_decision,3
trig_revb,bench_latency_cycles,14
trig_revb,bench_words_per_cycle,1
trig_revb,cell_area_um2,468050
trig_revb,core_area_um2,2.31321e+06
trig_revb,die_area_um2,2.38357e+06
trig_revb,excepted_endpoints,2428
trig_revb,exceptions,11
trig_revb,hold_slack_ns,0.123948
trig_revb,max_delays_ns,13.333
trig_revb,period_ns,13.333
trig_revb,power_mw,50.0947
trig_revb,setup_slack_ns,1.26507
trig_revb,synth_cells,30549
trig_revb,timed_endpoints,43018
trig_revb,wire_length_um,2.96557e+06

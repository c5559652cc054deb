name,figure,value
trig,bench_busy_end_ns,395830
trig,bench_busy_start_ns,346765
trig,bench_cycles,31430
trig,bench_cycles_per_decision,3
trig,bench_latency_cycles,14
trig,bench_words_per_cycle,1
trig,cell_area_um2,432116
trig,core_area_um2,2.31321e+06
trig,die_area_um2,2.38357e+06
trig,excepted_endpoints,2352
trig,exceptions,11
trig,hold_slack_ns,0.112619
trig,max_delays_ns,13.333
trig,period_ns,13.333
trig,power_mw,49.5314
trig,setup_slack_ns,0.761915
trig,synth_cells,27367
trig,timed_endpoints,40656
trig,wire_length_um,2.6559e+06
trig_revb,bench_busy_end_ns,399750
trig_revb,bench_busy_start_ns,350365
trig_revb,bench_cycles,31769
trig_revb,bench_cycles_per_decision,3
trig_revb,bench_latency_cycles,14
trig_revb,bench_words_per_cycle,1
trig_revb,cell_area_um2,462596
trig_revb,core_area_um2,2.31321e+06
trig_revb,die_area_um2,2.38357e+06
trig_revb,excepted_endpoints,2436
trig_revb,exceptions,11
trig_revb,hold_slack_ns,0.092914
trig_revb,max_delays_ns,13.333
trig_revb,period_ns,13.333
trig_revb,power_mw,49.3318
trig_revb,setup_slack_ns,0.877632
trig_revb,synth_cells,29299
trig_revb,timed_endpoints,43022
trig_revb,wire_length_um,2.8553e+06

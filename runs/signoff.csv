name,figure,value
trig,bench_busy_end_ns,395830
trig,bench_busy_start_ns,346765
trig,bench_cycles,31430
trig,bench_cycles_per_decision,3
trig,bench_latency_cycles,14
trig,bench_words_per_cycle,1
trig,cell_area_um2,447822
trig,core_area_um2,2.31321e+06
trig,die_area_um2,2.38357e+06
trig,excepted_endpoints,2314
trig,exceptions,10
trig,hold_slack_ns,0.110776
trig,max_delays_ns,13.333
trig,period_ns,13.333
trig,power_mw,66.8111
trig,setup_slack_ns,0.921568
trig,synth_cells,27342
trig,timed_endpoints,40574
trig,wire_length_um,2.89034e+06

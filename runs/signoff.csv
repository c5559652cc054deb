name,figure,value
trig,bench_busy_end_ns,395830
trig,bench_busy_start_ns,346765
trig,bench_cycles,31433
trig,bench_cycles_per_decision,3
trig,bench_latency_cycles,14
trig,bench_words_per_cycle,1
trig,cell_area_um2,438479
trig,core_area_um2,2.31321e+06
trig,die_area_um2,2.38357e+06
trig,excepted_endpoints,2790
trig,exceptions,13
trig,hold_slack_ns,0.114894
trig,max_delays_ns,13.333
trig,multicycles,3
trig,period_ns,13.333
trig,power_mw,49.9097
trig,setup_slack_ns,1.10798
trig,synth_cells,27790
trig,timed_endpoints,40516
trig,wire_length_um,2.63131e+06
trig_compact,bench_busy_end_ns,399750
trig_compact,bench_busy_start_ns,350365
trig_compact,bench_cycles,31769
trig_compact,bench_cycles_per_decision,3
trig_compact,bench_latency_cycles,14
trig_compact,bench_words_per_cycle,1
trig_compact,cell_area_um2,377432
trig_compact,core_area_um2,2.12691e+06
trig_compact,die_area_um2,2.19341e+06
trig_compact,excepted_endpoints,2870
trig_compact,exceptions,13
trig_compact,hold_slack_ns,0.135028
trig_compact,max_delays_ns,13.333
trig_compact,multicycles,3
trig_compact,period_ns,13.333
trig_compact,power_mw,49.2005
trig_compact,setup_slack_ns,0
trig_compact,synth_cells,31499
trig_compact,timed_endpoints,27663
trig_compact,wire_length_um,2.40938e+06
trig_metal1,bench_busy_end_ns,395830
trig_metal1,bench_busy_start_ns,346765
trig_metal1,bench_cycles,31433
trig_metal1,bench_cycles_per_decision,3
trig_metal1,bench_latency_cycles,14
trig_metal1,bench_words_per_cycle,1
trig_metal1,cell_area_um2,438479
trig_metal1,core_area_um2,2.31321e+06
trig_metal1,die_area_um2,2.38357e+06
trig_metal1,excepted_endpoints,2796
trig_metal1,exceptions,13
trig_metal1,hold_slack_ns,0.114965
trig_metal1,max_delays_ns,13.333
trig_metal1,multicycles,3
trig_metal1,period_ns,13.333
trig_metal1,power_mw,49.9124
trig_metal1,setup_slack_ns,1.10987
trig_metal1,synth_cells,27812
trig_metal1,timed_endpoints,40518
trig_metal1,wire_length_um,2.63263e+06
trig_revb,bench_busy_end_ns,399750
trig_revb,bench_busy_start_ns,350365
trig_revb,bench_cycles,31769
trig_revb,bench_cycles_per_decision,3
trig_revb,bench_latency_cycles,14
trig_revb,bench_words_per_cycle,1
trig_revb,cell_area_um2,473194
trig_revb,core_area_um2,2.31321e+06
trig_revb,die_area_um2,2.38357e+06
trig_revb,excepted_endpoints,2858
trig_revb,exceptions,13
trig_revb,hold_slack_ns,0.085381
trig_revb,max_delays_ns,13.333
trig_revb,multicycles,3
trig_revb,period_ns,13.333
trig_revb,power_mw,50.0836
trig_revb,setup_slack_ns,0.624725
trig_revb,synth_cells,29889
trig_revb,timed_endpoints,42874
trig_revb,wire_length_um,3.02052e+06
trig_revb_metal1,bench_busy_end_ns,399750
trig_revb_metal1,bench_busy_start_ns,350365
trig_revb_metal1,bench_cycles,31769
trig_revb_metal1,bench_cycles_per_decision,3
trig_revb_metal1,bench_latency_cycles,14
trig_revb_metal1,bench_words_per_cycle,1
trig_revb_metal1,cell_area_um2,473194
trig_revb_metal1,core_area_um2,2.31321e+06
trig_revb_metal1,die_area_um2,2.38357e+06
trig_revb_metal1,excepted_endpoints,2864
trig_revb_metal1,exceptions,13
trig_revb_metal1,hold_slack_ns,0.085381
trig_revb_metal1,max_delays_ns,13.333
trig_revb_metal1,multicycles,3
trig_revb_metal1,period_ns,13.333
trig_revb_metal1,power_mw,50.0852
trig_revb_metal1,setup_slack_ns,0.624725
trig_revb_metal1,synth_cells,29909
trig_revb_metal1,timed_endpoints,42876
trig_revb_metal1,wire_length_um,3.0213e+06
trig_sram32,bench_busy_end_ns,399750
trig_sram32,bench_busy_start_ns,350365
trig_sram32,bench_cycles,31769
trig_sram32,bench_cycles_per_decision,3
trig_sram32,bench_latency_cycles,14
trig_sram32,bench_words_per_cycle,1
trig_sram32,cell_area_um2,392115
trig_sram32,core_area_um2,2.31321e+06
trig_sram32,die_area_um2,2.38357e+06
trig_sram32,excepted_endpoints,2880
trig_sram32,exceptions,15
trig_sram32,hold_slack_ns,0.051414
trig_sram32,max_delays_ns,13.333
trig_sram32,multicycles,8
trig_sram32,period_ns,13.333
trig_sram32,power_mw,50.4436
trig_sram32,setup_slack_ns,0
trig_sram32,synth_cells,32333
trig_sram32,timed_endpoints,28265
trig_sram32,wire_length_um,2.82794e+06

name,figure,value
replay_engine,bench_latency_cycles,13
replay_engine,bench_words_per_kcycle,1000
replay_engine,cell_area_um2,10465.1
replay_engine,core_area_um2,39973.8
replay_engine,die_area_um2,41735.3
replay_engine,excepted_endpoints,1188
replay_engine,exceptions,18
replay_engine,hold_slack_ns,0.010087
replay_engine,max_delays_ns,2.4
replay_engine,period_ns,0.8
replay_engine,power_mw,137.58
replay_engine,setup_slack_ns,0.019746
replay_engine,synth_cells,48408
replay_engine,timed_endpoints,99867
replay_engine,wire_length_um,642422

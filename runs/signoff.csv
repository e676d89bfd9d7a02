name,figure,value
replay_engine,bench_latency_cycles,13
replay_engine,bench_words_per_kcycle,1000
replay_engine,cell_area_um2,10853.1
replay_engine,core_area_um2,42992.6
replay_engine,die_area_um2,44818.7
replay_engine,excepted_endpoints,1188
replay_engine,exceptions,18
replay_engine,hold_slack_ns,0.004745
replay_engine,max_delays_ns,2.4
replay_engine,period_ns,0.8
replay_engine,power_mw,138.439
replay_engine,setup_slack_ns,0.017718
replay_engine,synth_cells,48408
replay_engine,timed_endpoints,99867
replay_engine,wire_length_um,619728

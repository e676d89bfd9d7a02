name,figure,value
replay_engine,bench_latency_cycles,13
replay_engine,bench_words_per_kcycle,1000
replay_engine,cell_area_um2,10749.6
replay_engine,core_area_um2,40696.9
replay_engine,die_area_um2,42473.3
replay_engine,excepted_endpoints,1232
replay_engine,exceptions,24
replay_engine,hold_slack_ns,0.004924
replay_engine,max_delays_ns,2.4
replay_engine,period_ns,0.8
replay_engine,power_mw,135.835
replay_engine,setup_slack_ns,0.023545
replay_engine,synth_cells,51274
replay_engine,timed_endpoints,134428
replay_engine,wire_length_um,582612
replay_engine_eco1,bench_latency_cycles,13
replay_engine_eco1,bench_words_per_kcycle,1000
replay_engine_eco1,cell_area_um2,10618.8
replay_engine_eco1,core_area_um2,39973.8
replay_engine_eco1,die_area_um2,41735.3
replay_engine_eco1,excepted_endpoints,1208
replay_engine_eco1,exceptions,24
replay_engine_eco1,hold_slack_ns,0.009378
replay_engine_eco1,max_delays_ns,2.4
replay_engine_eco1,period_ns,0.8
replay_engine_eco1,power_mw,135.61
replay_engine_eco1,setup_slack_ns,0.012306
replay_engine_eco1,synth_cells,48168
replay_engine_eco1,timed_endpoints,133156
replay_engine_eco1,wire_length_um,556488
replay_engine_portrait,bench_latency_cycles,13
replay_engine_portrait,bench_words_per_kcycle,1000
replay_engine_portrait,cell_area_um2,10734.6
replay_engine_portrait,core_area_um2,40318.5
replay_engine_portrait,die_area_um2,42087
replay_engine_portrait,excepted_endpoints,1232
replay_engine_portrait,exceptions,24
replay_engine_portrait,hold_slack_ns,0.00767
replay_engine_portrait,max_delays_ns,2.4
replay_engine_portrait,period_ns,0.8
replay_engine_portrait,power_mw,135.238
replay_engine_portrait,setup_slack_ns,0.014474
replay_engine_portrait,synth_cells,51274
replay_engine_portrait,timed_endpoints,134428
replay_engine_portrait,wire_length_um,533624

# 200G mode, in which the rate mux passes clk200 to the replay domain
set replay_source clk200
set replay_period 1600
set idle_gate u_gate400
source [file join [file dirname [info script]] replay_engine_functional.sdc]

# 400G mode, in which the rate mux passes clk400 to the replay domain
set replay_source clk400
set replay_period 800
set idle_gate u_gate200
source [file join [file dirname [info script]] replay_engine_functional.sdc]

# Scan shift, in which scan_clk clocks every scanned flop and the PLL outputs only the rate mux

source [file join [file dirname [info script]] replay_engine_common.sdc]

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test_mode selects scan_clk in both test muxes and scan_en holds every scan flop in shift,
# as the tester does for the whole pattern load.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# In shift the test mux passes scan_clk to replay_clk, which the bridge and the MAC take
create_generated_clock -name replay_clk -source [get_ports scan_clk] -divide_by 1 [get_ports replay_clk]

# Rate request into the rate mux
# The rate register shifts on scan_clk while the mux's synchronizers stay on the PLL
# outputs. One clk400 period bounds the paths into their first stages, and the hold checks
# go because the edges are unrelated.
set_max_delay -ignore_clock_latency 800 -from [get_clocks scan_clk] -to [get_clocks clk400]
set_max_delay -ignore_clock_latency 800 -from [get_clocks scan_clk] -to [get_clocks clk200]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk400]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk200]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set shift_edge [at_mean_arrival scan_clk]

# Every data port
set shift_inputs [get_ports -filter "direction == input" {axi_* mac_* ahb_* scan_in*}]
set shift_outputs [get_ports -filter "direction == output" {axi_* mac_* ahb_* irq scan_out*}]
set_input_delay {*}$shift_edge -max 3000 $shift_inputs
set_input_delay {*}$shift_edge -min 0 $shift_inputs
set_output_delay {*}$shift_edge -max 3000 $shift_outputs
set_output_delay {*}$shift_edge -min 0 $shift_outputs

# Stuck-at capture, in which scan_en is low and scan_clk gives one slow capture pulse
# through both test muxes. The scanned flops, the reset synchronizers, the replay-side
# acknowledge and rate flops, the crossing synchronizers and the macros all take scan_clk.
# Only the rate mux's own flops and synchronizers stay on the PLL outputs, whose gated
# clocks the replay test mux does not pass.

source [file join [file dirname [info script]] replay_engine_common.sdc]

# Capture clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test_mode selects scan_clk in both test muxes. scan_en is low, so every scan flop takes
# its functional input and each clock gate follows its functional enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The bridge and the MAC take replay_clk, which is scan_clk here as in shift
create_generated_clock -name replay_clk -source [get_ports scan_clk] -divide_by 1 [get_ports replay_clk]

# hclk and replay domains
# Both sides take scan_clk, so the crossings' paths are paths of one clock and are timed
# like any other, setup and hold, with no exception.

# Rate request into the rate mux
# The rate register captures on scan_clk while the mux's synchronizers stay on the PLL
# outputs. One clk400 period bounds the paths into their first stages, and the hold checks
# go because the edges are unrelated.
set_max_delay -ignore_clock_latency 800 -from [get_clocks scan_clk] -to [get_clocks clk400]
set_max_delay -ignore_clock_latency 800 -from [get_clocks scan_clk] -to [get_clocks clk200]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk400]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk200]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set capture_edge [at_mean_arrival scan_clk]

# Every data port
set capture_inputs [get_ports -filter "direction == input" {axi_* mac_* ahb_* scan_in*}]
set capture_outputs [get_ports -filter "direction == output" {axi_* mac_* ahb_* irq scan_out*}]
set_input_delay {*}$capture_edge -max 3000 $capture_inputs
set_input_delay {*}$capture_edge -min 0 $capture_inputs
set_output_delay {*}$capture_edge -max 3000 $capture_outputs
set_output_delay {*}$capture_edge -min 0 $capture_outputs

# Shared by func400 and func200. The mode file sets replay_source (the PLL output that the
# rate mux passes), replay_period and idle_gate (the clock gate of the other output).

source [file join [file dirname [info script]] replay_engine_common.sdc]

# Replay clock
# Hold the idle output's clock gate low, so that only the selected PLL output reaches the
# replay flops and macros. The constant goes on the gate's output, which is low whenever
# its enable is, because synthesis does not carry a constant through the gate's latch.
# Both enables stay with their flops, whose gating checks are timed. A constant 1 on the
# selected enable would stop the timer passing the clock through the gate cell at all.
set_case_analysis 0 [get_pins *${idle_gate}.u_icg/GCLK]

# test_mode and scan_en are strapped low in functional use, so both test muxes pass the
# functional clocks and every scan flop takes its data input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The AXI bridge and the MAC client take the replay clock from this port.
create_generated_clock -name replay_clk -source [get_ports $replay_source] -divide_by 1 [get_ports replay_clk]

# AHB clock
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Crossings between hclk and the replay domain
# Each is a four-phase handshake. Request and acknowledge pass two-flop synchronizers, and
# the data waits in a holding register while the request is high. One replay period bounds
# every path between the domains, so held data has settled before the synchronized request
# can take it, and the hold checks go because the edges are unrelated.
set_max_delay -ignore_clock_latency $replay_period -from [get_clocks hclk] -to [get_clocks $replay_source]
set_max_delay -ignore_clock_latency $replay_period -from [get_clocks $replay_source] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks $replay_source]
set_false_path -hold -from [get_clocks $replay_source] -to [get_clocks hclk]

# Port budgets count from the mean clock arrival at the registers. Before the clock tree
# the helper gives the bare clock, and after it the register nearest that mean. The AXI and
# MAC budgets take the source clock there rather than replay_clk, because the specification's
# clock limits give no uncertainty for a forwarded clock and sign-off refuses budgets on it.
# The layout must keep replay_clk at the registers' mean arrival, since the bridge and the
# MAC launch and capture on that edge.
source /opt/signoff/sdc.tcl
set replay_edge [at_mean_arrival $replay_source]
set ahb_edge [at_mean_arrival hclk]

# AXI4 read master, west edge
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$replay_edge -max [expr {0.55 * $replay_period}] $axi_inputs
set_input_delay {*}$replay_edge -min 0 $axi_inputs
set_output_delay {*}$replay_edge -max [expr {0.50 * $replay_period}] $axi_outputs
set_output_delay {*}$replay_edge -min 0 $axi_outputs

# MAC client, east edge
set mac_inputs [get_ports -filter "direction == input" mac_*]
set mac_outputs [get_ports -filter "direction == output" mac_*]
set_input_delay {*}$replay_edge -max [expr {0.50 * $replay_period}] $mac_inputs
set_input_delay {*}$replay_edge -min 0 $mac_inputs
set_output_delay {*}$replay_edge -max [expr {0.45 * $replay_period}] $mac_outputs
set_output_delay {*}$replay_edge -min 0 $mac_outputs

# AHB-Lite slave and interrupt, north edge
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay {*}$ahb_edge -max 2000 $ahb_inputs
set_input_delay {*}$ahb_edge -min 0 $ahb_inputs
set_output_delay {*}$ahb_edge -max 2000 $ahb_outputs
set_output_delay {*}$ahb_edge -min 0 $ahb_outputs

# Scan ports
# Only the chains' first and last flops meet them, so each pair takes the budget of its
# chain's clock. The layout stitches the hclk chain to pair 4 and the replay chains to the
# others.
set hclk_scan_pair 4
set replay_scan_pairs [lsearch -all -inline -not -exact {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} $hclk_scan_pair]
set scan_inputs [get_ports [lmap index $replay_scan_pairs { string cat "scan_in\[" $index "\]" }]]
set scan_outputs [get_ports [lmap index $replay_scan_pairs { string cat "scan_out\[" $index "\]" }]]
set_input_delay {*}$replay_edge -max [expr {0.50 * $replay_period}] $scan_inputs
set_input_delay {*}$replay_edge -min 0 $scan_inputs
set_output_delay {*}$replay_edge -max [expr {0.50 * $replay_period}] $scan_outputs
set_output_delay {*}$replay_edge -min 0 $scan_outputs

# Pair 4 takes half the hclk period, as any other port, not the AHB budget
set hclk_scan_input [get_ports "scan_in\[$hclk_scan_pair\]"]
set hclk_scan_output [get_ports "scan_out\[$hclk_scan_pair\]"]
set_input_delay {*}$ahb_edge -max 2500 $hclk_scan_input
set_input_delay {*}$ahb_edge -min 0 $hclk_scan_input
set_output_delay {*}$ahb_edge -max 2500 $hclk_scan_output
set_output_delay {*}$ahb_edge -min 0 $hclk_scan_output

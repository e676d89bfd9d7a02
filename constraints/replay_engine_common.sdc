# Shared by every mode. Times in ps and loads in fF, as the kit's libraries give them.

# PLL outputs
# Both run in every mode, since the rate mux's own flops sit on them.
create_clock -name clk400 -period 800 [get_ports clk400]
create_clock -name clk200 -period 1600 [get_ports clk200]
set_clock_uncertainty -setup 25 [get_clocks clk400]
set_clock_uncertainty -setup 50 [get_clocks clk200]
set_clock_uncertainty -hold 8 [get_clocks {clk400 clk200}]

# Rate mux handshake
# The mux takes no phase relation between the two PLL outputs for granted. Each side
# samples the rate request and the other side's enable through a two-flop synchronizer,
# so we bound those paths by one clk400 period, which keeps the skew between the bits
# small, and drop their hold checks, which mean nothing between unrelated edges.
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk400] -to [get_clocks clk200]
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk200] -to [get_clocks clk400]
set_false_path -hold -from [get_clocks clk400] -to [get_clocks clk200]
set_false_path -hold -from [get_clocks clk200] -to [get_clocks clk400]

# Asynchronous reset
# rst_n is asserted at any time and released through the synchronizers of the rate mux
# and the replay domain, so it has no input delay. The bound keeps its arrival at every
# clear and set pin within one clk400 period.
set_max_delay -ignore_clock_latency 800 -from [get_ports rst_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
# Every cell and net is derated by 5% each way, for variation along a path that the
# corner libraries do not model.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views are typical only, so they carry 10% where the cells carry 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

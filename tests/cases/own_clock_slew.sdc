# Constraints that limit the slew on clock paths, which the clock-slew guard must refuse
create_clock -name clk400 -period 800 [get_ports clk400]
set_max_transition 60 \
    -clock_path [get_clocks clk400]

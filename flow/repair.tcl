# Setup and hold repair behind the clock tree, at the slow and the fast corner

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
open_stage 9_cts 1 1

# The constraints are read again with the tree built, so that the port budgets count
# from the registers' mean arrival, and every clock is propagated
set ::clock_tree_built 1
read_modes $modes
add_fast_scenes $modes
propagate_clocks $modes
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
report_scenes 9_cts $modes

# Setup first, then hold with a margin at both corners
free_scan_enable $modes
repair_design
hold_scan_enable $modes
repair_timing -setup -setup_margin $setup_margin
repair_hold_with_delay_cells repair_hold_all $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes 10_repair $modes

# New cells join the supplies
global_connect
foreach problem [supply_problems 1] { fail $problem }

save_stage 10_repair

# Global route, with a round of repair on the routed estimates

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
open_stage 10_repair 1 1

set ::clock_tree_built 1
read_modes $modes
add_fast_scenes $modes
propagate_clocks $modes
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment

file mkdir $results/reports
global_route -congestion_report_file $results/reports/11_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes 11_groute_first $modes

# Repair on the routes, which are then updated where cells changed
global_route -start_incremental
free_scan_enable $modes
repair_design
hold_scan_enable $modes
repair_timing -setup -setup_margin $setup_margin

# Hold only where the margin is missed. This view reads some clock nets of the tree a few
# ps late, and padding every end that it reads near the margin cost about 1,500 buffers
# in release 1.4 on ends that kept 13 ps or more once routed.
repair_hold_with_delay_cells repair_hold_missed $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/reports/11_groute.congestion_final.rpt

estimate_parasitics -global_routing
report_scenes 11_groute $modes

# Overflow left on the final routes, one report entry per gcell edge
set edges 0
if {![file exists $results/reports/11_groute.congestion_final.rpt]} { fail "the route wrote no congestion report" }
set in [open $results/reports/11_groute.congestion_final.rpt]
foreach line [split [read $in] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr edges }
}
close $in
puts "FLOW-ROUTE 11_groute overflow on $edges gcell edges"

global_connect
foreach problem [supply_problems 1] { fail $problem }

# Guides and DEF for the congestion map (scripts/congestion_map.py)
write_guides $results/11_groute.guide
save_stage 11_groute 1
